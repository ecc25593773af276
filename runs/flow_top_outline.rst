===================================================
Top on the lowered slice: link channels and V6 vias
===================================================

1 Runs
======

The slice tile is 171.018 x 146.610 um again (commit 24ba564), and the top's
outline, bump list and floorplan test cases follow it. Every run below was
built at 4 threads, from the same synthesized netlists and the same slice
views (``make synth-slice final-slice abstract-slice``, then ``make
floorplan-top place-top cts-top grt-top`` with its own ``TOP_RUN``).
Runs ``routed`` and ``grid`` also ran ``route-top``. The old outline is
represented by the build of commit b74d5e3 on the tile of 149.850 um (at 10
threads), read but not rebuilt here.

==========  =============  =================================================
Run         Commit         Floorplan
==========  =============  =================================================
lowered     24ba564        lowered tile, floorplan as on the old outline
                           (with the global-route target of 35009fa)
links       24ba564-dirty  soft blockages over every channel but the rings
region      24ba564-dirty  crossbar in a region over the whole hub tile
band        24ba564-dirty  region below a band of 90 rows, lane 3 at the
                           bottom of the west edge
segments    24ba564-dirty  band, with the crossbar's link and egress
                           registers free and the south row's link segments
                           blocked
routed      90c0b84        as segments, committed, routed
grid        c2cd2b6        routed, with the partial V6 arrays removed
==========  =============  =================================================

2 Cause
=======

On the old outline the vertical channel between slices 3 and 4, below the
crossing at the hub's south-east corner, was already full. Slice 3 (N) and
slice 4 (FN) both face it, and from the top of their pin groups to the
crossing it carries 454 link wires (2 x 227 of the 361 pins, the rest being
lanes) against about 770 vertical tracks on M3, M5 and M7. Its global-route
usage there was 96 to 99% on every vertical layer:

.. code-block:: text

   y (um)   M3        M5        M7
   123.69   324/333   244/249   187/187
   141.93   317/333   246/249   185/187

The rest of that demand came from cells that the placer had put into the
channel. At the placement density of 0.50 the top's 13,400 um^2 of cells
need 26,800 um^2, while the hub tile holds about 24,400 um^2 of rows, so
global placement spreads crossbar stages out of the hub into the channels at
its corners. Lane FIFOs and stages sit in the same channels on their way
from the edge pins. Such a block spreads its internal nets along a 12 um
channel. In the 5 um of the channel at y = 140 um, 765 nets crossed on the
lowered outline (771 on the old one), among them 183 internal nets of
ingress 4, 64 of lane 7's map lane and 45 of ingress 3.

Lowering the tile took 554 um^2 from the hub, and the hub then held 8,774
um^2 of cells in place of 9,204. The destination buffers of slices 3 to 5
moved toward the crossing (74, 57 and 105 um^2 in the 100 x 80 um around
it, against 12, 20 and 23 on the old outline), and the nets crossing the
channel east of the crossing at x = 385 to 395 um rose from 469 to 738.
The first global route of run ``lowered`` read:

.. code-block:: text

   Total         16040853       2700487           16.84%             5 /  5 / 1090
   [INFO GRT-9011] Tightest area (393.3, 169.9) (395.6, 172.1) um: 130% of what
     detailed routing can fill; 0.7% of the die is above 100%.

The channels did not lose tracks: they measure 11.904 to 12.000 um (11.814
to 12.000 on the old outline), and the pins and crossings are where they
were. The lower tile took room from a hub that was already too small for
its crossbar at the placement density, and the channel that carries two
slices' links had no tracks left for what spilled into it. The new tile
positions also moved the top's M6 straps against the slices, which broke
the power grid's V6 vias in two rows (section 3).

3 Fix
=====

The fix keeps the link channels for wires (commit 90c0b84):

- The crossbar is held in the hub by a placement region. Global placement
  keeps other cells out of a region, so a region over the whole hub (run
  ``region``) pushed the register file, frame control and the stages of
  lanes 6 and 7 into the channel east of the hub, and lane 7's stage to
  slice 7 missed setup by 401.6 ps. The region therefore ends 90 rows below
  the hub's north edge. The ingresses' link registers and the egress
  registers stay free, so that they can be placed toward the far slices.
- Soft blockages keep global placement out of the vertical channels of the
  south row from the top of the slices' pin groups (y = 113.632 um) to the
  crossings. With the crossbar in the hub, lane FIFOs moved into the
  channel between slices 2 and 3 (run ``band``: 371 internal nets of lane 1
  and 119 of lane 4 crossing at y = 123 um).
- Lane 3 takes the bottom stretch of the west edge, so that its shortest
  way to slice 3 runs along the south ring.

A broad blockage over every channel but the rings (run ``links``) was
tried first and failed: the crossbar's ingress stages and the lane stages
were pushed into the south ring, the wire length rose from 1.61 to 1.97 m
and global routing stopped with 8,731 tracks over.

Run ``routed`` then closed global routing with no overflow at any stage,
and detailed routing left 512 markers, all of them V6 cut spacing between
VDD or VSS vias at y = 168.3 to 168.9 um under the row-1 slices and at
476.1 to 476.3 um above slice 0. There the top's M6 straps run 1.5 um
below the row-1 slices and 0.4 um above slice 0, and the slices' macro grid
adds a second via array, 48 nm tall, at each edge of the strap on the top's
own M6 to M7 crossings. A grid built without the macro grid's M6 to M7
connect had none of them, and neither had the old outline's grid.
flow/tau_top/grid_post.tcl removes the smaller of two overlapping V6 arrays
of a net after the grid is built (commit c2cd2b6):

.. code-block:: text

   [INFO FLW-0952] Removed 256 V6 arrays that overlap a larger one of their net.
   [INFO DRT-0199]   Number of violations = 0.

4 Results
=========

The runs are compared in the following table. Overflow is the total over
the adjusted capacity at the first global route and at the end of the
stage, after the repairs; the tightest gcell is the router's own
(GRT-9011). Setup is the flow's own report at the end of global routing
(5_global_route.rpt), with both corners loaded and global-route parasitics.

=========  =============  ===================  ==========  ===========
Run        Overflow       Tightest gcell       Router      Setup WNS
           first / end                         violations  / TNS (ps)
=========  =============  ===================  ==========  ===========
old        6 / 5 edges    123% (187.0, 116.3)  0           -136.0 /
                                                           -15,054
r24        48 at end      124% (370.5, 141.4)  6,320       -81.6 /
                                                           -3,606
lowered    1,090 / 688    130% (393.3, 169.9)  not run     -241.8 /
                                                           -4,915
links      8,731 /        135% (161.9, 484.5)  not run     not read
           stopped
region     113 / 230      123% (190.4, 141.4)  not run     -401.6 /
                                                           -77,700
band       534 / 4 edges  130% (184.7, 123.1)  not run     -208.5 /
                                                           -32,248
segments   0 / 0          117% (391.0, 320.3)  not run     -163.3 /
                                                           -19,542
routed     0 / 0          117% (391.0, 320.3)  512 (V6)    -163.3 /
                                                           -19,542
grid       0 / 0          118% (389.9, 315.8)  0           -175.5 /
                                                           -21,151
=========  =============  ===================  ==========  ===========

Run r24 was built at 10 threads from an earlier netlist (commit cba5d54),
and its figures are from its own record. The old outline's figures are
from the build of commit b74d5e3. Its end figure and those of ``band`` count
the gcell edges that still had more wires than free tracks (GRT-9014).
Total wire length at global route was 1.60 m on the old outline, 1.61 m on
``lowered`` and 1.68 m on ``grid``.

Setup at global route is 39.5 ps worse on ``grid`` than on the old outline
(TNS -21.2 ns against -15.1 ns). A timing session on the saved layout of
``grid`` puts the crossbar's egress to slices 5 and 6 (down to -203.5 ps at
slice 6's xb_rx_data[39]) and the link control of slices 0 and 2 at the top
of its list: the paths from the crossbar's region to the far slices are
longer than when the stages spread into the channels. Hold is not repaired
at this stage (GRT_HOLD_MARGIN) and is left to the ECO stage.

Run ``grid`` was then taken through the ECO stage, the final report and GDS
(``make final-top``, 19 minutes). Each of the four ECO passes ended with no
router violation, and extraction read the layout. The flow's final report
is compared with the old outline's build of the same netlist in the
following table.

==============================  ==================  ==================
Figure                          Old outline         grid
==============================  ==================  ==================
Setup WNS, final report         -102.2 ps           -243.5 ps
Setup TNS, final report         -35.7 ns            -62.7 ns
Hold after the func ECO pass    0.0 ps              -7.1 ps (lane
                                                    inputs)
==============================  ==================  ==================

The worst ends on ``grid`` are two scan inputs reached from the AXI4-Lite
registers (-243.5 and -202.2 ps, timed only because the flow leaves the
scan enable free) and then the lane ports: map_valid[7] -158.2 ps,
cur_ready[1] -149.5 ps and map_data outputs down to -130.0 ps, where the
old outline's worst was map_data[433] at -102.2 ps. On map_valid[7] the
port register's clock arrives at 983 ps (801 ps on the old outline): the
core tree's mean arrival is about 115 ps later, and the port tree's root
took 10 delay cells to follow it, where it took 5. The output path itself
is also 105 ps longer. This was not looked into further.

The early sign-off check (``make early-top TOP_RUN=grid``) passed on the
placed layout of ``grid``: placement (taps), exceptions, constrained and
sdc; lock was not applicable from this work tree.

5 Not run
=========

Sign-off, the gate-level runs, flat timing, equivalence of the routed
netlist and the static IR check were not run on ``grid``, so its timing at
sign-off, its IR drop on the lowered grid and the die-area goals at
sign-off are not known. The setup loss after the ECO stage is open.
runs/signoff.csv still holds the areas of the tile of 149.850 um, so
sign-off's record check will report the moved areas until they are
recorded again. The slice was rebuilt on this branch (0 router violations,
63% utilization in the flow's report) but not signed off again.

6 Outcome
=========

The layout keeps the tile of 171.018 x 149.850 um. The branch that holds
these runs was merged without its changes (its commits 24ba564 to 1da481c
stay in the history), because its setup after the ECO stage is 141 ps worse
than on the kept tile and no sign-off was run on it. The lane port clocks
were rebuilt afterwards with a branch per lane direction (runs
flow_top_port_clock, section 5), which was not tried on the lowered tile.
This is the second attempt at the die-area goal and the slice's 63%, after
run r24.
