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
     - placement density 0.50 in place of 0.60 (r14b: 0.42)
     - see below
     - see below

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
