=====================================
Release run of make signoff, run r31
=====================================

1 Run
=====

``make signoff`` ran once from a clean checkout of baf9363 with an empty
build folder on this host, at the flow's pinned 10 threads, in 10,378 s
(2 h 53 min), sharing the cores with a local run of make ci for its first
hour. It rebuilt both levels from the RTL to GDS with their views, ran the
full sign-off of each level, and then the own checks of every exit
criterion with an empty pending list. Both routed layouts match run r31
(6_final.def of the top 604acdbe..., of the slice 2d267519..., the same
checksums as the build of run r31 and as the local make ci run).

The following table gives the summary that the run ended with, with the
figure behind each verdict.

==================  ======  ==============================================================
Step                Result  Figure or reason
==================  ======  ==============================================================
flow_tau_slice      PASS    GDS and views built
flow_tau_top        PASS    GDS and views built, ECO through all four modes
signoff_tau_slice   FAIL    SIGNOFF OPEN: only the die-area goal (25,627 against 25,150 um^2)
signoff_tau_top     FAIL    SIGNOFF FAIL on baf9363 (section 2)
static_ir           FAIL    hub VSS 2.65%, channel east of the hub VDD 2.62% and 2.66%
scan_flush_slice    PASS    every chain flushed with its patterns
scan_flush_top      PASS    every chain of the top and its slices flushed
scan_capture        PASS    shift-capture-shift on both routed netlists (see below)
bist_tap            PASS    every macro through the march test, planted fault at its bit
reset_netlist       PASS    no control output unknown after reset, routed netlists
reset_rtl           PASS    the same on the RTL
flat_timing         FAIL    func and mbist at SS -33.1 ps at 415 endpoints; hold met
routed_slice        FAIL    61.7% routed utilization against 63%
routed_top          PASS    channels 11.814 to 12.000 um, SLVT 13.5%
==================  ======  ==============================================================

The summary as printed marked scan_capture as failed because its script
looked for the report under a name that the capture benches do not write
(build/gate/scan_capture); the step itself exited 0, and both benches'
logs (build/gate/capture_slice and capture_top) end in a pass. The script
now names those two logs (c832b84). The run printed ``EXIT CRITERIA FAIL:
6 of 14 not met``; the corrected script, run again on the same results,
prints ``EXIT CRITERIA FAIL: 5 of 14 not met``, with the same verdicts as
the table. By then the top's sign-off folder had been emptied by the run of
section 3, so its line names the missing report.json, and the verdict comes
from the step's log, which ends SIGNOFF FAIL. Every own check that fails here is listed in
signoff/pending, which make signoff leaves out on purpose.

2 Sign-off of the top
=====================

The top's full run in make signoff (baf9363, -j 8, 92 min) ended::

   FAIL  crossings    11 of 13 items passed, 232 s
   OPEN  slack        55 of 63 items passed, 764 s
   FAIL  clocks       25 of 27 items passed, 2168 s
   PASS  mutants      2 of 2 items passed, 3206 s
   PASS  drc          3 of 3 items passed, 5527 s
   FAIL  record       14 of 19 items passed, 0 s
   SIGNOFF FAIL tau_top (not signed off): 23 passed; failed: crossings,
   clocks, record; open: slack, levels, goals

- crossings: a scan chain end in a crossbar slot register reached test_so
  in func and mbist without a listed crossing. It was listed in 26acf7c.
- clocks: 24 of 1,104 port registers, in lane 5's map port, sat up to
  36.8 ps after the core mean at FF against 35.7 ps. It is listed in
  670658f with its cause (runs/flow_top_r31.rst, section 5).
- record: runs/signoff.csv still held the top's figures of run r23. They
  are renewed from the run of section 3.
- slack: setup -37.8 ps at 131 ends, hold -4.5 ps at 63, recovery -2.5 ps,
  all under their pending rows.
- drc passed on the default draw of 750 of the 3,750 windows, with 932,858
  markers in the 16 rules that stock blocks break too.

3 The top on 670658f
====================

670658f differs from baf9363 only in the pending list, the crossing
pattern, the hand-off manifest and a CI record. A run of the top's checks
with ``--record`` on 670658f, on the same build, was to renew the top's
figures in runs/signoff.csv. It was ended by the host's memory limit after
18 minutes, while the release run of section 4 and the static IR check ran
beside it, and before its record group. runs/signoff.csv therefore still
holds the top's figures of run r23, and the top's record check fails until a
run with ``--record`` is made on its own and the file is committed. A second
such run was started beside the release run and stopped after its slack
group (55 of 63 items, the pending misses open), because memory ran short
again and it could not have ended before this record was committed.

4 signoff run --release
=======================

``signoff run --release`` allows nothing open. On the slice (baf9363, whose
slice configuration and pending rows 670658f keeps; -j 4, 38 min)::

   FAIL  mutants      1 of 2 items passed, 2275 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
           proved equivalent)
   FAIL  goals        0 of 1 items passed, 0 s
   SIGNOFF FAIL tau_slice (not signed off): 26 passed; failed: mutants, goals

At a release only the design's own bench counts against the slice's
mutants; the slice bench that kills the rest in a full run does not. The
five survivors are listed in the run's notes: the configuration reset in
the send gate's and the rotation gate's enables, the BIST engine's read
data, bank 6's write enable and the merge's end_taken.

On the top (670658f, -j 6, 1 h 49 min)::

   PASS  crossings    13 of 13 items passed, 203 s
   FAIL  slack        55 of 63 items passed, 1014 s
   FAIL  clocks       25 of 27 items passed, 3564 s
   PASS  mutants      2 of 2 items passed, 4176 s
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed (the slice's release verdict)
   FAIL  goals        1 of 2 items passed (die area 369,841 um^2)
   FAIL  record       14 of 19 items passed (figures of run r23, section 3)
   SIGNOFF FAIL tau_top (not signed off): 24 passed; failed: slack, clocks,
   levels, goals, record

The slack, clocks and goals failures are the pending rows' misses, which a
release counts as failures; every other group passed.
