=======================================
Early check of the top: scan port bound
=======================================

1 Failure
=========

The early sign-off check on the top's placed DEF (commit ca47f94) failed the
constrained check in the func and mbist modes::

   FAIL  constrained  24 of 26 items passed, 895 s
     fail crossings/func: test_clk to clk_core: no bound on the paths to
     g_slice[0].u_slice/test_si[0], g_slice[0].u_slice/test_si[1] and 21 more

The scan inputs and outputs had been made full false paths in the mission
modes, to stop them from being held both to their 5 ns test budget and to
the one-core-period bound between test_clk and clk_core, which together
left no time (-5.3 ns at the first placement). A full false path removes
the bound that every crossing must keep.

2 Fix
=====

The scan ports now keep a bound of one test_clk period (10 ns) in the
mission modes, with no hold check. The 5 ns input and output budgets fit
inside it, and shift mode still times them against test_clk alone.

.. list-table::
   :header-rows: 1

   * - Constraint on test_si and test_so in func and mbist
     - constrained
   * - one-core-period bound (place-1)
     - passes, but -5.3 ns of setup
   * - full false path (ca47f94)
     - fails, 2 items
   * - 10 ns bound, no hold check (dd86665)
     - passes, 26 of 26 items (SIGNOFF PARTIAL)
