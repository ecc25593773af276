==========================================
Top placement after the long-path fixes
==========================================

1 Cause and fix
===============

The first placement of the top missed by 5.3 ns. The scan data ports carried
their 5 ns test budget in the mission modes and were also held to the 714 ps
bound between test_clk and clk_core. The rest came from registers whose loads
spread over the die: one reset synchronizer gated all sixteen lane ports
(-719 ps), frame control drove the configuration bus of all eight slices
(-415 ps), the register file decoded a bus-clock request in the same core
cycle (-441 ps), and each crossbar ingress compared seven boundaries and
fanned out in one cycle (-221 ps).

The scan data ports are now false paths in the mission modes, where test_se
is held at 0, and are timed in shift mode alone. Each lane direction got its
own reset synchronizer, a register stage stands beside every slice, the
register file registers each request first, and each ingress registers its
boundary compares with the entry. The top gained a seventh scan chain.

2 Results
=========

The figures below are slow-corner placement results with ideal clocks, scan
flops, 5% derates and 21 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (7922a3a)
     - place-4 (11fd9d7)
   * - Worst setup slack
     - -5,286 ps
     - -257 ps (test_tdo), -177 ps on clk_core
   * - Total negative slack
     - -239,852 ps
     - -2,425 ps
   * - Hold slack
     - +6.8 ps
     - +7.8 ps
   * - Cells
     - 57,923
     - 63,166
   * - SLVT share
     - 10.4%
     - 11.3%

The remaining clk_core miss is inside the current-lane skid stages, for
example::

   Startpoint: u_lane_pipe.g_lane[6].u_cur_port.skid_data[35]
   Endpoint: u_lane_pipe.g_lane[6].u_cur_port.main_data[35]
     rebuffer25712/Y (HB1xp67_ASAP7_75t_R)   279.49   476.64 ^
                                            -176.50   slack (VIOLATED)

The stage's registers are placed midway between the west-edge pins and the
slice, and timing repair drove the long wire with a weak buffer. The stock
repair session after placement does not apply the excluded-cell list, so it
used 4,082 HB1xp67 cells. A hook now applies the list before repair (place-5),
and the lane stages met timing. The worst path was then the BIST pass flag,
an OR of all 128 fail bits from link registers across the die (-264 ps),
which is now ORed in each slice's link register first (place-6).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5 (4e4bbef flow, older RTL)
     - place-6 (5fb685d)
   * - Worst setup slack, clk_core
     - -264 ps (BIST pass flag)
     - -101 ps (crossbar ingress boundary compare)
   * - test_tdo
     - -113 ps
     - -104 ps
   * - Total negative slack
     - -9,797 ps
     - -1,568 ps
   * - Hold slack
     - +11.5 ps
     - +10.0 ps
   * - SLVT share
     - 9.4%
     - 5.7%

The remaining clk_core miss runs from a crossbar ingress link register
through its seven 30-bit boundary compares, which synthesis maps as chains
of about nine AO and OA gates behind about 250 ps of wire. It is 65 ps over
the 5% target and is listed as pending.

3 Not checked
=============

Placement timing only: no clock tree, routing, parasitics or IR analysis. The
test_tdo miss is the falling-edge launch against a budget counted from the
rising edge, listed as pending.
