=====================================================
Slice deck windows: seeded draws and the own stand-in
=====================================================

1 Seeded sign-off runs
======================

The slice's drc check draws 54 of the die's 270 windows (18 columns by 15
rows of about 9.5 x 10.0 um) a run, with a weight that follows the signal
wires. Besides the default draw of the slice's full run (build of run r33,
the same slice layout as run r34), ``signoff run signoff/tau_slice.toml -j 2
--only drc --seed N`` ran on this host with seeds 4 to 20, each in a folder
of its own (``make drc-seeds-slice``, 695 to 1,038 s each). All 17 passed
(3 of 3 items), with only markers of the rules that stock blocks break too.
``make drc-windows-slice`` places each run's window clips on the grid; the
18 runs together drew 112 windows (# drawn):

.. code-block:: text

    14 ..................
    13 ..................
    12 ..................
    11 ..................
    10 #.##############..
     9 #.######.#########
     8 #.################
     7 .#################
     6 ...###############
     5 .#.###############
     4 #.##.#############
     3 ..................
     2 ..................
     1 ..................
     0 ..................
   windows drawn: 112 of 270 over 18 runs
   drc_windows: MISS 158 windows never drawn, first (col, row) (0, 0), listed as drc_windows_tau_slice

No run drew a window of rows 0 to 3 or 11 to 14, the bands of the SRAM
macros, which carry few signal wires, so after the first few seeds each
new run drew only windows already drawn. The command can't show the slice
clean over those 158 windows; the item is listed as
``drc_windows_tau_slice`` with a reason that starts with 'tool:'.

2 Own stand-in
==============

``make drc-clips-slice`` clips the slice's GDS to each window that the
sign-off runs left out, with a 1 um margin, runs the flow's KLayout deck
(the platform's asap7.lydrc) on each clip, and keeps the markers whose
middle lies inside the window (scripts/drc_window_clips.py). A run of that
deck on the whole die had not passed a third of its rules after 40 minutes
and was stopped. scripts/drc_full_slice.py then holds each rule with
markers against the rules that the sign-off runs count as stock (those of
their violations lists) and, as a calibration, against the rules that the
same deck marks in the 112 windows that sign-off drew and passed (the same
clipping with ``--drawn``).

The calibration shows that the flow's deck is not sign-off's: in windows
that sign-off passed it marks 12 rules that sign-off's deck does not mark
there (ACTIVE.LUP.1, M2.A.1, M2.S.2, M2.S.6, M2.W.1, M3.A.1, M3.S.6, M3.W.1,
M5.S.2, M5.W.5, M6.S.3, M6.S.4). In the 158 undrawn windows it found 13,084
markers of 11 rules, each either a stock rule or one of those 12:

.. code-block:: text

   rule                   markers  kind
   ACTIVE.LUP.1                 8  also in windows that sign-off passes
   M2.A.1                       3  also in windows that sign-off passes
   M3.A.1                       3  also in windows that sign-off passes
   M4.S.3                       6  stock, as sign-off counts it
   M4.S.5                       4  stock, as sign-off counts it
   M5.S.2                    5114  also in windows that sign-off passes
   M5.S.5                    2578  stock, as sign-off counts it
   M5.W.5                    5362  also in windows that sign-off passes
   M6.S.3                       4  also in windows that sign-off passes
   V4.M5.AUX.2                  1  stock, as sign-off counts it
   V5.M6.AUX.2                  1  stock, as sign-off counts it
   rules with markers: 11, 0 outside the 12 stock rules of 18 sign-off runs and the 17 rules of the calibration
   drc_full_slice: PASS every rule with markers is one that sign-off does not judge or that the same deck marks in the windows sign-off passed

Without the calibration the same markers fail the check, which is how it was
first seen to fail; its tests also fail it on a rule outside both lists, an
unreadable report and a missing violations list (tests/flow). The stand-in
is weak where the two decks differ: a fault of one of those 12 rules in the
SRAM bands would pass it. The M5.W.5 and M5.S.2 markers there are short
M5 pieces at via landings (for example 24 x 13 nm at (25.93, 8.55) um in
window (2, 0)), of the kind that the same deck also marks in the drawn
windows.

The clip runs used scripts/drc_window_clips.py as committed, on the slice
GDS of run r34's build, with their output in a scratch folder in place of
build/drc_clips.
