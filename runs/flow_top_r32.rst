=====================================================
Run r32: map ports at their pins, trial at 4 threads
=====================================================

1 Causes read on run r31
========================

Run r31 (runs/flow_top_r31.rst) left three groups of misses, each traced in
its sign-off reports and layout:

- map_ready[0] reached lane 0's map port through ten buffers, 310 um of
  channel from its pin at (90.9, 0) um up the channel east of slice 2 to the
  port at (130, 164) um, and missed setup by 36.1 ps at 66 output flops.
  The port's other side is a lane stage with a full core period ahead of it.
- rst_core_n left its pin on the north edge at (95.9, 497.0) um and reached
  lane 4's current-lane synchronizer at (148.8, 9.7) um through 36 SLVT
  buffers along 1,150 um: down the channel east of slices 0 and 1, east to
  x = 370 um and back west along the south edge (recovery -2.5 ps).
- The static drop peaked at clusters of clock buffers in the hub (VSS
  2.65%) and in the channel east of it (VDD 2.66%).

2 Changes
=========

The following table lists the changes of the trial (branch ``trial32``,
commit 17bd334).

=================================  ============================================
Change                             Where
=================================  ============================================
The ports of the map lanes that    flow/tau_top/regions.tcl, REGION_PORTS = map,
have a stage held in a band of 16  REGION_SLICES empty; the stage-less lanes 2
rows along their pins (six lanes)  and 3 and the synchronizers stay free
rst_core_n at the west end of the  flow/tau_top/pins.tcl; the pin-side check
south edge                         and the pin map follow
Clock buffers of the hub and its   flow/tau_top/cts_post.tcl,
channels padded by 8 sites on      CLOCK_BUFFER_PADDING (3,885 buffers)
either side
=================================  ============================================

3 Results
=========

The trial ran from the floorplan at 4 threads on the synthesized netlist and
slice of run r31 (1 h 55 min with the ECO). Its sign-off slack and clocks
groups ran on the result (-j 4, 30 min). The following table compares it
with run r31.

===========================  =========================  =========================
Figure                       r31 (10 threads)           r32 (4 threads)
===========================  =========================  =========================
placed timing, SS            +29.3 ps setup, +4.3 hold  +24.1 ps setup, +4.0 hold
global route overflow        0                          12 tracks on 12 edges
detailed route               0 violations               0 violations
flow timer after the ECO     -32.8 ps setup, +0.3 hold  -5.0 ps setup, +8.3 hold
(mbist pass)
sign-off setup, SS           -37.8 ps at 131 ends       -13.0 ps at 1 end
sign-off hold, FF            -4.5 ps at 63 (shift),     met in func and mbist;
                             -3.9 ps at 50 (func)       shift -1.4 ps at 1 end
sign-off hold, shift, SS     met                        -7.2 ps at 27 ends
sign-off recovery, SS        -2.5 ps                    met
sign-off port skew           36.8 ps at FF (lane 5      41.4 ps at SS (365 of
                             map)                       1,104 over); TT, FF met
===========================  =========================  =========================

The one setup end left is lane 3's last current stage into slice 3's
cur_last. The shift-mode hold misses are map_ready[3] into lane 3's map
port, which has no stage and so stays free of the regions.

An earlier version of this table gave the port skew as within its limit
at every corner; the clocks group's log of the same run shows 41.4 ps at SS
in func and mbist, which the row now gives.

4 Not done
==========

- The trial ran at 4 threads; the flow is pinned at 10. Run r33
  (runs/flow_top_r33.rst) built the same tree at 10 threads and gave the
  same DEF. The changes stay on branch ``trial32``, and
  main and release 1.0 build run r31.
- Only the slack and clocks groups of sign-off ran on it. The static IR
  check, which the clock buffer padding aims at, was not run, nor the other
  own checks.
- The top's pin-side check with rst_core_n at the south-west corner has no
  test case that it fails on.
