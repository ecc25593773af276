====================================
Top timing views, lane stages and ECO
====================================

1 Slice timing views
====================

The slice's Liberty views were written from a session that had extracted
the routed slice but never handed the extraction to the timer, which sees
parasitics only through SPEF. The views therefore held no wire delay, and
every figure of the top that passed through a slice pin was optimistic.
abstract.tcl now reads the final report's SPEF before writing each corner's
view. First table entries of the fast view, before and after:

.. list-table::
   :header-rows: 1

   * - Arc
     - Without wires (ps)
     - With wires (ps)
   * - clk to map_data[0], rising
     - 160.5
     - 202.9
   * - cur_data hold, rising
     - 63.3
     - 100.6
   * - cur_data setup, rising
     - -27.8
     - -59.7

The slice's own sign-off was not affected, because it extracts the slice
itself. The top's sign-off run recorded in the first pass
(runs/signoff_tau_top.txt) used the old views.

2 Lane port stages beside their pins
====================================

The hold misses of the first full pass sat on the current lanes' inputs into
their port stages. In lane 6 the stage's registers spread over 180 by
160 um, and the gated clock branch below the stage's clock gate was five
levels deep, 80 ps later than the mean register arrival:

.. code-block:: text

   u_lane_pipe.g_lane[6].u_cur_port.u_gate_main.u_icg/GCLK   0.3310
   u_lane_pipe.g_lane[6].u_cur_port.main_data[21]$_DFF_P_/CLK 0.4404
   reference register (mean arrival)                         0.3586

Run lanes held each lane's port stage and reset synchronizer in the edge
ring beside its pins through global placement. It made matters worse, so the
change was dropped:

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - lanes
   * - clk_core mean arrival at SS after the tree
     - 694.5 ps
     - 862.0 ps
   * - hold buffers after the tree
     - 4,934
     - 6,078
   * - hold misses in the final report
     - 226
     - 965
   * - worst input hold (final report)
     - -41 ps
     - -89 ps (lane 7)

The edge ring lies at the ends of the tree, so registers there are clocked
late wherever they stand in it, and the stretch from the port stage to the
slice stage of lanes 5 and 6 then spans the die (-203 ps at global route).

3 ECO stage
===========

The flow repairs against the functional constraints alone. A new stage runs
after detailed routing, one session for each of the func, mbist and shift
modes. Each session extracts the routed layout, reads that mode's
constraints against the built tree, and repairs hold, slew and setup on the
extracted parasitics, routing each round of changes. Its output stands for
the fill stage's layout, so the final report and the GDS follow from it.

The first ECO run (r16, with the new slice views) cut the sign-off misses as
follows:

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - before ECO (first pass)
     - r16
   * - hold, func
     - -41 ps, 116 to 414 endpoints
     - -3.9 ps at SS, 6 endpoints
   * - hold, shift
     - -68 ps, 261 endpoints
     - -5.2 ps at SS, 8 endpoints
   * - slew
     - 84 pins at 384 ps
     - none over
   * - recovery, rst_core_n
     - met
     - -133 ps, 18 endpoints

The shift session had repaired the removal check of rst_core_n, which the
shift constraints timed against test_clk with a zero minimum, and put about
220 ps of delay cells on the reset, which then broke its one-period bound.
The resets are asynchronous in every mode, so the shift constraints now give
them the same bound and no hold check as the mission modes.

4 Input port buffers
====================

Sign-off found inputs that met logic with no buffer (cur_valid[1],
cur_valid[6] and map_ready[0]). Port buffering before placement had passed
over cur_valid[1], and the repairs after the tree took out the other two
ports' buffers. The tree stage now gives such an input a buffer that the
repairs may not touch, and each ECO pass looks again before its repair,
which routes what it adds.

Holding every input's existing buffer out of the repairs as well (run r18)
passed the port check but left the root buffers of the scan-enable tree at
their placed size: 74 scan-enable pins then saw 371 ps of slew against
320 ps, and 88 input endpoints missed setup by up to 63 ps. Only the added
buffers are held now.

5 Hold repair after routing alone
=================================

Run nohold left hold wholly to the ECO stage. The repair on the routed
layout then needed 15,164 hold buffers against 4,726 after the tree, and the
functional setup misses summed to -2,268 ps against -1,292 ps, so hold
repair after the tree stays.

6 Supply grid above M7
======================

At the workload's power sign-off read 7.5% of drop on VDD and 12.2% on VSS
against 2.5%. M8 held one group of wires a net every 50 um and M9 three
wires a bump column, although neither layer carries signals, and the VSS
bumps stood 25 um from the nearest VSS M8 group. Run r19 fills M8 with
alternating 2.0 um wires, one of each net every 6 um, and puts five 2.0 um
M9 wires under each bump column:

.. list-table::
   :header-rows: 1

   * - Figure
     - first pass
     - r19
   * - sign-off drop, VDD
     - 7.5%
     - 0.55%
   * - sign-off drop, VSS
     - 12.2%
     - 0.61%
   * - own check, VDD, slices (BIST, 1.25 x)
     - 5.6% to 7.3%
     - 2.1% to 3.1%
   * - own check, VSS, slices
     - 10.0% to 12.0%
     - 1.7% to 2.7%
   * - own check, hub VDD / VSS
     - 7.3% / 17.3%
     - 3.0% / 3.8%

The own check's figures for r19 come from a run of `make static-ir` on the
r19 layout in a separate build. Detailed routing stayed clean. The own check
still misses 2.5%. It feeds each slice's current in at the middle of each of
its 35 M6 supply pins, so 2.8 um of 0.288 um pin from the centre to the
nearest M7 strap carries about 2 mA and drops 7.7 mV (1.1%) on its own; the
figure at a slice depends on how far its centre lies from a strap of its own
net. A grid with fifteen M9 wires a column and an M7 pair astride each
slice's centre line (variant E, built and routed clean in a separate build,
not in the repository) read at most 2.28% VDD and 1.84% VSS at the slices and
2.62% / 3.19% in the hub, where a cluster of clock and slew buffers near
(296 to 327, 210 to 237) um draws three times a slice's current density.
Not tried: denser M5 and M6 over the hub, spreading those buffers, and a
distributed feed of the slice current in the own check.

The planned second set of M7 straps over four slices did not exist in the
built grid: the macro grid of those slices replaces the top grid's M7 straps
over them with the same number, offset by 5.4 um.

7 Excluded cells in the ECO sessions
====================================

The full sign-off run on run r22 found 581 endpoints short of setup, worst
-203 ps from u_lane_pipe.g_lane[0].u_map_slice to its port stage. The ECO
sessions had not applied the excluded-cell list, and the repair had driven
the long wire with HB1xp67 hold cells and weak buffers:

.. code-block:: text

   load_slew36372/Y (HB1xp67_ASAP7_75t_SL)   0.0646   1.0966
   load_slew57948/Y (HB1xp67_ASAP7_75t_SL)   0.0671   1.1637
   load_slew57949/Y (BUFx2_ASAP7_75t_R)      0.0954   1.2591

Each ECO session now applies the list. Run eco2 repeats the ECO stage of r22
with it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS)
     - r22
     - eco2
   * - worst setup, register and input paths
     - -203 ps, 581 endpoints
     - -167 ps, 561 endpoints
   * - worst hold, every mode and corner
     - +9.4 ps
     - met
   * - slew misses (scan enable)
     - 120 pins, 358 ps
     - 120 pins, 358 ps
   * - routed netlist against the RTL
     - proved
     - proved

The remaining setup misses sit on the current lanes' inputs into their port
stages and on lane 0's map stage into its port stage. With M8 filled the
misses grew from 88 endpoints (-63 ps, r18) to 561; wires on M7 under the M8
supply wires now see a ground plane one layer up, which raises their
capacitance, but the paths have not been compared wire by wire and the cause
is not established.
