=========================================
Top testbench in the four-state simulator
=========================================

1 Runs
======

Every run of the top testbench was executed in the four-state simulator with
``make bench-four-state`` (seed 1, clk_core at 0.714 ns), first on the
testbench of commit ``d6100ac`` and then on the testbench of commit
``6c2a8c7``, which adds the BIST restart and the cleared-map check. The RTL is
that of run r23. Unknown values are judged on cur_ready, map_valid, irq and
the AXI4-Lite readies and valids in every cycle once the resets have gone
through their pipelines, and every data check compares with ``!==``, so an
unknown that reached a checked output would fail its run.

The results are listed in the following table. The time is the simulated time
at which the run ended.

==========  ====  ===============  ===============  =======
Run         Seed  End, d6100ac     End, 6c2a8c7     Verdict
==========  ====  ===============  ===============  =======
workload    1     13,087.977 ns    13,126.533 ns    pass
edges       1     3,056.277 ns     3,056.277 ns     pass
bist        1     19,008.465 ns    19,476.849 ns    pass
bist_fault  1     8,476.965 ns     8,937.495 ns     pass
resets      1     11,200.161 ns    11,200.161 ns    pass
aging       1     9,712.185 ns     9,715.041 ns     pass
combine     1     4,574.241 ns     4,574.241 ns     pass
config      1     12,179.769 ns    10,757.481 ns    pass
unbalanced  1     6,083.637 ns     6,083.637 ns     pass
identity    1     2,258.025 ns     2,258.025 ns     pass
overflow    1     17,776.101 ns    17,836.077 ns    pass
arbiter     1     13,794.837 ns    13,794.837 ns    pass
==========  ====  ===============  ===============  =======

No run reported an unknown output, and the simulator printed no warning. No
unknown reached a control output after reset, and no fault was found in the
design.

The arbiter run was repeated later on the testbench of commit ``6c40904``,
which adds the keys beside every boundary part, with the RTL of commit
``175770c``. It passed, ended at 23,095.401 ns and gave a log equal line for
line to that of the two-state simulator. The other eleven runs were not
repeated in the four-state simulator on that RTL.

2 Stimulus that differed between the simulators
===============================================

On the testbench of ``d6100ac`` the four-state simulator passed every run, but
its runs did not repeat the two-state simulator's runs of the same seed. The
workload, aging, config and overflow runs ended at other times, and the
workload's frames differed::

    two-state   NOTE  frame workload 2: 7377 cycles, N 1010, M 929, bound 8399
    four-state  NOTE  frame workload 2: 7339 cycles, N 1010, M 932, bound 8402

The two simulators evaluate the arguments of a call in opposite orders, left
to right in the four-state simulator and right to left in the two-state one.
Entry fields, voxel keys and motions were drawn from the testbench's random
generator inside the argument lists of ``make_entry``, ``morton``,
``set_motion`` and ``set_tilted_motion``, so the same seed gave other entries
and other motions. Commit ``6c2a8c7`` makes every draw a statement of its own,
last argument first. The two-state logs of all twelve runs are unchanged by
it, so the recorded figures stand (7,377 cycles for the workload's frame),
and the four-state logs are now equal to them line for line.

3 Not run
=========

Only seed 1 and the clock period of 0.714 ns were run. The slice's own
testbench (``tb/slice``) and the unit and hub benches were not run in the
four-state simulator. Gate-level four-state runs of the laid-out netlists
are made by ``make gate`` and are not part of this record.

4 Port lists taken from the RTL
===============================

The benches declared the ports of their design by hand and connected them
one line a port. The top's 41 ports stood in four benches, the slice's 39 in
three, and the hub bench repeated the port lists of the crossbar and the lane
pipelines. ``scripts/bench_ports.py`` now writes these declarations from the
RTL port lists into includes under ``tb/``: the inputs at their start values,
the outputs, the functional inputs as one packed vector for the scan benches,
and the hub's unit signals. Every bench connects its design by name (``.*``),
and each still declares map_ready, whose start value differs between them.
The flush and capture instances and the verdict, which both scan benches
wrote out alike, are now in ``tests/gate/tau_scan_run.sv``. Start values,
stimulus and checks are unchanged. The one exception is the smoke bench,
whose inputs had no start value and now start at the values that its first
step sets at time zero. It runs in the two-state simulator, where that
changes nothing.

The duplicate report (``duplicates``, which lists pairs of places that share
six or more identical or same-shape lines) gave the counts in the following
table, on commit ``b74d5e3`` and after this change. A bench-side pair has at
least one side in ``tb/``, ``tests/unit`` or ``tests/gate``.

===============================  ======  =====
Pairs                            Before  After
===============================  ======  =====
all                              188     144
bench-side                       71      27
bench-side, against the RTL      29      2
bench-side, identical lines      27      7
===============================  ======  =====

Note that the report reads no ``.svh`` file, so the generated includes and
the hand-written ones (``tau_tb_runs.svh`` and the others) are counted on
neither side, before or after. The bench-side pairs that remain are bench
logic (the hub bench's lane sources and sinks, steps of the slice bench, the
functions that the two reference packages share, the unit benches' pass
counters) and declarations of the same shape. None of them is a port list or
an instance connection. The two pairs against the RTL are of the same shape
only: the capture module's port list against the top's, and the bench
package's TAP codes against the TAP.

Every run in the following table used seed 1 and a core clock of 0.714 ns,
on the RTL of commit ``b74d5e3``, first with the benches of that commit and
then with those of this change. Equal means equal logs line for line, apart
from the simulators' own statistics and source line numbers. The slice bench
targets were added with this change and were run on the old benches too.

===========================  ===============================  ===================
Check                        Before                           After
===========================  ===============================  ===================
make lint                    pass                             pass
make model-test              42 passed                        42 passed
make script-test             72 passed                        79 passed, with
                                                              seven tests of the
                                                              generator
make unit-test               transform 27,997, merge 7,989,   equal
                             slice 81 and 4 checks passed
top smoke bench              51 checks passed                 equal
make hub-test                8 and 5 slices, 10 passed each,  equal
                             latency 8 cycles
make bench                   12 of 12 runs pass               equal
make bench-four-state        12 of 12 runs pass, workload     equal
                             frame 7,378 cycles
make bench-slice             8 of 8 runs pass                 equal
make bench-slice-four-state  8 of 8 runs pass                 equal
make gate, routed netlists   flush, capture, reset, reset on  equal
                             RTL, BIST and BIST with a fault
                             pass
gate-reset, synthesized      pass, 946 core cycles checked    equal
gate-bist, synthesized       bist and bist_fault pass,        equal
                             11,709 core cycles checked
===========================  ===============================  ===================

``make -k gate`` ran on the routed netlists of both levels (``6_final.v``)
that an earlier layout run had left, copied aside so that both runs read the
same files. The capture runs of the slice report, for
example::

    CAPTURE PASS  chain 0 of 2942 flops: 46629 bits compared, captured 14374 zeros and 4075 ones (9132 changed), 28180 held by a closed clock gate, 443 unknown
    CAPTURE PASS  chain 1 of 2942 flops: 47065 bits compared, captured 10264 zeros and 3934 ones (6513 changed), 32867 held by a closed clock gate, 7 unknown
    GATE PASS  tau_slice scan capture

The synthesized rows ran the reset and BIST targets with ``GATE_TOP_NETLIST``
and ``GATE_SLICE_NETLIST`` set to the netlists of ``make synth-slice
synth-top``, on which every gate-level bench also elaborates. After the
change, the sign-off command's design and bench groups passed at both levels
(17 of 17 bench items, ``bench_frame_cycles`` 7,378), and its lock check had
no lock to compare with.

The slice bench draws other stimulus in the two simulators from the same
seed in four runs (aging, frames, reset and stalls), as the top bench did
before commit ``6c2a8c7``, both before and after this change::

    two-state   NOTE  frame 2: read 475, sent 450, received 504, current 240, output 577, 3943 cycles
    four-state  NOTE  frame 2: read 475, sent 450, received 504, current 240, output 578, 3948 cycles

Every run passes in both, and the draws were left as they are. One call of
the kind that section 2 describes is in the aging run
(``morton(random_range(0, 511), ...)``).

Not run: the layout flow (the routed netlists were those already built, and
the RTL is unchanged), the sign-off command's coverage, mutant and
gate-level groups, and the unit and hub benches in the four-state simulator.

5 The BIST result registers
===========================

Every run of the top testbench was executed again in the four-state
simulator with ``make bench-four-state`` (seed 1, clk_core at 0.714 ns) on
commit ``447fd71``, whose RTL writes the BIST controller's pass and fail map
only at the end of a run and whose bist and bist_fault runs capture
MBIST_STATUS across a core reset. All twelve passed in 28 s, and no log
holds a warning or a BENCH ERROR. The runs ended at the times in the
following table.

==========  ====  ===============  =======
Run         Seed  End, 447fd71     Verdict
==========  ====  ===============  =======
workload    1     13,129.389 ns    pass
edges       1     3,057.705 ns     pass
bist        1     26,217.009 ns    pass
bist_fault  1     10,456.887 ns    pass
resets      1     11,198.733 ns    pass
aging       1     9,726.465 ns     pass
combine     1     4,575.669 ns     pass
config      1     10,760.337 ns    pass
unbalanced  1     6,083.637 ns     pass
identity    1     2,248.029 ns     pass
overflow    1     17,836.077 ns    pass
arbiter     1     23,095.401 ns    pass
==========  ====  ===============  =======

The status_reset run was run in the four-state simulator at 8 slices only,
on commit ``1506848`` (runs/bist_status_reset.rst).
