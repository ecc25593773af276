==========================================
Slice outline, pin-edge vias and IR drop
==========================================

1 Layout
========

The slice tile is 12 rows lower, 171.018 x 146.610 um, and the M5 straps and
the macro clock buffers of its grid and tree are placed anew. The layout is
built by commit 3f51b27 from the synthesized netlist to GDS and views at
10 threads (``make synth-slice final-slice abstract-slice FLOW_THREADS=10``,
run ``outline``). Synthesis was not redone, because its inputs are unchanged.
The 4-thread trials ``outline-t4`` (commit 5173137, outline alone) and
``fix-t4`` (commit 5173137 with the changes of 3f51b27 not yet committed)
are listed in runs.csv. ``fix-t4`` gave the same route as run ``outline`` in
every figure read below.

2 Outline
=========

The routed slice of run r23 filled 61.7% of a core of 25,282 um^2 with its
macros, cells and taps (15,609 um^2), against the specification's 63%. With
539 rows instead of 551 the core is 24,731 um^2 and the tile 25,073 um^2.
The top's tile grid follows, with rows on a multiple of 0.192 um, to a
bounding box of 744.024 x 487.698 um (362,859 um^2) and channels of 11.904 to
12.000 um. All 361 signal pins of the new slice view lie on the top's M4 and
M6 tracks at the three row origins, and the top's floorplan and placement
ran on that view (``make floorplan-top place-top check-floorplan``, 4
threads). The bump row at y = 325 um no longer fits below the notch edge at
329.106 um, so the regenerated bump list holds 56 VDD and 50 VSS bumps
instead of 62 and 55.

3 M4.S.2 at the SRAM pin edges
==============================

The macro's M4 supply rails start 48 nm inside its pin edge, in line with
pins on the same tracks. An M5 strap of the core grid that crossed the first
microns of a rail got an M4-to-M5 via whose M4 ended 37 nm from the end of
the signal wire reaching the pin, under the 40 nm of M4.S.2. The flow's
KLayout deck, run on a cut of the r23 GDS around (111.2, 146.9) um, showed
the marker at slice level::

   M4.S.2 edge: (111.193,146.88;111.193,146.892)
   M4.S.2 edge: (111.156,146.892;111.156,146.88)

With the M5 offset of 0.300 um, only the pin edges of banks 5 and 13 (x =
111.132 um) were crossed that way, and the same deck found 18 marker edges
at each of them on the trial ``outline-t4``. At an offset of 0.108 um every
M5 strap stays at least 54 nm clear of every pin edge and of the first
48 nm of the rails, at the same pitch and width, so no track is lost. On run
``outline`` the deck finds no M4.S.2 along any of the 16 pin edges (strips
of 2.4 x 43.2 um). These deck runs are diagnostics; the sign-off windows are
in section 6.

4 Static IR drop
================

The drop at 1.25 times both peaks was the same in all three workloads and
sat on one rail pair at (78.7, 78.0) um, where up to six macro clock buffers
(BUFx12f) stood beside their shared driver, a BUFx16f leaf buffer. The tree
stage had placed each macro clock buffer on its driver, and legalization
packed them into one or two rows. Their current reaches the M5 straps
through M1 and M2 rails of 18 nm, at about 28 ohm/um in parallel, so the
drop was local. Buffers hung from one driver now go to rows 1.08 um apart,
alternately above and below it, so each has rails of its own. No strap was
added.

5 Results
=========

The figures before and after are listed in the following table. Timing is
the flow's own at the slow corner after routing; sign-off figures are in
section 6.

==========================  =====================  =====================
Figure                      Run r23 (a394898)      Run ``outline``
==========================  =====================  =====================
Die                         171.018 x 149.850 um   171.018 x 146.610 um
Die area (goal 25,150)      25,627 um^2            25,073 um^2
Top bounding box            744.024 x 497.082 um,  744.024 x 487.698 um,
(goal 363,500)              369,845 um^2           362,859 um^2
Routed utilization          61.7%                  63.2%
Setup WNS (flow)            +8.7 ps                +14.1 ps
Hold WNS (flow)             +7.5 ps                +10.0 ps
Router DRC                  0                      0
SLVT share                  8.9%                   6.0%
Static IR, VDD              0.63% (4.42 mV)        0.43% (2.99 mV)
Static IR, VSS              0.42% (2.94 mV)        0.43% (3.03 mV)
M4.S.2 at pin edges (deck)  2 banks                none
==========================  =====================  =====================

The IR figures come from ``scripts/ir/static_ir.py --levels slice``, fed at
the M7 crossings of the top's placed layout on the new outline (544 a rail).
The worst point is now clkbuf_leaf_3_clk at (118.9, 84.0) um. The trial
``outline-t4``, before the buffers were spread, read 0.49% VDD and 0.47%
VSS at the same cluster of buffers. The figures are estimates, since the
macro power is the specification's and not the SRAM's own model.

6 Sign-off
==========

The slice's full sign-off run on run ``outline`` (``signoff run
signoff/tau_slice.toml -j 6 --out build/signoff_slice_full``) passed 27
checks, the die-area goal among them (25,073 against at most 25,150 um^2),
and failed one, ``record``::

   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       15 of 17 items passed, 0 s
           fail core_area_um2: 9681.4, recorded as 10232 (within 205)
           fail die_area_um2: 25073, recorded as 25627 (within 513)
   SIGNOFF FAIL tau_slice (not signed off): 27 passed; failed: record

The two figures moved because the outline did. They were recorded anew by
``signoff run signoff/tau_slice.toml --only placement --record``, after
which ``--only placement,record`` passes. The full run was not repeated
after that. Its main figures are listed in the following table.

=====================  ==================  ==================
Figure                 Run r23 (a394898)   Run ``outline``
=====================  ==================  ==================
Setup slack            +20.5 ps            +19.6 ps
Hold slack             +8.8 ps             +9.6 ps
Power at the workload  69.23 mW            69.60 mW
Drop at the workload   0.29% (2.06 mV)     0.13% (0.90 mV)
DRC markers            0                   0
=====================  ==================  ==================

The deck checks 54 of the die's 270 windows of about 9.5 x 9.8 um in a run,
drawn with a weight that follows the signal wires in each window. Besides
the full run, ``signoff run signoff/tau_slice.toml -j 4 --only drc --seed N``
ran with seeds 1, 2 and 3, each with a folder of its own, and none found a
marker outside the stock rules. Together the four runs drew 107 distinct
windows, shown below by column (0 to 17, west to east) and row (0 to 14,
south to north), with # for a window drawn::

   14 .#..............#.
   13 #.................
   12 ..................
   11 .....##........#..
   10 ..####.#.######..#
    9 .#.####..#########
    8 ..################
    7 ..################
    6 ..#############..#
    5 ...####.####..####
    4 ......###.####....
    3 ..#...............
    2 .....#...#........
    1 .#....##..#....#..
    0 #...........#.....

The windows over the macro rows hold few signal wires and are rarely drawn,
so 163 windows, most of the macro rows with their pin edges, were not
checked by the sign-off deck. The pin edges are covered only by the deck
runs of section 3.

7 Not run
=========

The top was not routed on the new outline, and its static IR and sign-off
were not run. Its floorplan and placement ran at 4 threads only. The slice's
own IR check was fed from the top's placed layout, whose grid is that of
run r23.

8 Outline taken back
====================

The top built on the lowered slice (run r24) left 6,320 routing violations
at the channel crossing beside the hub's south-east corner, and its
extraction refused the layout. The slice and the top were built again on
the outline of run r23 (171.018 x 149.850 um), keeping the M5 strap offset
of section 3 and the spread macro clock buffers of section 4. The die-area
goals of both levels and the 63% utilization are open again. Sections 2, 5
and 6 describe the lowered slice, which is not the one in use.
