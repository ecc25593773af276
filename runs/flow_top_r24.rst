=======================================================
Run r24: first top on the lowered slice, not routable
=======================================================

1 Run
=====

Run r24 is the first build of the top with everything merged at once: the
rebuilt lane port stages and far-lane stages, the crossbar compares split
over two registers, test_tdo on the rising edge, the port registers' own
clock tree, the top grid with wider M9 groups and doubled M7 and M5, and the
slice lowered by 12 rows (146.610 um) with the top's outline following it
(bounding box 744.024 x 487.698 um). It was built at 10 threads from
synthesis. A first pass stopped after global routing, because six current
lanes drove their slice's lane pins from the lane FIFO's read multiplexer
(worst -43.8 ps from lane 3's read pointer into slice 3's cur_last, 128
ends), and every current lane was given a stage behind its FIFO. The second
pass is the one recorded here.

2 Result
========

Global routing closed with an overflow of 48 on four gcell edges. Detailed
routing left 6,320 violations after its last pass, and the extraction of the
ECO stage refused the layout::

   [INFO DRT-0199]   Number of violations = 6320.
   [ERROR RCX-0577] 934 faults of the layout; no parasitics are kept.

The violations by type and layer are listed in the following table.

=====================  =====  =====  ===========
Type                   Count  Layer  Count
=====================  =====  =====  ===========
Short                  2,197  M2     1,835
Lef58EolKeepOut        1,938  M4     2,401
Cut Spacing              999  M6       667
Lef58SpacingEndOfLine    802  V6       550
Metal Spacing            225  V3       279
other                    159  other    588
=====================  =====  =====  ===========

Of the 6,320 markers, 5,722 lie in the 60 x 40 um around the channel
crossing at the hub's south-east corner, (360 to 420, 140 to 180) um, where
the horizontal channel between the south row and the middle row meets the
vertical channel east of the hub. The crossbar corners of slices 3 and 4 and
of the hub face that crossing, and it is the crossing that left most of the
violations of the first routed top. Global routing had already put its
tightest area there: 124% of what detailed routing can fill at (370.5,
141.4) um.

3 Diagnosis and next step
=========================

The flow's timer after global routing read -81.6 ps of setup at SS on
map_ready[0] into its map port's output register, 175 ends. The new map
port lets map_ready select the next value of all 66 output flops, so the
input fans out to 66 multiplexers; the earlier port drove two clock-gate
enables.

The cause of the routing failure was not isolated in this run. A trial of
the top grid on the lowered outline, with the netlist of run r23, had read
about 2,400 overflowed gcell edges before rerouting with either grid, against
38 for run r23 on its outline, with the same crossing the tightest, which
points at the outline. The top was therefore built again on the outline of
run r23, with the slice's grid and clock buffer fixes kept (run r25). The
slice at 146.610 um stays recorded in the slice outline record; its
die-area goal and 63% utilization are open again until the crossing routes
on the lower outline.

Not run on r24: the ECO stage, sign-off, the gate-level runs, flat timing
and the static IR check.

4 Run r25
=========

Run r25 is run r24 built again on the outline of run r23 (slice tile
171.018 x 149.850 um), at 10 threads, with the port tree's branch nets
named apart from their buffers. Detailed routing ended with no violation.
The figures are listed in the following table.

===========================  =======================================
Figure                       Run r25
===========================  =======================================
Router violations            0
Setup at SS (sign-off)       -77.7 ps, 863 of 52,763 endpoints,
                             map_ready into the map ports' flops
Hold at FF (sign-off)        -13.9 ps at 424 endpoints in func and
                             mbist, -11.9 ps at 263 in shift, map_ready
                             into the map ports' flops
map_data outputs at SS       -1.0 ps at map_data[433]
test_tdo                     meets its 5 ns budget
Own static IR, 1.25 x peak   hub VSS 2.95%, hub VDD 1.99%, slice
                             tiles under 1%; slice 0.33% / 0.31%
Own flat timing              SS -103.5 ps at 1,223 ends; FF hold
                             -1.4 ps at 116 current-lane inputs
Gate-level runs              scan flush, capture, reset and BIST pass
===========================  =======================================

The first build of r25 named the two branch nets of the port tree like
their buffers, which stopped the netlist readers of the logic and layout
groups and left those nets without parasitics (setup then read -100.1 ps at
1,105 ends and hold met in func). The rebuild renamed the nets, and the
sign-off figures above come from the groups slack, parasitics, logic, power
and ir on it, and electrical, corners and routing on the first build. The
clocks, drc, function and deck groups were not run. The scan chains now end
on the crossbar's split compare registers, and the scan-end crossing entry
of the top's sign-off configuration names them.
