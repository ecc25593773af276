=============================
Slice floorplan and placement
=============================

1 Floorplan
===========

The slice tile is 171.018 by 149.850 um with a 0.54 um core margin. Its width
is set by the run buffer rows: four pairs of 16.72 um macros with an 8.64 um
pin channel between the two macros of a pair and 0.54 um between pairs make
169.938 um, which is exactly 3,147 placement sites. The height holds the two
42 um macro rows, their 2.16 um keep-outs and a 60.4 um logic band between
them.

The height was sized from the core area at the routed target of 63%, as
follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Area (um2)
   * - Core (168.938 x 148.770 um)
     - 25,282
   * - Sixteen macros
     - 11,236
   * - Cells and taps at 63% when routed
     - 4,692
   * - Cells and taps after placement, run 3
     - 4,008
   * - Room left for the clock tree and hold buffers
     - 684

The room left is about one hold buffer (0.073 um2) for each of the 1,184 macro
inputs and five for half of them, plus a tree of about 300 buffers. If routing
takes more, the band grows in steps of two rows and the tile with it.

The macros are placed by query on their master, with the macro number taken
from the instance name. The pin channels keep no rows, because row pieces under
14 um are dropped, and the taps then sit only in full-width rows.

2 Runs
======

Three netlists were placed as the slice RTL settled. Timing is at the slow
corner after placement and timing repair, with ideal clocks, scan flops, clock
gates, 5% derates and 21 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 12 12 10 10

   * - Run
     - Netlist cells
     - Placed cells
     - Setup (ps)
     - Hold (ps)
     - Utilization
     - SLVT
     - Runtime
   * - 1
     - 22,874
     - 24,860
     - +23.8
     - +6.4
     - 60.4%
     - 7.7%
     - 1 min
   * - 2
     - 22,787
     - 24,519
     - +30.7
     - +7.9
     - 60.3%
     - 11.0%
     - 1 min
   * - 3
     - 21,854
     - 23,609
     - +21.5
     - +6.5
     - 60.3%
     - 6.3%
     - 50 s

Every run swapped the 5,884 flops for scan flops and stitched them into two
chains of 2,942 by location. The worst path of run 3 lies inside the
transform's multiplier pipeline:

.. code-block:: text

   Startpoint: u_transform.rows_s3[65]$_DFF_P_
   Endpoint: u_transform.whole_s4[27]$_DFF_P_
                                 628.8   data arrival time
                                  21.5   slack (MET)

Peak memory was 0.8 GB on six threads. Run 3 was repeated under another run
name and gave the same figures. The floorplan check passes on run 3, and the
early sign-off run on its placed DEF ends in SIGNOFF PARTIAL with the tap rule,
the constraints and the exceptions passing.

3 Not checked
=============

The clock tree, routing and the routed utilization are not run yet, so the
63% target is an estimate. The macro figures rest on the kit's typical-only
macro view with a 10% derate and are estimates too.
