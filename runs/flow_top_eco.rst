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
   * - sign-off drop, VDD (slices without power, see section 10)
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

8 Hold buffers of the shift pass on the mission inputs
======================================================

The worst input path of the layout that eco2 reproduces, cur_data[168] into
lane 2's current port stage, runs through nine buffers after its port
buffer. The flow's tree stage laid two of them, the func pass one, and the
shift pass five, which add 178 ps at the slow corner:

.. code-block:: text

   hold58249/Y (BUFx4_ASAP7_75t_R)   1174.45
   hold58250/Y (BUFx4_ASAP7_75t_R)   1215.43
   hold58251/Y (BUFx2_ASAP7_75t_R)   1245.62
   hold59676/Y (BUFx2_ASAP7_75t_R)   1273.78
   hold60963/Y (BUFx4_ASAP7_75t_R)   1312.92
   ...
   slack (VIOLATED)                  -147.73

Shift mode times the mission inputs against test_clk with a minimum input
delay of 0, and with them the paths into the scan flops' functional D pins,
which test_se = 1 deselects. At the fast corner the lane's port stage is
clocked at 494 ps against a mean test_clk arrival of 416 ps, so that path
read +8.1 ps of hold before the shift pass, under the pass's 20 ps margin.
The setup misses in the mission modes follow from it: the total negative
setup slack at SS was -2,964 ps in mbist mode at the end of the mbist pass
(its repair's report) and -48,004 ps in func mode after the shift pass.

Three ECO runs from the same routed layout, judged by the ECO stage's own
timer (func at SS; shift hold at FF; test_tdo's -198 ps is in every total):

.. list-table::
   :header-rows: 1

   * - Run
     - Shift pass
     - Hold buffers
     - Setup endpoints missed
     - TNS (ps)
     - Worst other than test_tdo (ps)
     - Shift hold at FF (ps)
   * - eco2 layout (10 threads)
     - margin 20 ps, every endpoint
     - 22,545
     - 628
     - -48,004
     - -174.6
     - +21.6
   * - expA (4 threads)
     - margin 4 ps
     - 20,311
     - 611
     - -33,529
     - not read
     - +20.3
   * - expB (4 threads)
     - D pins out of hold repair
     - 20,939
     - 262
     - -3,046
     - -42.8
     - -0.2 at 5 D pins

With a margin of 4 ps the shift pass still took every endpoint to +20 ps, so
the margin alone does not help. The ECO stage now takes the scan flops' D
pins out of the shift pass's hold repair (flow/tau_top/eco_shift.sdc), and
sign-off still times those paths in shift mode.

With the shift pass last (run new), a full extraction of the result read
func hold at FF of -9.5 ps at 37 endpoints, because the shift pass's routing
moved wires beside the input paths that the func pass had left at about
+1 ps. The mission passes now come after the shift pass (run new2), and each
round of the repair extracts the whole layout instead of the changed nets
alone, which takes about 5 s (run r23). Judged the same way as the table
above:

.. list-table::
   :header-rows: 1

   * - Run
     - Pass order
     - Setup endpoints missed (func, SS)
     - TNS (ps)
     - Worst other than test_tdo (ps)
     - Hold at FF, func / shift (ps)
   * - new2
     - scan_enable, shift, func, mbist
     - 256
     - -3,053
     - -48.5
     - +0.2 / -0.2
   * - r23
     - as new2, whole extraction
     - 235
     - -2,758
     - -40.8
     - +1.3 / +1.0

9 Scan-enable tree
==================

Every mode holds test_se constant, and the timer gives the nets behind a
constant no slew (55 ps at u_frame_ctrl.start_refused_q against 369 ps with
test_se free), so no repair saw the 120 scan-enable pins that sign-off found
at 358 ps. A first ECO pass now reads the functional constraints with
test_se free and out of timing (flow/tau_top/eco_scan_enable.sdc); in run
expC it resized 54 cells and added 48 buffers on 48 nets, and left no slew
miss behind in its timer.

10 Sign-off of run r23
======================

Run r23 is the layout that commit 5c75225 builds. Its full sign-off run
(runs/signoff_tau_top.txt) reads, against r22 and eco2:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - eco2
     - r23
   * - setup at SS, func and mbist
     - -167 ps, 561 endpoints
     - -38.7 ps, 127 endpoints
   * - hold at FF
     - met
     - -4.5 ps at 10 endpoints (11 in shift)
   * - scan-enable slew at SS
     - 120 pins at 358 ps
     - none over

The hold misses are current-lane inputs into their port stages, where the
ECO timer read +1.3 ps. These paths have tight setup at SS and tight hold at
FF: the port stages' clock arrivals stray from the mean arrival that the
port budgets count from (lane 2's stage 42 ps before it at SS, and 78 ps
after it at FF in shift mode), which the clocks check's port-skew item also
finds.

The IR drop check of the CI run on eco2's layout read 3.33% on VDD and
2.88% on VSS at the workload, where the full run on r22 had read 0.55% and
0.61%: there no run of the slice had judged the slice's GDS, so the slices
drew no power, while in CI the slice's own run came first and each slice
drew its 69.23 mW. The grid above the slices does not meet 2.5% with the
slices' power in.
