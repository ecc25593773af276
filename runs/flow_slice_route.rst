=========================================
Slice clock tree, routing and sign-off
=========================================

1 Runs
======

All runs start from the same synthesized netlist and placement settings and
go to GDS in about four minutes on ten threads. Timing is the flow's own at
the slow corner with extracted parasitics, after timing repair; sign-off
figures are in section 3.

.. list-table::
   :header-rows: 1
   :widths: 7 41 10 10 11 11 10

   * - Run
     - Change before the run
     - Setup (ps)
     - Hold buffers
     - Routed DRC
     - Register spread (ps)
     - Util.
   * - r2
     - tree with a 30 ps skew limit, macros joined one level above their
       nearest leaf, repair after the tree
     - -138.6
     - 4,213
     - 0
     - not read
     - 62%
   * - r3a
     - setup repair keeps the tree; macros two levels up
     - -25.2
     - 4,838
     - 0
     - not read
     - 62%
   * - r4
     - mbist_buffer no longer reaches the macro enables
     - 0.0
     - 6,445
     - 0
     - 191 to 384
     - 63%
   * - r5
     - M5 straps at 1.08 um; tree buffers at most 50 um apart; scan tie
       renamed
     - 0.0
     - 5,640
     - 0
     - 250 to 433
     - 63%
   * - r6
     - each macro clock pin gets its own buffer beside the driver of its
       tree net
     - 0.0
     - 2,761
     - 0
     - 214 to 254
     - 63%
   * - base
     - r6 as committed
     - 0.0
     - 2,761
     - 0
     - as r6
     - 62%

In r2 the setup repair after the tree reshaped clock buffers and left a
BUFx2 driving 57 fF of clock net, with a 465 ps slew and a 280 ps late
launch. Setup repair now leaves the tree as it is (``SKIP_LAST_GASP``).

In r4 and r5 the register clock arrivals spread over about 190 ps after
routing, while the tree had been built with 12 ps of skew. The cause was the
macro clock pins: joined straight to nets two levels above the leaves, each
added a macro pin and tens of microns of wire to a net that the tree had
balanced without them, and every register under those nets came late. Right
after the tree, the same placement spread over 291 to 303 ps. With a buffer
of its own for each macro, placed beside the driver of its net, the tree's
nets see one small input each, and the spread after routing fell to 40 ps.
The macros are clocked about 100 ps ahead of the registers' mean, and hold
buffers fell from 5,640 to 2,761.

The r4 netlist change answers a 25 ps setup miss in r3a from the
mbist_buffer port into all sixteen macro enables. The r5 grid change answers
the first full sign-off run, which read 0.518% of drop on VDD against 0.5%.

2 Faults found by the first sign-off run
========================================

The first full run (on r4's layout) failed structure, equivalence and the
comparison with the RTL on one register, ``u_transform.rows_s2[184]``, whose
D input read the scan output in the netlist written from the layout.
Synthesis shares one tie cell between the tied-low ``test_so[0]`` and that
register's constant input, and the net kept the port's name after the
chain took the port, so a netlist written from the layout joined the two
again. The stitch now renames such a net. The same run failed the port skew
of the clocks check (967 of 1,754 port registers up to 115 ps from the mean)
for the reason in section 1, and gate-level simulation from random start
states, where three assertions fired before reset had reached their inputs.

3 Sign-off
==========

The full sign-off run on the committed layout (every check, every mode and
corner, run with ``--record``) is summarized in the README. Excerpts:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed

4 Own checks on the routed slice
================================

The floorplan check on the routed DEF (``check_floorplan.py --routed``)
reads 61.7% utilization against the target of 63% within one point, so the
tile is 1.3 points larger than the routed slice needs. It is not rebuilt in
this pass; at 63% the logic band would be about 11 rows (3 um) lower. The
SLVT share is 8.9% of 26,968 cells, against at most 28%.

The own static IR check at 1.25 times both peaks reads 0.63% on VDD and
0.42% on VSS against 0.5% for the slice (run on the r6 layout, which has the
committed grid). The worst cells are the tree's leaf buffer and three macro
clock buffers that stand in one row near (78.7, 78.0) um; spreading them is
the next step. Sign-off's own drop check, at the workload's power, passes.
