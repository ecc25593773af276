==========================================
MBIST_STATUS captured across a core reset
==========================================

1 Cause and fix
===============

In the RTL of commit ``200ee7d`` a core reset cleared done, pass and the fail
map of the BIST controller at one clk_core edge. The TAP takes done through a
two-stage synchronizer on test_clk and masks pass and the fail map with the
synchronized done, so for up to two test clock periods after the reset a
capture of MBIST_STATUS read done 1, pass 0 and no fail bit. That is neither
the finished result nor the cleared one, which are the only two outcomes that
the interface specification allows (sections 6 to 8). Commit ``1506848``
writes pass and the fail map only at the end of a run, while done is low, and
never clears them.

The testbench of ``1506848`` passed all twelve runs on the RTL of ``200ee7d``
(``make bench``, 35.1 s). The capture that followed the core reset in
bist_fault came more than 40 ns after its falling edge, outside the window.

2 Testbench
===========

Commit ``f8b1037`` adds the run status_reset. It makes 26 BIST runs, and after
each one loads MBIST_STATUS and captures it while rst_core_n is held low for
16 clk_core cycles. The falling edge is placed 0 to 25 ns before the rising
test_clk edge that leaves Capture-DR, in 1 ns steps, and is computed from the
testbench's own test_clk edge times. The run checks that the capture came at
the planned edge. Every capture must hold done 1, pass 1 and no fail bit, or
done 0, pass 0 and no fail bit, with refused 0, and a 3-bit scan after the
reset must read done, pass and refused 0. No frame runs during the sweep.

The same check was added to two sign-off runs. bist captures at 6 ns (on the
result of its earlier BIST run) and at 15 ns (after one more BIST run).
bist_fault captures at 10 ns on its failing result, so the fail map is
covered as well as pass. Commit ``e47193a`` adds ``make
bench-status-reset``, which builds the testbench at 8 and at 5 slices
(``BENCH_SLICES``) and runs status_reset in both builds. The build that
sign-off uses instantiates the design with no parameter override.

3 Results
=========

The misses are listed in the following table, with seed 1 and clk_core at
0.714 ns. bist and bist_fault ran at 8 slices in the default build and at
5 slices in the build of ``make bench-status-reset``.

==============  ======  ======  ============================  ===============
Run             Slices  Points  Misses, RTL of 200ee7d        Misses, 1506848
==============  ======  ======  ============================  ===============
status_reset    8       26      20 (2 to 21 ns before)        0
status_reset    5       26      20 (2 to 21 ns before)        0
bist            8       2       2                             0
bist            5       2       2                             0
bist_fault      8       1       1                             0
bist_fault      5       1       1                             0
==============  ======  ======  ============================  ===============

The old RTL at 8 slices gave these lines in status_reset and bist_fault::

   NOTE  11263.217 ns  rst_core_n 1.0 ns before the capture: done 1 pass 1 refused 0 fail map 00000000000000000000000000000000
   NOTE  16703.217 ns  rst_core_n 2.0 ns before the capture: done 1 pass 0 refused 0 fail map 00000000000000000000000000000000
   NOTE  120063.217 ns  rst_core_n 21.0 ns before the capture: done 1 pass 0 refused 0 fail map 00000000000000000000000000000000
   NOTE  125503.217 ns  rst_core_n 22.0 ns before the capture: done 0 pass 0 refused 0 fail map 00000000000000000000000000000000
   BENCH ERROR  9003.217 ns  run bist_fault  MBIST_STATUS, rst_core_n 10.0 ns before the capture: expected done 1, pass 0 and fail map ffffffffffffffffffffffffffffffff, or done 0, pass 0 and no fail bit, with refused 0, seen done 1 pass 0 refused 0 fail map 00000000000000000000000000000000

The fixed RTL gave these lines at 8 slices, and the same at 5::

   NOTE  120063.217 ns  rst_core_n 21.0 ns before the capture: done 1 pass 1 refused 0 fail map 00000000000000000000000000000000
   NOTE  125503.217 ns  rst_core_n 22.0 ns before the capture: done 0 pass 0 refused 0 fail map 00000000000000000000000000000000
   NOTE  141903.217 ns  8 slices: 22 of 26 captures held the finished result, the others the cleared one

On both RTLs the captures at 0 and 1 ns held the finished result and those at
22 to 25 ns the cleared one. The four-state simulator gave logs equal line
for line to the two-state ones for bist, bist_fault and status_reset at
8 slices on the fixed RTL.

4 Run time
==========

The added run time is given in the following table. Wall times are the median
of five runs of each binary, taken in turn while the machine carried other
work (load average about 10 on 15 cores), so they vary by about 20%.

============  ===============  ===============  =========  ===========
Run           Simulated, old   Simulated, new   Wall, old  Wall, new
============  ===============  ===============  =========  ===========
bist          19,476.849 ns    26,217.009 ns    3.7 s      5.2 s
bist_fault    8,937.495 ns     10,456.887 ns    1.8 s      2.0 s
status_reset                   141,917.139 ns              18 to 26 s
============  ===============  ===============  =========  ===========

bist gains 6.7 us (35%), of which the extra BIST run is about 3.8 us.
``make bench`` ran all twelve runs on the fixed RTL in 39.5 s, and every run
passed. ``make bench-status-reset`` took 36 s and 41 s in two runs for both
slice counts, builds excluded.

``signoff run signoff/tau_top.toml -j 4 --only lock,design,bench --out
build/signoff_function_tb`` took 41 s and reported::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        17 of 17 items passed, 40 s
   SIGNOFF PARTIAL tau_top (not signed off): 2 passed; not applicable: lock; ...

Its report gave an RTL simulation time of 21.4 s. The same command on the
testbench of ``1506848`` gave 24.7 s and took 45 s, a difference that comes
from the load and not from the change.

5 Not run
=========

The lock was not compared, because the checkout had no lock folder beside
it. Coverage, mutants and the gate-level runs were not run. Only seed 1 was
run. At 5 slices only status_reset, bist and bist_fault were run. The other
nine runs compile there but are written for 8 slices, and edges and others
address slices 5 to 7.

The specification gives no bound on how soon the TAP must show done 0 after a
core reset. Each capture therefore accepts either result, and the cleared
result is required only about 1.4 us later. A partial fail map across a core
reset is not tested, because the planted fault sets every fail bit.
status_reset is not in the design description, so sign-off's mutants and
gate-level runs see only the three points in bist and bist_fault.
