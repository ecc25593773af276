=====================================
First equivalence checks, both levels
=====================================

1 Runs
======

Each synthesized netlist was proved equal to its RTL by the equivalence
checker, with the SRAM macros and, at the top, the slices compared at their
pins. The runs are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 28 20

   * - Level
     - Job
     - Verdict
     - Time
   * - tau_slice
     - no reset named, X of the RTL free
     - no answer (exit 2)
     - 6 min 20 s
   * - tau_slice
     - reset held 4 cycles, X of the RTL taken as don't care
     - equivalent (exit 0)
     - 20 s
   * - tau_top
     - resets held, X of the RTL taken as don't care
     - equivalent (exit 0)
     - 19 s
   * - tau_slice
     - reset held 4 cycles, X of the RTL free
     - equivalent (exit 0)
     - 20 s
   * - tau_top
     - resets held, X of the RTL free
     - equivalent (exit 0)
     - 20 s

2 Cause and fix
===============

Without a reset the checker had to compare the two designs from every power-up
state, and it found no relation between the registers of the transmit queue:

.. code-block:: text

   diagnosis: suspect: u_xb_port.xb_tx_data[0]$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_L)
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
   was found; name the reset, which may be rst_n=0

The jobs now start from reset: ``rst_n`` held for 4 clock cycles at the slice,
which covers its two-flop reset pipeline, and all three resets at the top. The
first passing run also let an X of the RTL take any value, because the RTL then
held two reads past the end of an array. Those reads have since been fixed in
the RTL, and both levels pass with the stricter setting, in which the netlist
must agree whatever the X holds. That setting stays in the jobs.

3 Planted faults
================

To see the check fail, one gate of each netlist was changed in a copy of the
job (an AND2 turned into an OR2 in ``u_merge`` at the slice and in ``u_regs``
at the top). Both runs ended ``NOT-EQUIVALENT (exit 1)``, after 3 min 20 s and
11 min, and the make rule treats any exit code other than 0 as a failure.

4 Not checked
=============

These jobs compare the synthesized netlists only. The netlists of the layout
flow, with scan chains, clock tree and repair buffers, are not proved yet. The
top job has three clocks, so glitches on clocks and resets and the crossings
between clocks are not looked at here. The slices' own logic is not compared
at the top, where each slice is a box.
