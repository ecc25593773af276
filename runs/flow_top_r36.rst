=======================================================================
Run r36: the port branches on the open extraction, after the ECO passes
=======================================================================

1 What ran
==========

Run r35's layout left 69 port registers of lane 2's current branch over the
port skew bound at SS in sign-off (up to +41.8 ps from the core mean against
35.7 ps), while the first ECO pass, which trims the branches on the router's
extraction, had read that branch's mean at +23.3 ps. Sign-off's extraction
of the same layout, which the flow can make in OpenROAD with the platform's
rules and via resistances, gives the same SPEF as sign-off byte for byte
past its header (tools/README.rst, section 5).

Commit 7b001cd adds a last step to the top's ECO
(flow/tau_top/eco_port_vt.tcl): the layout of the last pass is written as
DEF and extracted in OpenROAD, and each port branch that lies more than
33 ps from the mean clock arrival at SS or FF on that extraction has cells
taken to the next faster threshold voltage, one at a time, while the setup
and hold of the paths that start or end at its registers stay at or above
0.5 ps or where they were. The swaps are then checked under the shift and
mbist constraints. A swap keeps the footprint and the pins, so no cell
moves and no wire changes.

The top was built twice with it, at the flow's pinned 10 threads on this
host, each time from the floorplan, since the top's flow settings, where
the step's limits stand, are an input of the floorplan stage:

- on run r35's build folder (commit 7b001cd), where every stage up to the
  new step gave run r35's results: the layout ahead of the step equals run
  r35's final DEF byte for byte (24c47836...), and the first pass's trim
  printed run r35's messages;
- in ``make signoff`` from a clean clone (section 3), whose final DEF
  equals the first build's (3f7f8ebf...).

The slice is run r31's, unchanged by checksum (2d267519...).

The step read every branch as sign-off does and swapped one cell:

.. code-block:: text

   [INFO FLW-0999] Port branch port_clock_cur_2: offsets +39.1/+42.0/+11.2/+14.0 ps,
     after 1 swaps +29.1/+32.0/+7.3/+10.2 ps (min/max at each corner).
   [INFO FLW-0999] Port branch port_clock_cur_5: offsets +33.8/+34.8/-8.8/-7.3 ps,
     after 0 swaps +33.8/+34.8/-8.8/-7.3 ps (min/max at each corner).
   [INFO FLW-0997] Port branch port_clock_cur_2 under mbist.sdc: slacks
     +11.5/+25.6/+154.6/+10.1 ps before, +2.3/+36.3/+151.1/+14.3 ps after.
   [INFO FLW-0997] Port branch port_clock_cur_2 under shift.sdc: slacks
     +610.7/+23.4/+654.0/+7.9 ps before, +610.7/+34.1/+654.0/+12.0 ps after.

The swap takes lane 2's current branch buffer (port_clock_cur_2,
BUFx12f) from RVT to LVT. Every other branch lay within 33 ps at both
corners but lane 5's current branch (+34.8 ps at SS), where every swap
would have taken the setup of its paths below 0.5 ps in the flow's timer,
which reads the port budgets from another reference register than sign-off
and so reads those paths tighter; the step leaves it, since it lies within
the specification's 35.7 ps. The slacks above are setup and hold at SS and
then at FF, in the flow's timer.

2 Sign-off of the first build
=============================

``signoff run signoff/tau_top.toml -j 3 --only clocks,slack,electrical``
on the first build took 5,524 s, sharing the host with the first ``make
signoff`` attempt. Slack (63 of 63) and electrical (19 of 19) passed, and
so did every port skew item in every mode and corner:

.. code-block:: text

   port_skew/func/SS/clk_core  0.034788 ns (at most 0.0357),
     u_lane_pipe.g_lane[5].u_cur_port.capture_data[61]$_DFFE_PP_/CLK at 0.7876,
     mean 0.7528; 0 of 1104 port registers over
   port_skew/func/TT/clk_core  0.018829 ns (at most 0.0357), lane 2 current; 0 over
   port_skew/func/FF/clk_core  0.029639 ns (at most 0.0357),
     u_lane_pipe.g_lane[0].u_map_reset.sync_q[1]$_DFF_PN0_/CLK; 0 over
   fail pending/port_skew/*: nothing fails under the pending row
     tau_top:clocks:port_skew/*: remove the row

The mbist items read the same. The clocks check failed only on the pending
row, which commit b04e49a removes. Setup at SS read +2.2 ps at the
endpoint of run r35's +0.13 ps (cur_data[385] into lane 6's
capture_data[1]): the port budgets count from the register nearest the mean
arrival, which is now u_regs.g_boundary[1].g_present.value_q[19], and its
launch in that path lies 2.1 ps earlier than that of run r35's reference
register. Hold read +4.3 ps at FF in func and +3.7 ps at FF in shift
(cur_data[506] into lane 7's capture_data[58]).

A first ``make signoff`` on commit 150001f, started before this verdict,
was stopped in the top's sign-off once the pending row was known to fail,
and ``make signoff`` was started again on b04e49a in the same build folder
(section 3).

3 Results
=========

``make signoff`` ran from a clean clone of commit 150001f with an empty
build folder, at the flow's pinned 10 threads, and built both levels to GDS
with their views; it was stopped in the top's sign-off (section 2) and
started again on commit b04e49a, which changes only the pending list, in
the same build folder. The second run found both layouts built and ran the
rest: both levels' full sign-off (slice 690 s, top 4,897 s) and the own
checks with an empty pending list, in 6,881 s in all
(runs/signoff_tau_top.txt). It ended ``EXIT CRITERIA FAIL: 5 of 14 not
met``:

==================  ======  ==============================================================
Step                Result  Figure or reason
==================  ======  ==============================================================
flow_tau_slice      PASS    GDS and views built (slice DEF 2d267519..., run r31's)
flow_tau_top        PASS    GDS and views built, ECO through all five passes and the
                            port branch step (top DEF 3f7f8ebf..., as in section 1)
signoff_tau_slice   FAIL    SIGNOFF OPEN: only the die-area goal
signoff_tau_top     FAIL    SIGNOFF OPEN: the die-area goal and, through levels, the
                            slice's open goal; every other check passes
static_ir           FAIL    VSS 3.07% at the west edge and 2.60% in the hub, against 2.5%
                            (listed as ir_peak_tau_top)
scan_flush_slice    PASS    every chain flushed with its patterns
scan_flush_top      PASS    every chain of the top and its slices flushed
scan_capture        PASS    shift-capture-shift on both routed netlists
bist_tap            PASS    every macro through the march test, planted fault at its bit
reset_netlist       PASS    no control output unknown after reset, routed netlists
reset_rtl           PASS    the same on the RTL
flat_timing         FAIL    func and mbist at SS -6.9 ps at 61 endpoints, lane 2's current
                            inputs (listed as flat_timing_tau_top); hold met
routed_slice        FAIL    61.7% routed utilization against 63%
routed_top          PASS    channels 11.814 to 12.000 um, SLVT 17.3%
==================  ======  ==============================================================

Every own check that fails here is listed in signoff/pending, which make
signoff leaves out on purpose. The figures against run r35 (sign-off figures
from the full runs; own checks from the steps above):

============================  ===========================  ===========================
Figure                        r35                          r36
============================  ===========================  ===========================
sign-off verdict, top         OPEN (port skew, die area,   OPEN (die area, levels)
                              levels)
port skew, clk_core           SS 41.8 ps (69 over),        SS 34.8 ps, TT 18.8 ps,
                              TT 25.2 ps, FF 29.7 ps       FF 29.6 ps, none over
sign-off setup, SS            +0.13 ps (lane 6's           +2.2 ps (the same endpoint)
                              cur_data[385])
sign-off hold                 +1.0 ps (shift at FF)        +3.0 ps (shift at TT); +3.7 ps
                                                           shift at FF, +4.3 ps func at FF
lane 2 current inputs,        +15.9 ps                     +8.7 ps
setup at SS (sign-off)
power, ir                     584.0 mW, 2.24% / 1.96%      584.0 mW, 2.24% / 1.96%
mutants                       28 of 30, 20 of 20           28 of 30, 20 of 20
drc, lvs                      pass (750 of 3,750           pass (750 of 3,750
                              windows)                     windows)
own flat timing, SS           -0.1 ps at 1 (lane 7)        -6.9 ps at 61 (lane 2
                                                           current inputs)
own flat timing, hold         met (shift FF +0.9 ps)       met (shift FF +0.8 ps)
own static IR, 1.25 x peak    VSS 3.07% / hub 2.60%        VSS 3.07% / hub 2.60%
SLVT share, top routed        17.3%                        17.3% (one RVT cell now LVT)
scan, reset, BIST gate runs   pass                         pass
============================  ===========================  ===========================

Lane 2's current branch is now 10 ps earlier at SS, so its inputs have
7.2 ps less setup in sign-off. The own flat check counts the port budgets
from the mean arrival of the top's own registers, where sign-off counts
them from the register nearest that mean, and reads those same inputs 15.6
ps tighter than sign-off: -6.9 ps at 61 endpoints, where it read lane 2 at
no miss in run r35. The step's margin of 0.5 ps is read in the flow's timer,
which counts the budgets from another register again (+2.3 ps there).

4 The slice's drc windows
=========================

The 'tool:' row of the slice's drc windows was tried again with the same
version of the sign-off command (1.6d): ``signoff run
signoff/tau_slice.toml -j 2 --only drc`` passed (3 of 3 items, 1,180 s)
and drew the same 54 windows as the slice's full run, none over the SRAM
rows. The row stays.

5 Not run
=========

``signoff run --release`` was not run on this tree; it would fail on the
open goals. The routed equivalence of the top (``make equiv-final-top``)
ran on the first build (section 6). The hand-off views were made again on
the first build (doc/handoff_manifest.rst). The layout picture and the IR
maps are run r35's; the layouts differ by one cell's threshold voltage.

6 Routed equivalence
====================

``make equiv-final-top`` on the first build proved the routed,
scan-stitched netlist of the top equal to the RTL in functional mode
(exit 0).
