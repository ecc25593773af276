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
