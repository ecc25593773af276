==========================================
Hand-off views and the slice's timing view
==========================================

1 Views
=======

``make handoff`` was run on the layouts of run r23 (the top that commit
``5c75225`` builds and the slice layout that it contains).
Each level's folder in ``build/handoff`` then held GDS, LEF, Liberty at SS,
TT and FF, the routed netlist, one SPEF, the SDC of each mode, the final
``.odb`` and DEF, and a manifest. The hashes and sizes of that build are in
the hand-off manifest (``doc/handoff_manifest.rst``). Writing the SDC by mode
took 15 s for the slice and about 2 minutes for the top on two threads.
The slice's written func SDC was read by OpenSTA alone, without the
constraints' helper, with the routed netlist, the SS libraries and the
hand-off SPEF: it gave one clock and a worst slack of +17.0 ps setup and
+23.3 ps hold. That session uses the flow's extraction and no other setting,
so it is not the sign-off figure (+20.5 ps setup at every corner). The top's
SDC files were not read back in this way.

The kit's extraction rules hold a single RC model, which the flow's final
report and the sign-off command both extract for every timing corner, so one
SPEF a level is handed over. The sign-off command extracts again with its own
via resistances, so its SPEF differs from the handed-over one. Section 2 gives
the effect at the slice's ports.

2 Slice view against the routed slice
=====================================

``make handoff-port-timing`` times the slice twice per corner with one
corner loaded: the routed database with the hand-off SPEF and the view's own
constraints, and the Liberty view inside a wrapper. Both get the same clock
at the ``clk`` port, zero port delays, 20 ps input slew and a 10 fF load, so
the worst slack at each of the 353 data ports compares directly. The table
lists the difference, view minus layout, over all ports. A positive figure
means that the view is optimistic.

First run, with the view timed bare (no derate on its arcs):

======  ======  ====================  ===============================
Corner  Check   Inputs (ps)           Outputs (ps)
======  ======  ====================  ===============================
SS      setup   -0.5 to +2.0          up to +25.7 (``mbist_fail[3]``)
SS      hold    0.0                   up to +23.6 (``mbist_busy``)
TT      setup   -0.6 to +2.0          up to +17.6
FF      setup   -0.7 to +2.0          up to +13.7
======  ======  ====================  ===============================

The output differences are 4.7% to 4.8% of each port's clock-to-output time
at every corner. The view's clock-to-output arcs therefore carry no on-chip
variation derate, while its setup and hold arcs at the inputs already
include the slice's own 5% derate. The top's constraints put 5% on every
cell arc, the slice's included, so the view was timed again with the same
margins, which is how the top reads it:

======  ======  ==========================  =======================
Corner  Check   Worst slack, layout / view  View - layout (ps)
======  ======  ==========================  =======================
SS      setup   151.9 / 151.1 ps            -0.8 to +2.0
SS      hold    -234.9 / -234.9 ps          -0.5 to 0.0
TT      setup   312.0 / 311.4 ps            -0.6 to +2.0
TT      hold    -165.8 / -165.8 ps          -0.4 to 0.0
FF      setup   401.5 / 401.4 ps            -0.7 to +2.0
FF      hold    -127.8 / -127.8 ps          -0.2 to 0.0
======  ======  ==========================  =======================

The hold slacks are negative only because the port delays are zero here. The
+2.0 ps is at ``test_si[0]`` at every corner. With the sign-off command's
own SS extraction in place of the hand-off SPEF, the layout moves against the
view by -8.5 ps (``xb_tx_data[38]``, setup) to +2.7 ps, and by -2.1 to +6.7 ps
for hold.

3 Result
========

Used with the top's 5% derate on its cell arcs, the slice's view matches
its routed layout within 2.0 ps at every port and corner. A chip that reads
the view without that derate gets clock-to-output times up to 25.7 ps short
at SS. The integration notes say so. The 8.5 ps difference between the
flow's extraction and the sign-off command's comes from via resistance,
which the views do not include.

Not run: the comparison covers the functional mode only, since the views
are written from the functional constraints, and it does not time the top's
view, which has no level above it in this repository.

4 Run r29
=========

``make handoff`` and ``make handoff-manifest`` were run again on the
layouts of run r29 (commit 51972a6, the top with a clock branch per lane
direction, the slice unchanged), in 35 s; the manifest now lists those
views. The slice's view against the routed slice, with the top's margins,
reads as follows (``build/handoff/port_timing/summary.txt``):

.. code-block:: text

   corner  check  ports  model - layout (min / max)
   slow    setup    353     -0.8 (cur_ready) /    +2.0 (test_si[0])
   slow    hold     353     -0.5 (test_so[1]) /    +0.0 (cfg_data[18])
   typ     setup    353     -0.5 (xb_tx_data[0]) /    +2.0 (test_si[0])
   typ     hold     353     -0.4 (test_so[1]) /    +0.0 (cur_data[26])
   fast    setup    353     -0.4 (cfg_valid) /    +2.0 (test_si[0])
   fast    hold     353     -0.3 (test_so[1]) /    +0.0 (cur_data[25])

The top's SDC files were not read back, as before.

5 Run r34
=========

``make handoff`` and ``make handoff-manifest`` were run again on the second
build of run r34 (the top's ECO steps; the slice unchanged), and the
manifest lists those views. The slice's view against its routed layout, with
the top's margins, is unchanged from section 4
(``build/handoff/port_timing/summary.txt``): from -0.8 to +2.0 ps in setup
and from -0.5 to 0.0 ps in hold at every corner. The top's SDC files were not
read back, as before.

6 Run r35
=========

``make handoff`` and ``make handoff-manifest`` were run again on run r35's
build (the top laid out again; the slice unchanged), and the manifest lists
those views. The slice's view against its routed layout, with the top's
margins, is unchanged from section 4: from -0.8 to +2.0 ps in setup and from
-0.5 to 0.0 ps in hold at every corner. The top's SDC files were not read
back, as before.
