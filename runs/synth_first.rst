============================
First synthesis, both levels
============================

1 Runs
======

The slice and the top were synthesized as soon as their RTL elaborated, from
the working tree on commit 7922a3a, against the functional-mode constraints.
Slack is the synthesis estimate of the placed design at the slow corner, with
5% derates and the specification's uncertainty. The runs that changed something
are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Level
     - Run
     - WNS (ps)
     - Change before the run
   * - tau_slice
     - 1
     - -30
     - none
   * - tau_slice
     - 2
     - +4
     - port budgets counted from the registers
   * - tau_top
     - 1
     - -4,374
     - none
   * - tau_top
     - 2
     - -224
     - test_trst_n bounded without its test budget
   * - tau_top
     - 3
     - -210
     - port budgets counted from the registers

2 Causes and fixes
==================

The first slice run read none of its port delays. The port constraints call
the sign-off helper that finds the registers' mean clock arrival, and the file
that defines it was not sourced, so every ``set_input_delay`` and
``set_output_delay`` line failed with only a warning. The helper is now sourced
by each file that uses it, and the make rule fails when the synthesis log holds
a constraint warning. A rerun with the warning in the log stopped as intended.

In the first top run ``test_trst_n`` carried its 5 ns test budget against
test_clk and also the 714 ps bound of the test_clk to clk_core crossings, which
counts from the same launch. Its path into the BIST controller's synchronizer
therefore missed by 4.4 ns, and synthesis gave up on the whole clock:

.. code-block:: text

   the clock of 714 ps is missed by 4374 ps, at clk_core, clk_bus by 226 ps,
   test_clk by 154 ps
   the latest path runs from test_trst_n to
   u_mbist_ctrl/u_sync_trst/sync_q[0]$_DFF_P_/D

``test_trst_n`` is asynchronous by IEEE 1149.1. It now has no input delay and
is bounded like the two functional resets, by one core period with no hold
check.

Before the clock tree is built, the sign-off helper gives a port budget against
the bare clock, and synthesis then charges every port path with its own
estimate of the tree (about 140 ps). Layout counts the same budgets from the
registers' mean arrival, where that latency cancels. The synthesis script now
sets a zero clock latency, which made the slice meet its estimate and took the
top's core clock from -88 ps to -13 ps.

3 Worst paths by unit
=====================

The worst endpoint of each unit is listed below, from the synthesis timing
report of the last runs. These slacks use ideal clocks and wires by fan-out
alone, before any buffering, so they are more pessimistic than the estimate of
section 1 on nets of high fan-out.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - Unit
     - Slack (ps)
     - Failing
     - Worst endpoint and its start
   * - u_transform
     - -36
     - 62 of 919
     - rows_s2[213] from neg_s1[5]
   * - u_radix
     - -35
     - 123 of 1,867
     - g_digit[10].offset_value[3] from local_group[0]
   * - u_ctrl
     - -34
     - 33 of 659
     - g_stat[4].value[12] from g_stat[4].value[2]
   * - u_merge
     - -28
     - 6 of 464
     - run_next_end from skid_valid
   * - u_xb_port
     - -14
     - 1 of 933
     - reserved[3] from u_ctrl/map_count[2]
   * - u_lane_in
     - -12
     - 6 of 358
     - compare_below[5] from buffer_read
   * - u_mbist, u_cfg, u_run_buffers, u_lane_out
     - +15 or more
     - none
     - 
   * - top ports
     - -229
     - 4 of 577
     - s_axi_wready from u_reset_core/sync_q[1]
   * - u_xbar
     - -72
     - 583 of 14,577
     - g_ingress[1].u_ingress/split_target[1] from read_pointer[2]
   * - u_lane_pipe
     - -63
     - 69 of 3,768
     - clock gate enable of g_lane[1].u_map_slice from its skid_valid
   * - u_frame_ctrl
     - -34
     - 4 of 347
     - count_q[31] from count_q[0]
   * - u_regs
     - -14
     - 11 of 487
     - rdata_q[29] from u_axil/req_addr[7]
   * - u_mbist_ctrl, u_axil, u_tap
     - +176 or more
     - none
     - 

Two top misses are structural and no synthesis effort removes them.

* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are gated by the
  core reset synchronizer, a clk_core register. Launched on a core edge that
  falls between two bus edges, the path has 714 ps to the next bus edge, of
  which the port budget takes 715 ps, so its required time is -22 ps with
  uncertainty. The gate needs a form of the core reset state that changes only
  on bus edges.
* ``test_tdo`` is launched on the falling edge of test_clk, as IEEE 1149.1
  asks, and the test ports' budget of 5 ns counts from the rising edge, so the
  path has no time at all (-149 ps). Either the TDO register moves to the
  rising edge or the budget of ``test_tdo`` is stated against the falling edge.

The crossbar's range splitter (``split_target``) is the worst functional path
at the top, a 30-bit compare of the new key against seven boundaries after the
ingress read, 19 ps short by the estimate.

4 Not checked
=============

Hold is not timed by synthesis. The slices are black boxes at the top, so no
path into or out of a slice is timed there until the slice's timing views
exist. The shift and memory BIST modes were read only by the sign-off early
check, not by synthesis.
