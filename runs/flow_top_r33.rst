=====================================================
Run r33: map ports at their pins, at the pinned threads
=====================================================

1 What ran
==========

Run r33 is the tree of trial run r32 (runs/flow_top_r32.rst) built through
``.ci/run`` in a clean clone on this host, with an empty home folder and
the flow at its pinned 10 threads: both levels from the RTL to GDS, the own
checks, the hand-off views, the slice's full sign-off and the top's sign-off
checks that CI runs. It took 6,506 s (108 min), the top's flow about 54 min
of it. The flow inputs are those of commit 2035a1e (the trial's change on
top of the release tree).

Both layouts match earlier builds by checksum of the final DEF: the slice
equals run r31's (2d267519...), and the top equals trial r32's at 4 threads
(42c84dd2...). So the thread count does not change this flow's result, and
the r32 figures below are r33's.

2 Results against run r31
=========================

Sign-off figures are from the top's sign-off checks of this CI run
(slack) and from the slack and clocks groups run on the trial's layout;
own checks from this run.

===========================  =========================  =========================
Figure                       r31                        r33
===========================  =========================  =========================
placed timing, SS            +29.3 ps setup, +4.3 hold  +24.1 ps setup, +4.0 hold
global route overflow        0                          12 tracks on 12 edges
detailed route               0 violations               0 violations
flow timer after the ECO     -32.8 ps setup, +0.3 hold  -5.0 ps setup, +8.3 hold
(mbist pass)
sign-off setup, SS           -37.8 ps at 131 ends       -13.0 ps at 1 end
sign-off hold, func/mbist    -3.9 ps at 50 (FF)         met at every corner
sign-off hold, shift         -4.5 ps at 63 (FF)         -7.2 ps at 27 (SS),
                                                        -0.8 ps at 7 (TT),
                                                        -1.4 ps at 1 (FF)
sign-off recovery, SS        -2.5 ps                    met
sign-off port skew           36.8 ps at FF (lane 5      41.4 ps at SS (lane 0's
                             map, 24 of 1,104 over)     current-lane reset
                                                        synchronizer, 365 over);
                                                        TT 22.1 ps, FF 16.7 ps
own flat timing, SS          setup -33.1 ps at 415;     setup -6.8 ps at 45;
                             hold met                   shift hold -10.9 ps at 33
own static IR, top,          hub VSS 2.65%, channel     hub VSS 2.74% (2.76% at
1.25 x peak                  east of hub VDD 2.66%      BIST), west edge VSS
                                                        3.07% (2.65% at BIST);
                                                        VDD passes
SLVT share, top routed       13.5%                      14.6%
scan flush, capture, reset,  pass                       pass
BIST through the TAP
equivalence, routed          pass                       pass
===========================  =========================  =========================

The setup end left is lane 3's first current stage (main_data[64]) into
slice 3's cur_last pin: 347 ps of data path through six BUFx3 repeaters,
launched by a register 79 ps after its clock gate.

The shift-mode hold misses are mission inputs into their port registers,
worst map_ready[3] into lane 3's map port. In shift these inputs count
from test_clk's mean arrival; test_clk reaches the clock multiplexer
through its own tree, 158 ps early and 185 ps late at SS against 39 and
48 ps from clk_core in func, and an input path earns no common-path credit,
so the derates take about 19 ps more of its window in shift than in func.
map_ready[3] meets setup in func at SS by 3.5 ps: no delay on that input
meets both.

The flow's table of the port branches on the final layout (``make
port-spread-top``) puts the lanes between -6.5 ps (lane 5 map) and +35.8 ps
(lane 2 map) from the core mean at SS, -17.5 to +15.9 ps at TT and -26.2 to
+4.0 ps at FF. Sign-off counts the reset synchronizers as port registers as
well, and its worst at SS is one of them.

The static drop moved: the hub's clock buffers, spread by the padding,
still peak at 2.74% on VSS, and a new peak of 3.07% on VSS sits at the west
edge near (10, 187) um, where lane 2's current-lane FIFO and about 640 BUFx2
and BUFx4 cells stand within 25 x 25 um.

3 The pin-side rule
===================

The floorplan check's rule for rst_core_n (south edge, west of x = 10 um)
passes on this layout's placed DEF. With the pin moved in a copy of that DEF
to x = 100 um on the south edge, it fails::

    FAIL  pin sides                    1 on the wrong side, first rst_core_n
    tau_top: FAIL (1 failed)

4 What the CI run found
=======================

The CI run ended in the top's sign-off checks with two failures, both in
the project's files, fixed in commit 9181e61:

- crossings: the scan outputs' entry for the functional modes named the
  chains' last flops one by one, and the stitch by location had moved the
  end of one chain to a crossbar split register
  (u_xbar.g_ingress[7].u_ingress.split_target[1] to test_so[21]). The entry
  now takes any start point into test_so.
- slack: the pending rows still held run r31's text, and the recovery row
  had nothing left to cover.

Every other step passed, the slice's full sign-off among them (SIGNOFF OPEN
on its die-area goal alone).

5 Full sign-off
===============

The top's full run with ``--record`` on 9181e61, on this run's build, ended
SIGNOFF OPEN in 5,190 s (runs/signoff_tau_top.txt): every item that fails
is on the pending list (setup at one endpoint, shift hold, port skew at SS,
the die-area goal and the slice's open verdict), and every other check
passes, the crossing check, ir (2.23% VDD, 1.95% VSS) and drc on the
default draw of 750 windows among them.
