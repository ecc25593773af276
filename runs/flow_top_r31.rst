=====================================================
Top setup and lane-input windows: runs r30a to r31
=====================================================

1 Causes read on run r29
========================

The sign-off slack group of run r29 (runs/signoff_tau_top_r29.txt) was read
path by path, with the flow's own timer on the same layout
(``6_final.odb`` and ``6_final.spef``, both corners) for the clock paths.

1. **Slice ready into a clock-gate enable.** Slice 3's cur_ready left the
   slice 492 ps after the slice's clock pin, crossed 230 ps of buffers to the
   clock gate of lane 3's stage and met the gate's clock, which the tree
   brings about 130 ps before the registers behind it: -72.5 ps. Lane 6's
   stage had the same path at -54.3 ps and its skid gate at -32.9 ps. The
   stage's bits were spread over 200 um of channel between the FIFO and
   the slice.
2. **Lane-input windows.** At the current ports the same inputs missed setup
   at SS and hold at FF. Summed over both corners the window of lane 4 was
   -31 ps in sign-off (-21 ps in the flow's timer): the register nearest
   the mean launches late at SS and early at FF, with no pessimism removed
   against an input delay, and four RVT hold buffers ahead of the port
   register took 91 ps at FF and 230 ps at SS. The branch of lane 4 was
   fed by a tap 206 um away that drove its wire alone: 72 ps at FF and 88 ps
   at SS for that one stage, so the branch grew less from FF to SS than the
   core tree and came 20 ps early at SS and 10 ps late at FF. The sign-off
   extraction read that wire 15 ps slower than the flow's.
3. **Far slices.** Slices 5 and 6 in the east column, 200 um and more from
   the hub, missed at their links (ctl_stat_data -54.9 ps), at lane 6's
   stage into the slice (-35.6 ps) and at the crossbar's egress and credit
   registers (-30 ps). Lane 0's map port stood 165 um from its pins, and
   map_ready crossed nine buffers to its 65 enable multiplexers (-50.8 ps).

2 Changes
=========

=====================================  ===========================================
Change                                 Against cause
=====================================  ===========================================
LATE_READY stage (rtl/top/tau_skid.sv) 1: the last current stage of every lane
                                       gates its banks by what could load, and the
                                       slice's ready selects new or held data ahead
                                       of the registers; the banks change on the
                                       same cycles as before
Tap wire repeaters (port_clock.tcl)    2: a BUFx6f every 60 um of the tap's wire,
                                       kept off the slices and the notch
Branch aims (port_clock.tcl,           2: current ports aimed 6 ps late at SS and
eco_port_clock.tcl)                    6 ps early at FF, map ports on the mean at
                                       SS and 6 ps early at FF
SLVT lane hold (cts_post.tcl,          2: the lane inputs' hold is mended apart
eco_lane_inputs.tcl)                   from the general repair, with SLVT buffers
                                       only (about 1.7 times from FF to SS, against
                                       2.5 for RVT)
Placement regions (tried, taken out)   3: see section 3
=====================================  ===========================================

3 Placement regions, trial runs r30a to r30f
============================================

Regions held the lane ports in a band along their pins' edge and each
slice's link and last current stage in the channel beside the slice's pins
(flow/tau_top/regions.tcl in commit 410aeb7, taken out in cd53f2a). Each
trial was stopped at the stage that showed its fault; none reached
sign-off. All ran at 10 threads.

=====  ===================================================  =====================================
Run    Regions                                              Result
=====  ===================================================  =====================================
r30a   every lane port and its reset synchronizers in a     placement -326.8 ps: rst_core_n into
       band at its pins; every slice's link and stage       lane 5's map reset synchronizer,
                                                            1,080 um from the pin; stopped by a
                                                            script error at the tree stage
r30b   synchronizers free; slices 3 and 4 share one         global route overflow, 145% over
       channel, each in half of it                          the channel of slices 3 and 4 above
                                                            their pins
r30c   slices 3 and 4 free, soft blockage over their        global route overflow, 125% at
       channel above the pins                               (374, 141) um; lane 3's map port,
                                                            which has no stage, -73 ps from the
                                                            slice at the tree stage
r30d   map lanes without a stage free                       global route within capacity (118%
                                                            tightest); stopped for
                                                            rst_core_n, -162 ps at lane 5's map
                                                            synchronizer by the router's timing
r30e   as r30d, synchronizers free                          routed with 6,195 violations, 6,166
                                                            of them in slice 0's channel, which
                                                            ends at the notch
r30f   slice regions for slices 5 and 6 only                global route overflow, 128% at
                                                            (187, 132) um over slice 2's
                                                            channel, where the current lanes of
                                                            slices 3 and 4 now ran from the
                                                            west edge
=====  ===================================================  =====================================

Holding the stages at the pins moved the wiring into channels that had no
room for it, and the reset synchronizers, which follow their ports, beyond
the reach of rst_core_n's one-period bound. The regions were taken out;
the far-slice and map-port misses stay with the ECO.

4 Run r31
=========

Run r31 is run r29 with the changes of section 2 and without regions, at 10
threads (commit given in runs/runs.csv).

Run r31 is built by commit 57eb422 (branch ``close``, merged into main as
baf9363; section 5); its ECO stage ran again after the fix of that
commit, from the same routed layout.

=========================  ==========================  ==========================
Figure                     r29 (commit 8de2fa6)        r31 (commit 57eb422)
=========================  ==========================  ==========================
placed timing, SS          -3.2 ps setup, +5.3 hold    +29.3 ps setup, +4.3 hold
detailed route             0 violations                0 violations
flow timer after the ECO   -55.3 ps setup, 0.0 hold    -32.8 ps setup, +0.3 hold
(mbist pass, SS and FF)
sign-off slack, setup SS   -72.5 ps at 331 ends        -37.8 ps at 131 ends
                           (6.0 ns in all)             (2.2 ns in all)
sign-off slack, hold FF    -10.6 ps at 320 ends        -4.5 ps at 63 ends (shift),
                           (func), -6.6 at 175 (shift) -3.9 ps at 50 (func)
sign-off recovery SS       -5.9 ps, lane 4 sync_q[0]   -2.5 ps, lane 4 sync_q[1]
=========================  ==========================  ==========================

Sign-off's slack group on run r31 (``--only slack``, -j 12, 10 min): the
worst setup end is now slice 6's xb_tx_valid into the crossbar's empty flag
(-37.8 ps); the worst hold ends are map_ready[5] into lane 5's map port.
Every miss falls under the pending rows of run r29 (verdict OPEN for the
group). No clock-gate enable is among the worst ends.

On the extracted layout the ECO's first pass read the current branches 6
to 16 ps late at FF and up to 13 ps early at SS against the core mean,
the same pattern as in run r29: the repeaters and aims held on placement
parasitics (tree stage: SS -3 to +15 ps, FF -14 to +8 ps) but not after
routing, so the lane inputs' window is not yet recovered by the clock.

The sign-off command's design, bench and mutants groups passed on the RTL
with LATE_READY (commit e492897, -j 4, 14 min): bench 17 of 17 items, the
frame at 7,378 cycles as before, mutants 2 of 2 items.

5 Merge and checks on run r31
=============================

The changes of section 2 were merged into main (baf9363). A run of make ci
from a clean checkout on this host rebuilt both levels at 10 threads to the
same layouts as run r31 (6_final.def identical by checksum) and ran the own
checks on them; make signoff then rebuilt them once more, again identical
(runs/signoff_release.rst). Their results on run r31:

================================  ============================================
Check                             Result on run r31
================================  ============================================
placed timing, top                +29.3 ps setup, +4.3 ps hold, SLVT 4.3%
routed checks                     channels 11.814 to 12.000 um, SLVT 13.5%
                                  (top) and 9.5% (slice)
equivalence, routed netlists      both levels proved
gate simulations                  scan flush, shift-capture-shift, reset,
                                  BIST and its planted fault pass
flat timing                       func and mbist at SS -33.1 ps at 415 ends;
                                  hold met in every mode (+0.5 ps in shift)
static IR, 1.25 x both peaks      hub VSS 2.65%, channel east of the hub VDD
                                  2.66%; slices under 1.5%, slice 0.33%
sign-off, top                     setup -37.8 ps (131 ends), hold -4.5 ps
                                  (63), recovery -2.5 ps, port skew 36.8 ps
                                  at FF in lane 5's map port; drc, routing,
                                  ir, electrical and the function groups
                                  pass
================================  ============================================

Port skew, which passed on run r29, fails on lane 5's map branch at FF by
1.1 ps. The ECO's trim (commit 57eb422) feeds a late branch from higher up
the core tree only when it is late at every corner, and this branch came
late at FF alone. The crossing check found a scan chain end in a crossbar
slot register, which was then listed (26acf7c).

The port registers' clock arrivals against the core mean on run r31, by
branch and corner, as the flow's own extraction reads them (make
port-spread-top; core means SS 810.3 ps, TT 594.7 ps, FF 468.8 ps), are given in the following
table. Every branch is within 35.7 ps by this extraction; sign-off's own
extraction puts lane 5's map branch 36.8 ps after its mean at FF, about
13 ps later than here.

=========  ==================  ==================  ==================
Branch     SS min / max (ps)   TT min / max (ps)   FF min / max (ps)
=========  ==================  ==================  ==================
cur 0      +4.0 / +7.0         +9.5 / +12.3        +11.9 / +15.1
cur 1      -18.3 / -12.6       -8.7 / -4.4         -3.7 / -0.4
cur 2      -2.2 / +1.8         +7.6 / +10.5        +12.4 / +14.5
cur 3      +1.2 / +4.3         +8.7 / +10.4        +11.8 / +13.7
cur 4      +16.8 / +20.0       +16.8 / +20.7       +16.5 / +20.7
cur 5      +8.5 / +9.7         +6.6 / +7.7         +5.1 / +6.4
cur 6      -3.4 / +4.3         +7.9 / +11.3        +10.8 / +16.4
cur 7      -10.3 / -9.2        -3.8 / -2.6         -0.9 / +0.7
map 0      +1.6 / +2.8         +6.4 / +7.7         +8.1 / +9.5
map 1      +8.1 / +10.3        +3.3 / +5.5         +0.7 / +2.9
map 2      +2.1 / +4.6         +10.8 / +13.3       +14.5 / +17.1
map 3      +15.0 / +16.9       +4.3 / +6.6         -2.0 / +0.6
map 4      -8.2 / -4.1         -6.2 / -3.6         -5.8 / -4.1
map 5      +5.5 / +6.9         +16.3 / +19.0       +19.2 / +23.5
map 6      -19.7 / -18.1       -8.9 / -7.0         -4.8 / -2.5
map 7      +4.2 / +5.3         +0.2 / +1.0         -2.6 / -1.7
=========  ==================  ==================  ==================
