=============================================
Slice sign-off with its own testbench, r33
=============================================

1 Change
========

Until commit 3127de3 the slice's design bench was the top's testbench, with
the slice inside it as slice 0. The slice's own testbench, which drives the
slice at its ports in every cycle, was an extra bench, and a release run
counts only the design's bench: there the slice caught 25 of 30 mutants
against the bar of 85% (runs/signoff_release.rst). The slice's own testbench
is now its design bench, and its edges run also puts keys at and one below
seven random boundaries under each slice number.

2 Runs
======

Both runs ran on commit 3127de3 in a clone on this host, on the slice
layout of runs r31 and r33 (6_final.def 2d267519...), at -j 6. The
following table gives their results.

==============  =================================  ===============================
Check           Full run with --record             --release
==============  =================================  ===============================
bench           pass, 8 runs                       pass
coverage        pass (100% lines, 99.6% branches)  pass
gatesim         pass, 16 of 16                     pass
mutants         28 of 30, 18 of 20 in control      pass at the release's bar
drc             pass on the default draw           pass on the default draw
goals           open: die area 25,627 um^2         fail: die area
verdict         SIGNOFF OPEN                       SIGNOFF FAIL (goals alone)
==============  =================================  ===============================

The full run's output is in runs/signoff_tau_slice.txt. It wrote the
slice's figures into runs/signoff.csv: the bench's frame figures are gone,
because the slice's own testbench prints none (the top's testbench still
gives them at the top), and the power figure now rests on the slice
testbench's activity (69.68 mW against 69.23 mW).

The four mutants left are a bank's write enable stuck at 1 and three changes
to the merge's record of a taken end beat. tb/slice/README.rst gives the
reason why none changes an output under the interface's inputs.
