=============================
Top floorplan and placement
=============================

1 Floorplan
===========

The die is the L outline itself, a six-corner polygon of 744.024 by 497.400 um
with the notch from (195.006, 335.592) to the north-east corner, 24.0% of the
bounding box. The router makes no rows, straps or pin slots in the notch, so
no blockage is needed there. Slice tiles step from the 12 um channels on the
site grid in x and on the track grid in y, and the channels measure 11.904 to
12.000 um. Slices 0 to 7 take tiles (0,2), (0,1), (0,0), (1,0), (2,0), (3,0),
(3,1) and (2,1) in orientations FS, FS, N, N, FN, FN, S and S, so that every
crossbar corner faces the hub at tile (1,1).

Pins follow the edge they sit on. The current-frame lanes take M4 and M6 on the
west edge, and the map lanes, the AXI4-Lite, test, clock and reset pins take M5
and M7 on the south and north edges, because the pin placer puts pins only on
layers that run across the edge. Every slice pin sits on M4 or M6 on the
slice's hub-facing edge.

The grid follows the bump plan: VDD bump columns at x = 25 + 100k um and VSS
columns at x = 75 + 100k um, each under a group of three 1.6 um M9 wires; M8
groups of two 1.6 um wires alternate nets every 25 um; M7 straps of 0.544 um
at a 10.8 um pitch cross every slice's M6 supply pins, with a second set
halfway between them over slices 0, 2, 5 and 6, the tiles with the fewest bumps
around them.

2 Runs
======

Timing is at the slow corner after placement and timing repair, with ideal
clocks, the slices as placed-slice timing views, scan flops, 5% derates and
21 ps setup uncertainty. Runs 1 and 2 are the same netlist and settings and
gave the same figures to the picosecond.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 12 10 10 18

   * - Run
     - Change before the run
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT
     - Cells
   * - 1
     - none
     - -5,286
     - -239,852
     - +6.8
     - 10.4%
     - 57,923 (20,148 scan flops)
   * - 2
     - rerun for repeatability
     - -5,286
     - -239,852
     - +6.8
     - 10.4%
     - 57,923
   * - 3
     - lane stages fenced beside their pins
     - failed
     -
     -
     -
     - legalisation 4,592 sites short

The failing endpoints of run 1, as a fresh timing session on the placed
database reports them, fall into the groups below, worst first. The flow's own
report, taken in the repair session, reads some of them better (map_valid[6]
at -446 ps against -719 ps), so the fresh figures are the ones to go by.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - From and to
     - Ends
     - Worst (ps)
     - Cause
   * - slice and lane scan outputs to test_so
     - 35
     - -5,295
     - constraint: 5 ns test budget also bounded by the 714 ps crossing
   * - test_si to slices and lanes
     - 22
     - -5,206
     - constraint, as above
   * - u_reset_core.sync_q to map_valid, cur_ready
     - 16
     - -719
     - one flop gates 16 lane ports on two die edges
   * - u_axil.req_addr to u_regs.rdata_q
     - 32
     - -441
     - bus-to-core read across the hub
   * - u_frame_ctrl to slices (cfg_data, ctl_start)
     - 104
     - -415
     - one register broadcast to 8 slices across the die
   * - u_lane_pipe stage to stage and to slice
     - 12
     - -350
     - stages placed midway, neither at its end
   * - cur_data to the lane port stage
     - 122
     - -296
     - port stage far from the west edge
   * - u_xbar ingress link register to splitter
     - 112
     - -221
     - 7 boundary compares and a fan-out of 16 in one cycle

The first two groups are not real paths of the functional mode: the scan ports
carry their 5 ns test budget against test_clk, and the test_clk to clk_core
bound of 714 ps applies to the same paths. The reset gating and the broadcasts
need a register copy beside each group of ports or each slice, which is a
change of the top's RTL.

Run 3 fenced each lane's port stage in the channel beside its port pins and its
slice stage beside the slice's lane pins, 32 fences of about 66 um2 of cells
at 5% to 9% density each. Global placement kept the fences, but legalisation
stopped:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed, 4592 sites short: fixed cells,
   blockages and regions leave too few where these cells may stand.

The shortfall equals the cells of about one stage. Several fences share the
same box (both slice stages of a lane, and the port stages of lanes 2, 3, 4
and 6), which is the first suspect. The fences were taken out again, so the
flow stands as in run 2, and the lanes remain open.

.. code-block:: text

   Startpoint: u_reset_core.sync_q[1]$_DFF_PN0_
   Endpoint: map_valid[6] (output port clocked by clk_core)
                  -285.0  408.0   output external delay
                           853.8   data arrival time
                          -445.8   slack (VIOLATED)

The top's own chains hold 3,358 scan flops each, more than the 2,942 of a
slice chain, so six top chains are one too few.

The early sign-off run on the placed top DEF ends in SIGNOFF PARTIAL, with the
tap rule, the constraints and the exceptions passing, once the slice's
configuration entry names a typical view as well. The flow now writes that
view (tau_slice_typ.lib) beside the slow and fast ones.

3 Not checked
=============

The placed-slice views have ideal clocks, and the top has no clock tree yet.
Static IR drop of the grid has not been analysed. All figures that pass
through a slice or a macro rest on an abstract and on the macro's
typical-only view, and are estimates.
