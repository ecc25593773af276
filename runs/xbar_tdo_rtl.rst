==============================================
Crossbar compares and TDO after sign-off r23
==============================================

1 Cause and fix
===============

The sign-off of run r23 (runs/signoff_tau_top.txt) left two RTL causes among
its setup misses at SS. Behind every crossbar ingress the seven 30-bit
boundary compares ran in one cycle from the link register, and 29 endpoints
missed, for example::

   Startpoint: u_xbar.g_ingress[5].u_ingress.link_entry[34]$_DFF_P_
   Endpoint: u_xbar.g_ingress[5].u_ingress.check_above[6]$_DFF_P_
     0.0320    1.0398 v load_slew40353/Y (BUFx3_ASAP7_75t_SL)
     0.0700    1.1098 v u_xbar.g_ingress[5].u_ingress._2512_/Y (OA33x2_ASAP7_75t_R)
     0.0272    1.3961 v remap24498/Y (AO221x1_ASAP7_75t_SL)
              -0.0298   slack (VIOLATED)

Six buffers carry the key bit to the seven compares (0.22 ns), and the
compare itself has ten levels of AO and OA cells (0.36 ns).

test_tdo was launched on the falling edge of test_clk against an output
budget of 5 ns counted from the rising edge, and missed by 117 ps in func
and 121 ps in shift.

Each compare is now made in three parts of 10 bits behind the link register.
The next stage joins the parts, counts the destination and registers it as a
one-hot target, so the ingress buffer and the splitter only move it. The
crossbar takes one cycle more. The TAP's TDO register is clocked on the
rising edge and takes the bit that the next state shifts out, and the SoC's
chip-level TAP retimes TDO to the falling edge at the chip's pin.

2 Results
=========

The figures below come from the synthesis of the top (``make synth-top``,
whose estimate counts wires by fan-out and ideal clocks, before any repair),
the hub testbench and the workload run of the top's testbench, at commit
5d48f21 and its TAP change 17f3e06 against r23's RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 RTL
     - 17f3e06
   * - Compare endpoints, synthesis estimate
     - -11.0 ps
     - +68.9 ps
   * - Splitter target, synthesis estimate
     - -70.7 ps
     - -10.5 ps
   * - New destination stage, synthesis estimate
     -
     - +69.8 ps
   * - test_tdo, synthesis estimate
     - -138.6 ps
     - +4,806.6 ps
   * - Synthesis estimate of the layout
     - test_clk missed by 127 ps
     - clk_core missed by 1 ps (cur_ready of lane 0)
   * - Cells, registers
     - 49,865, 23,386
     - 51,592, 24,258
   * - Crossbar, slice to slice
     - 7 cycles
     - 8 cycles
   * - Workload frame, N = 1,010, M = 929
     - 7,377 cycles
     - 7,378 cycles (bound 8,399)

The splitter's entry path reads -22.8 ps in the new estimate against +66.1 ps
before, with the same logic (the ingress buffer's read select, now 72 bits
wide). The estimate sizes each path only as far as it needs, so the figures
move by tens of picoseconds between runs, and layout repair was not run.
Equivalence of the synthesized top with the RTL was proved, and every run of
the top's testbench, the hub testbench and the gate-level BIST runs on the
synthesized top with the routed slice pass.

Sign-off's design, bench, coverage and mutants checks were run on the
changed RTL and pass: lines 100%, branches 99.8%, and 26 of 30 mutants caught
over all modules (27 at r23) and 19 of 20 in control logic. The new survivor
is in the compares of ingress 2, ``link_middle_above[3]`` stuck at 0. In no run
does slice 2 send an entry whose key has the upper 10 bits of boundary 3 and
larger middle bits, so the testbench needs such a case.

3 Not run
=========

The top was not laid out again, so the sign-off slack of the new compare
stages and of test_tdo is not measured. The pending rows
tau_top:slack:setup/*, tau_top:slack:output_setup/* and place_setup_tau_top
stay until a sign-off of a new layout shows them met.
