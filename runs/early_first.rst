========================================
First early sign-off checks, both levels
========================================

1 Runs
======

The early sign-off check judges the constraints of every mode against the
specification's limits, with ideal clocks and no parasitics. Both levels were
run on their synthesized netlists, because no placed database existed yet. The
design descriptions were not in the repository either, so the runs used
temporary ones under the build folder, with the RTL file lists. The results are below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Level
     - Run
     - Checks
     - Verdict
   * - tau_slice
     - 1
     - lock, sdc, constrained, exceptions pass
     - SIGNOFF PARTIAL
   * - tau_top
     - 1
     - exceptions fail
     - SIGNOFF FAIL
   * - tau_top
     - 2
     - lock, sdc, constrained, exceptions pass
     - SIGNOFF PARTIAL
   * - tau_slice
     - 2
     - lock, sdc, constrained, exceptions pass, with the shift budget at 6 ns
     - SIGNOFF PARTIAL
   * - tau_slice, tau_top
     - 3
     - lock, sdc, constrained, exceptions pass, with the committed design
       descriptions (make early-slice early-top on the netlists)
     - SIGNOFF PARTIAL

2 Cause and fix
===============

The check counts case analysis as an exception, which needs its reason right
above or after it. Two case-analysis lines stood under one label in each mode:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 307 s
     fail reasons: 6 of 13 exceptions have no reason (a comment of three words
     or more right above or after it, or -comment): set_case_analysis at
     constraints/tau_top/func.sdc:10, ...

Each case analysis now has its own comment, at both levels.

The slice's scan ports run straight to the top's test ports, which keep 5 ns of
the 10 ns test clock period outside the block. A slice that also left 5 ns
outside would leave nothing for the top's wiring between the two, so the
slice's shift budget is 6 ns on every port.

3 Not checked
=============

No taps were judged, since a netlist has none. At the top, the slices had no
timing views, so paths into and out of them, unconstrained endpoints and
unclocked registers inside them were not judged. The crossings check needs the
slice's Liberty and a routed database and was not run.
