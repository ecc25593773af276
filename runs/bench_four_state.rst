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
