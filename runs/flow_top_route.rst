==================================
Top clock tree and routing
==================================

1 Rows in the channels
======================

The first clock tree of the top (run r4) reached its registers between 354
and 2,284 ps, with slews up to 848 ps. The tap placer had dropped every row
piece shorter than 14 um, and the pieces between two tiles are about 10 um
long, so the vertical channels and the edge ring had no rows at all: no
repeater, tree buffer or lane register could stand there, and every wire to
the west column and the edge pins ran unbuffered along them. That was also
the cause of the -83 ps that the last placement of the first pass left from
slice 0's map output to its lane stage. With rows in every channel and a tap
on each short piece, placement at the slow corner reads:

.. code-block:: text

   wns_ps   -103.5   test_tdo (falling-edge TAP output, listed as pending)
   then     -24.6    u_lane_pipe.g_lane[0].u_map_port.main_valid -> map_valid[0]
            -12.2    crossbar ingress 5 boundary compare
   hold_ps    0.2

Held in regions beside their slices and pins, the lane stages left no room
for the tree's buffers (a run with regions reached 2.4 ns of latency), so the
regions were dropped; the lane pins take a fixed stretch of their edge per
lane instead.

2 Clock trees
=============

With rows in the channels, the core tree reaches the top's registers between
663 and 681 ps at the slow corner and 417 and 448 ps at the fast corner,
after placement estimates. The slices' clock ports arrive at 337 to 358 ps,
ahead by their own insertion delay. The bus tree first reached its 93
registers at 224 ps, 450 ps before the core tree, and every path between
the two clocks missed by up to 395 ps; its root is now delayed by a chain of
buffers (17 in the last run), and its mean arrival is within 11 ps of the
core tree's.

Hold repair after the tree first added 11,590 buffers, 9,500 of them on scan
inputs inside the crossbar, whose storage sits behind hundreds of clock
gates: chains stitched by location hopped between gated branches whose
uncommon clock paths carry the 5% derates. Stitching within each clock net
and a hold margin of 4 ps cut that to 5,503.

3 Routing
=========

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Run
     - Change before the run
     - Global route
     - Detailed route
   * - r8
     - first routed attempt, layer reserve of a quarter
     - 16,000 tracks over
     - not started
   * - r9
     - layer reserve of a tenth
     - 1 gcell edge over
     - 3,603 violations, open nets
   * - r10
     - chains within clock nets, hold margin 4 ps
     - 6 edges over
     - 4,123, open nets
   * - r12
     - no hold repair at global route, up to three router calls
     - 6 edges over
     - 9,134, with shorts
   * - r13
     - soft blockages at the 17 channel crossings (a first try with
       partial blockages of 30% failed legalization over the taps)
     - 1 edge over
     - 2,788, with shorts
   * - r14
     - placement density 0.50 in place of 0.60 (r14b at 0.42 was stopped)
     - 1 edge over
     - 1,219, of which 768 shorts
   * - r15
     - no slice mirrored about the x axis; rows of tiles on 0.192 um
     - 1 edge over
     - **0**

In r9, 2,600 of the 3,603 violations lay in one 50 um square at the crossing
of channels beside the hub's south-east corner, among hold and repair
buffers (nets named netN made up 4,500 of the violations' 6,000 sources).
Global routing at r10 added another 12,730 hold buffers there. r12 left them
out, and a second and third router call made the route worse (3,782, then
9,135 violations); the shorts left then stop extraction, so no timing or
sign-off run can read that layout. The router's own repair of markers left
9,407.

The blockages moved the worst place off the crossings: of r13's 2,788
violations, 1,450 lie in two 25 um squares inside the hub tile near
(300, 210) um, where the crossbar's logic is densest, and 1,049 are shorts,
which still stop extraction (501 layout faults). Run r14 lowers the target
density of global placement so that the hub's cells spread over the tile.

In r14, 718 of the 770 shorts left joined a top wire to the obstruction of
slices 0, 1, 6 and 7 on M6, about 178 for each: every M6 pin of the four
slices that were mirrored about the x axis. Mirrored, the slice's M4 pins
(48 nm grid from 12 nm) and M6 pins (64 nm grid from 16 nm) cannot both meet
the top's tracks, since the two conditions on the row offset, 30 nm modulo
48 and 6 nm modulo 64, have no common solution. With every slice in N or FN
and the rows of tiles on 0.192 um, r15 routed with no violation, and the
whole top took 7.5 minutes from synthesis to GDS on ten threads.

4 Results of r15
================

The flow's own report after routing (all corners loaded) reads -189 ps of
setup on test_tdo and 226 hold misses, because hold repair at global route is
left out. Sign-off's figures are in runs/signoff_tau_top.txt and the
README. The own checks on this layout:

.. code-block:: text

   check-routed   channels 11.814 to 12.000 um, SLVT 12.7% of 77,683 cells,
                  8 top chains, longest 2,899 flops
   equivalence    routed netlist equal to the RTL in functional mode
   gate           24 chains flushed, reset and BIST runs pass
   flat timing    func SS: -187.8 ps (test_tdo), 694 endpoints fail
   static IR      top 3.7% to 17.3% against 2.5% (runs/static_ir.txt)
