====================================
Windflower-TAU integration notes
====================================

1 Design
========

Windflower-TAU is delivered as one hardened top level, ``tau_top``, which
contains eight copies of the hardened ``tau_slice`` partition. The block's die
is an L-shaped polygon with a bounding box of 744.024 x 487.698 um and a notch
at its north-east corner, 24.0% of the bounding box, for the SoC's
safety-monitor island. Its function, floorplan and budgets are given in the
specification, and its ports and registers in the interface specification.
This document lists what the chip must provide and observe around the block.

2 Clocks
========

The block takes three clocks, listed in the following table.

========  ========  ==========================================================
Clock     Period    Source
========  ========  ==========================================================
clk_core  714 ps    chip core clock
clk_bus   1,428 ps  clk_core divided by 2 outside the block
test_clk  10 ns     chip test clock, also the TAP clock
========  ========  ==========================================================

clk_bus must be divided from clk_core, with its rising edges aligned with
every second rising edge of clk_core at the block's pins. The block times the
paths between the two as synchronous and has no synchronizer between them, so
the chip's clock tree must balance clk_bus against clk_core at the boundary.
An AXI4-Lite master that runs on a different clock needs its own bridge ahead
of the block.

test_clk is asynchronous to both functional clocks. Both functional clocks
must run while their resets are asserted, because the block's registers reset
synchronously behind the reset synchronizers.

3 Resets
========

The three resets are asserted asynchronously and may be released at any time,
in any order. Each must be held for at least the length in the following
table.

===========  ======================
Reset        Minimum length
===========  ======================
rst_core_n   16 clk_core cycles
rst_bus_n    8 clk_bus cycles
test_trst_n  2 test_clk cycles
===========  ======================

At power-up all three should be asserted together, with clk_core and clk_bus
running. rst_bus_n alone resets only the AXI4-Lite slave and keeps the
configuration, so it can be used to recover the bus interface without losing
the map. rst_core_n empties every stored map and clears the registers,
flags and BIST results. test_trst_n resets the TAP and ends any BIST session.

The block stops accepting on a port in the cycle in which the reset behind it
is asserted, and accepts again from the first cycle after its reset has
been released internally. The full outcome at every port is given in the
interface specification, section 6.

4 Lanes after a core reset
==========================

A core reset aborts a frame at both ends of every lane, and the block resets
all of its own lane state. The chip must then follow two rules:

* The source of every current lane restarts the lane at the first beat of a
  frame. A lane frame that was partly sent before the reset is not resumed.
* The sink of every map lane discards the partial lane frame it was
  receiving, up to the reset.

The lanes' source and sink sit a partition away. The block's input budget on
the current lanes is 320 ps and on the map lanes 285 ps, in both directions,
so the neighbouring partitions must launch and capture the lane signals
within the rest of the 714 ps cycle.

5 Operation
===========

A frame is run by software in the following steps:

1. Write the rotation, translation, boundaries and age limit, if they change.
2. Write 1 to CONTROL.start, with CONTROL.irq_enable set if the interrupt is
   used.
3. Wait for irq or for FLAGS.frame_done.
4. Read FLAGS and, if needed, the status counts, and write back the flags read
   to clear them.

The current lanes may be fed at any time. Their beats are held by the block
until the merge of the next frame started, so a source that runs ahead
simply sees cur_ready low. After a core reset or a BIST run the stored maps
are empty, so the first frame after either outputs the current frame alone.

6 Test
======

The test pins are listed in the following table.

============  ===============================================================
Pin           Use
============  ===============================================================
test_mode     static; 1 selects test_clk for every scan flop
test_se       scan enable, also the clock gates' test enable
test_si       2 chains a slice, then 8 chains of the top (24 for 8 slices)
test_so       chain outputs, same order
test_clk      shift clock and TAP clock
test_trst_n   TAP reset
test_tms      TAP mode select
test_tdi      TAP data in
test_tdo      TAP data out
============  ===============================================================

In mission mode test_mode and test_se must be held at 0. Scan shift uses
test_mode = 1 and test_se = 1, and every port is then timed against test_clk.
The kit's scan flop has only an inverting output, so the data inverts at every
flop of a chain, and the chip's test patterns must follow the stitched
netlist.

Memory BIST runs at speed on clk_core with test_mode = 0 and test_se = 0, and
is controlled through the TAP:

1. Load the instruction MBIST_CMD (1000), shift in 1 and pass Update-DR.
2. Wait at least 5,200 clk_core cycles (about 3.7 us, or 372 test_clk cycles).
3. Load MBIST_STATUS (1001) and shift out its 131 bits, bit 0 first.
4. Check that done (bit 0) and pass (bit 1) are both 1. A fail bit
   3 + 16s + m names macro m of slice s.

A BIST request is refused while a frame runs. The chip's test sequence must
therefore start BIST with no frame running, for example right after a core
reset.

The TAP's IDCODE is 0x17A0_1001: version 1, part number 0x7A01 and a
manufacturer field of 0x000. The value is fixed in the RTL. A chip whose
boundary-scan chain needs a registered manufacturer code must take it from
its own TAP.

7 Power
=======

The block is fed from bumps on a 50 um grid over its outline. The bumps over
the notch belong to the neighbouring block and carry none of this block's
current. VDD and VSS bumps alternate by column and land on the block's M9
straps, which run vertically under each column. M8 and M9 carry power only, and
the block's signals stay on M1 to M7.

The peak load is the larger of the distribute phase and memory BIST. BIST
draws the most macro power, 198.4 mW for 64 accessed and 64 idle macros,
against 59.2 mW in distribute. The block's static IR drop is budgeted within
3% of the supply per rail at 1.25 times either peak, counted from the bumps,
so the chip's bump and package network must be sized for the BIST peak. The
static IR drop of the block's grid has not been analysed yet.

8 Hand-off views
================

The Makefile builds the views listed in the following table for each level,
from the routed database of that level.

=============  =================================================
View           Content
=============  =================================================
GDS            layout with the ASAP7 cells and macros merged
LEF            abstract with pins and blockages
Liberty        timing model at the slow and fast corners
netlist        routed gate-level Verilog
SPEF           extracted parasitics at each corner
SDC            constraints for each mode (func, shift, mbist)
=============  =================================================

The SRAM macros have typical-only Liberty in the kit, so the timing of every
path that ends or starts at a macro is an estimate, derated by 10%. The
slice's views are needed only for a flat analysis, because the top's views
already contain the eight slices.
