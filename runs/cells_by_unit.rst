====================================
Cells by unit at the first synthesis
====================================

1 Result
========

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) from the
RTL of the working tree on commit 7922a3a, with every unit kept as a module so
that cells can be counted by unit. The counts are logic cells of the
synthesized netlist, with no scan flops, clock tree, hold buffers or repair
buffers. Layout adds these, so the final counts will be higher. The slice comes
out at 64% of its planned size and the top at 139%, and the whole block at 75%
of the planned 305,000 cells.

2 Slice units
=============

The slice units are compared with the plan in the following table. The SRAM
macros are not counted.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Instance
     - Plan
     - Cells
     - SLVT
   * - tau_transform
     - u_transform
     - 9,000
     - 5,310
     - 2.0%
   * - tau_radix
     - u_radix
     - 7,000
     - 7,494
     - 1.2%
   * - tau_merge
     - u_merge
     - 4,500
     - 1,488
     - 2.8%
   * - tau_run_buffers
     - u_run_buffers
     - 4,000
     - 783
     - 10.2%
   * - tau_mbist_engine
     - u_mbist
     - 2,500
     - 822
     - 0.5%
   * - tau_xb_port, tau_lane_in, tau_lane_out
     - u_xb_port, u_lane_in, u_lane_out
     - 3,500
     - 3,010
     - 4.0%
   * - tau_slice_ctrl, tau_slice_cfg
     - u_ctrl, u_cfg
     - 3,500
     - 2,940
     - 2.5%
   * - reset pipeline
     - tau_slice
     - 
     - 7
     - 14.3%
   * - Total
     - 
     - 34,000
     - 21,854
     - 2.3%

The merge, the run buffers and the BIST engine are well under their plan, and
the radix unit is 7% over. The slice as a whole is at 64% of its plan.

3 Top units
===========

The top's own units are compared with the plan in the following table. The
eight slices are black boxes at this level and are counted in section 2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 10 10 10

   * - Unit
     - Instance
     - Plan
     - Cells
     - SLVT
   * - tau_xbar
     - u_xbar
     - 22,000
     - 28,582
     - 2.1%
   * - tau_lane_pipe
     - u_lane_pipe
     - 3,500
     - 10,817
     - 0.3%
   * - tau_regs, tau_axil_slave, tau_frame_ctrl
     - u_regs, u_axil, u_frame_ctrl
     - 3,500
     - 3,936
     - 6.9%
   * - tau_mbist_ctrl, tau_tap
     - u_mbist_ctrl, u_tap
     - 2,000
     - 1,014
     - 0.3%
   * - tau_reset_sync, tau_clock_mux, wrappers
     - u_reset_core, u_reset_bus, u_clock_mux_core, u_clock_mux_bus
     - 500
     - 20
     - 40.0%
   * - Glue logic
     - tau_top
     - 
     - 17
     - 11.8%
   * - Total
     - 
     - 32,000
     - 44,394
     - 2.1%

The lane pipelines are three times their plan. Each of the 16 lanes has two
registered skid stages, and each stage holds a main and a skid register of 66
bits, which gives the 4,224 flops found in the netlist before any multiplexer.
The plan counted about one register a stage. The crossbar is 30% over its plan.
It holds 14,881 flops, 9,144 of them in the destination buffers.

4 Slice count
=============

The total for each legal value of ``SLICES`` is given below. The top's share
changes little with the slice count, so the 44,394 cells of the eight-slice top
are used for every row, which slightly overstates the smaller values.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - SLICES
     - Cells (SLICES x 21,854 + 44,394)
     - Against 305,000
   * - 5
     - 153,664
     - -50%
   * - 6
     - 175,518
     - -42%
   * - 7
     - 197,372
     - -35%
   * - 8
     - 219,226
     - -28%

``SLICES`` stays at 8, the value nearest the planned 305,000 cells. Layout will
add scan, the clock tree and repair buffers, which have added 8 to 24% on
ASAP7 blocks of this kind, so the routed block is expected near 240,000 to
270,000 cells.

5 Not checked
=============

The counts rest on the synthesis of the working tree, which was still changing.
The per-unit counts include the cells that each unit's own submodules hold
(clock gates, SRAM wrappers, synchronizers). The SLVT share is that of
synthesis, before any timing repair in layout.
