==================
CI run durations
==================

1 Runs
======

CI runs ``.ci/run`` (``make ci``) on a clean checkout on its own machine, and
must stay within 150 minutes there. The durations of the runs on record are
listed in the following table.

==========  ===========  ========  ====================================
Commit      Where        Result    Duration
==========  ===========  ========  ====================================
f9be073     this host    fail      109 min (the top's ir row was not
                                   yet listed)
1dfd09b     CI machine   pass      5,663 s (94 min)
b74d5e3     CI machine   pass      6,501 s (108 min)
ae0e576     CI machine   pass      3,909 s (65 min)
ec128e6     CI machine   pass      4,313 s (72 min)
baf9363     this host    fail      83 min (crossing check: a chain
                                   end not yet listed; fixed in
                                   26acf7c)
c116d42     CI machine   fail      4,500 s (75 min; the top's ir
                                   check stopped on a cut line of
                                   its solver's current file)
2035a1e     this host    fail      6,506 s (108 min; crossing
                                   check and pending rows; fixed
                                   in 9181e61)
f15f98d     this host    pass      2,516 s (42 min, on the build
                                   of 2035a1e's run)
6214623     CI machine   pass      5,767 s (96 min)
3865ca9     this host    pass      5,697 s (95 min; shared the
                                   cores with a full sign-off run
                                   for 73 minutes)
==========  ===========  ========  ====================================

The run of f9be073 on this host shared the cores with other work, so its
duration is an upper bound for that tree.

The run of baf9363 on this host shared the cores with a run of make
signoff. Every step before the top's sign-off checks passed, and in those
checks only the crossing check failed, on a scan chain end in a crossbar
slot register; on 26acf7c that check alone was run again on the same
build and passed (13 of 13 items).

The port branches took the top's tree stage from 1.3 to 3.8 minutes of
wall time at 10 threads on this host (run r29), and the trim in the first ECO
pass adds under a minute, so the run of ae0e576 was expected near 112
minutes; it took 65, so the CI machine's time varies by more than the
flow's changes, and the 150-minute limit keeps a margin of more than 40
minutes on both runs of record.

The run of c116d42 failed in its last step, the top's sign-off checks: the
ir check stopped with a Python traceback while it read the current file
that its solver writes (a line with too few fields), after slack had ended
OPEN on its listed rows. That file was written whole in the two runs of the
same layout on this host (3,366,933 and 3,335,823 lines for VDD and VSS,
no short line), and the solver had reported the script finished, so the
file was cut short as it was written. A full disk is the likely cause and
is not proven: this host had 17 GB free when the next session on it
began, and a CI build of this tree fills about 17 GB. Space was freed to 71 GB before the
next run.

The run of 2035a1e on this host (run r33, runs/flow_top_r33.rst) used a
clean clone and an empty home folder, and shared the cores with a short
port-branch report in its last half hour. Every step passed up to the
top's sign-off checks, which failed on the crossing check (a scan chain
end not listed) and on the slack check's pending rows, still written for
run r31. Both are fixed in 9181e61, whose full sign-off run of the top on
the same build is in runs/signoff_tau_top.txt.

The run of f15f98d on this host used the clone and build of 2035a1e's run,
whose flow inputs it keeps, so the flows were not run again and the run
shows the later steps alone: every one passed, the slice's full sign-off
with its own testbench as the design bench (SIGNOFF OPEN on its die-area
goal) and the top's sign-off checks (SIGNOFF PARTIAL, slack open on its
listed rows) among them.

The run of 6214623 on the CI machine, the tree of run r33 with its records,
passed in 5,767 s (96 min), 54 minutes inside the limit, after the disk of
this host had been cleared; the c116d42 failure did not recur.

The run of 3865ca9 on this host used a clean clone and an empty home folder,
and is the first with the checks that CI had dropped: both levels' early
runs (2 and 7 minutes for the slice and the top in earlier runs on this
host), the status-reset run at 8 and 5 slices, and the top's bench,
coverage, mutants and timing group.
The top's sign-off step took 2,020 s, with mutants done at 1,892 s and the
constraint checks at 2,020 s, and its verdict was SIGNOFF PARTIAL (clocks,
levels and goals open on their pending rows). Its layouts equal the full
sign-off build of run r35 by checksum (top 6_final.def 24c47836..., slice
2d267519...). For 73 minutes the host also carried the full sign-off run of
the same commit, so the duration is an upper bound for that tree on this
host.
