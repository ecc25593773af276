====================================
Windflower-TAU integration notes
====================================

1 Design
========

Windflower-TAU is delivered as one hardened top level, ``tau_top``, which
contains eight copies of the hardened ``tau_slice`` partition. The block's die
is an L-shaped polygon with a bounding box of 744.024 x 497.082 um. A notch of
549.018 x 161.664 um, 24.0% of the bounding box, is cut from its north-east
corner for the SoC's safety-monitor island, so the outline runs through
(0, 0), (0, 497.082), (195.006, 497.082), (195.006, 335.418),
(744.024, 335.418) and (744.024, 0) um. Its function, floorplan and budgets
are given in the specification, and its ports and registers in the interface
specification. This document lists what the chip must provide and observe
around the block. Figures from the layout are from run r35 unless a figure
names another run.

2 Pins
======

Every signal pin sits on the edge that its data flow faces. The pins of run
r35 are listed by edge and layer in the following table. Every lane bus has
eight lanes of 64 data bits.

======  ============================================  ======  ===============
Edge    Pins                                          Count   Layers
======  ============================================  ======  ===============
west    cur_valid, cur_last, cur_data, cur_ready      536     M4, M6
south   map_valid, map_last, map_data, map_ready      536     M5, M7
south   rst_core_n, at the south-west corner          1       M5, M7
north   s_axi_*, irq                                  113     M5, M7
north   clk_core, clk_bus, rst_bus_n                  3       M5, M7
north   test_* (9 ports, test_si and test_so 24 bits  55      M5, M7
        each)
======  ============================================  ======  ===============

The north-edge pins lie west of the notch. The supplies VDD and VSS are pins
on M9 only, under the bumps (section 8).

The top's LEF abstract covers the full bounding box, notch included, with an
obstruction on every layer. The notch is free in the layout (the DEF's
DIEAREA gives the L), but a chip floorplan that places the abstract must cut
the notch from it until the abstract carries the outline itself.

3 Clocks
========

The block takes three clocks, listed in the following table.

========  ==================  ================================================
Clock     Period              Source
========  ==================  ================================================
clk_core  714 ps              chip core clock
clk_bus   1,428 ps            clk_core divided by 2 outside the block
test_clk  10 ns or longer;    chip test clock, also the TAP clock
          it may be stopped
          at 0
========  ==================  ================================================

clk_bus must be divided from clk_core, with its rising edges aligned with
every second rising edge of clk_core at the block's pins. The block times the
paths between the two as synchronous and has no synchronizer between them, so
the chip's clock tree must balance clk_bus against clk_core at the boundary.
An AXI4-Lite master that runs on a different clock needs its own bridge ahead
of the block.

test_clk is asynchronous to both functional clocks. In scan shift it
reaches the core clock multiplexer through one buffer beside the test_clk
pin, as clk_core does in mission mode, and the TAP's registers and the bus
clock multiplexer through delay chains that balance them with the core
registers. Both functional clocks
must run while their resets are asserted, because the block's registers reset
synchronously behind the reset synchronizers.

4 Port budgets
==============

Each port's budget is the part of its clock period that the chip may use
outside the block. It is counted from the mean arrival of the port's clock at
the block's registers, not from the clock pin, so the chip must balance its
launch and capture clocks against that arrival. Every port register must be
clocked within 5% of the period (35.7 ps for clk_core) of that mean at each
corner; on run r36 the farthest of the 1,104 clk_core port registers lies
34.8 ps after the mean at SS, 18.8 ps after it at TT and 29.6 ps before it
at FF. The budgets are listed in the following table.

=====================================  =========  ========  ========
Ports                                  Clock      Input     Output
=====================================  =========  ========  ========
cur_valid, cur_last, cur_data          clk_core   320 ps
cur_ready                              clk_core             320 ps
map_ready                              clk_core   285 ps
map_valid, map_last, map_data          clk_core             285 ps
s_axi_* inputs                         clk_bus    715 ps
s_axi_* outputs, irq                   clk_bus              715 ps
test_tms, test_tdi, test_mode,         test_clk   5 ns
test_se, test_si
test_tdo, test_so                      test_clk             5 ns
=====================================  =========  ========  ========

Every input has a hold requirement of 0 against the same arrival. The
lanes' source and sink sit a partition away, so the neighbouring partitions
must launch and capture the lane signals within the rest of the 714 ps
cycle. The SDC of each mode in the hand-off views gives these budgets
against a named register clock pin of the routed layout.

5 Resets
========

The three resets are asserted asynchronously and may be released at any time,
in any order. Each must be held for at least the length in the following
table.

===========  ======================  ===============================================
Reset        Minimum length          Clears
===========  ======================  ===============================================
rst_core_n   16 clk_core cycles      slices and their stored maps, crossbar, lane
                                     pipelines, frame control, registers, flags,
                                     BIST controller and results
rst_bus_n    8 clk_bus cycles        AXI4-Lite slave only, configuration kept
test_trst_n  20 ns                   TAP, and ends any BIST session
===========  ======================  ===============================================

At power-up all three should be asserted together, with clk_core and clk_bus
running. rst_bus_n alone can be used to recover the bus interface without
losing the map.

The block stops accepting on a port in the cycle in which the reset behind it
is asserted, and accepts again from the first cycle after its reset has
been released internally. The full outcome at every port is given in the
interface specification, section 6.

6 Lanes after a core reset
==========================

A core reset aborts a frame at both ends of every lane, and the block resets
all of its own lane state. The chip must then follow two rules:

* The source of every current lane restarts the lane at the first beat of a
  frame. A lane frame that was partly sent before the reset is not resumed.
* The sink of every map lane discards the partial lane frame it was
  receiving, up to the reset.

7 Operation
===========

A frame is run by software in the following steps:

1. Write the rotation, translation, boundaries and age limit, if they change.
2. Write 1 to CONTROL.start, with CONTROL.irq_enable set if the interrupt is
   used.
3. Wait for irq or for FLAGS.frame_done.
4. Read FLAGS and, if needed, the status counts, and write back the flags read
   to clear them.

The current lanes may be fed at any time. Their beats are held by the block
until the merge of the next frame starts, so a source that runs ahead simply
sees cur_ready low. After a core reset or a BIST run the stored maps are
empty, so the first frame after either outputs the current frame alone.

8 Test
======

8.1 Test ports
--------------

The test pins are listed in the following table.

============  ===============================================================
Pin           Use
============  ===============================================================
test_mode     static; 1 selects test_clk for every scan flop
test_se       scan enable, also the clock gates' test enable
test_si       scan chain inputs, 24 bits
test_so       scan chain outputs, same order
test_clk      shift clock and TAP clock
test_trst_n   TAP reset
test_tms      TAP mode select
test_tdi      TAP data in
test_tdo      TAP data out
============  ===============================================================

In mission mode test_mode and test_se must be held at 0. Scan shift uses
test_mode = 1 and test_se = 1, and every port is then timed against test_clk.

8.2 Scan chains
---------------

Bits 2s and 2s+1 of test_si and test_so are the two chains of slice s, and
bits 16 to 23 are the top's own chains. The chain lengths of the routed
netlists of run r35 are given in the following table.

===========  ======  ===============  ========
Chains       Count   Flops a chain    Inverts
===========  ======  ===============  ========
0 to 15      16      2,942            no
16           1       3,176            no
17 to 23     7       3,177            yes
===========  ======  ===============  ========

The kit's scan flop has only an inverting output, so the data inverts at
every flop. A chain of an odd length therefore delivers its input inverted,
and the chip's test patterns must follow the stitched netlist. The TAP and
the reset synchronizers are not on chains.

8.3 Test access port
--------------------

The block's TAP is an embedded TAP that follows IEEE 1149.1, with a 4-bit
instruction register and no boundary-scan register. Its instructions are
listed in the following table. Codes not listed select BYPASS.

============  ======  ========  ==============================================
Instruction   Code    DR bits   Use
============  ======  ========  ==============================================
IDCODE        0001    32        0x17A0_1001, selected after reset
BYPASS        1111    1         captures 0
MBIST_CMD     1000    1         Update-DR with 1 requests a BIST run
MBIST_STATUS  1001    131       BIST results
============  ======  ========  ==============================================

test_tdo is launched on the rising edge of test_clk and meets the 5 ns output
budget like the scan outputs. The SoC's chip-level TAP must retime TDO to the
falling edge at the chip's pin, as IEEE 1149.1 requires at the chip boundary.
On run r35 test_tdo meets its budget at every corner.

The IDCODE manufacturer field is 0x000. A chip whose boundary-scan chain needs
a registered manufacturer code must take it from its own TAP.

8.4 Memory BIST
---------------

Memory BIST runs at speed on clk_core with test_mode = 0 and test_se = 0,
and is controlled through the TAP:

1. Load the instruction MBIST_CMD (1000), shift in 1 and pass Update-DR.
2. Wait at least 5,200 clk_core cycles (about 3.7 us, or 372 test_clk cycles).
3. Load MBIST_STATUS (1001) and shift out its 131 bits, bit 0 first.
4. Check that done (bit 0) and pass (bit 1) are both 1. A fail bit
   3 + 16s + m names macro m of slice s.

A BIST request is refused while a frame runs, and bit 2 of MBIST_STATUS
then reads 1. The chip's test sequence must therefore start BIST with no
frame running, for example right after a core reset. BIST passes in
simulation on the routed netlists of run r35, and a macro fault planted in
that simulation shows as its fail bit.

9 Power
=======

The block is fed from bumps on a 50 um grid over its outline. The bumps over
the notch belong to the neighbouring block and carry none of this block's
current. VDD and VSS bumps alternate by column and land on the block's M9
straps, which run vertically under each column. M8 and M9 carry power only,
and the block's signals stay on M1 to M7. The grid and its IR results are
described in the power grid document.

The peak load is the larger of the distribute pass and memory BIST. The power
of each workload is given in the following table. The figures rest on the
SRAMs' typical-only model and assumed activity, so they are estimates.

=========================  ==========  ==========  ==================================
Workload                   Block       One slice   Source
=========================  ==========  ==========  ==================================
Distribute pass            385.0 mW    33.9 mW     own static IR check, run r35
Memory BIST                524.2 mW    51.4 mW     own static IR check, run r35
Testbench workload         584.0 mW    69.7 mW     sign-off power check, run r35 and
                                                   the slice's full run
=========================  ==========  ==========  ==================================

The own check counts 3.0 mW for each accessed SRAM and 0.1 mW for each idle
one, and the logic at an activity of 0.2. The sign-off power check counts
each slice at the power of its own testbench run, 62.5 mW of it in the
SRAMs. The chip's bump and package network must be sized for the larger.

The static IR drop within 3% of the supply per rail is shared between the
levels, because their drops add: 2.5% for the top's grid from the bumps to
the slices' supply pins, and 0.5% inside a slice. On run r35 the slice stays
within its share (0.33%) and the two levels' drops added stay within 3% over
every slice (1.69% at worst), but the top's grid misses its share on VSS at
the die's west edge near (10, 189) um (3.07%) and in the hub (2.60%) at 1.25
times the peaks, so the block is not yet signed off for IR drop. Every miss
is listed in signoff/pending.

10 Hand-off views
=================

``make handoff`` builds the views listed in the following table for each
level from the routed database of that level, in ``build/handoff/LEVEL``.
A manifest beside them gives each file's SHA-256, size and the commit it was
built from, and the manifest of the current views is kept in the hand-off
manifest document.

=============  ==============================  ====================================
View           File                            Content
=============  ==============================  ====================================
GDS            LEVEL.gds                       layout with the ASAP7 cells and
                                               macros merged
LEF            LEVEL.lef                       abstract with signal pins and
                                               obstructions, supply pins on M6
                                               (slice) or M9 (top)
Liberty        LEVEL_slow.lib, _typ, _fast     timing model at SS, TT and FF from
                                               the routed parasitics
netlist        LEVEL.v                         routed gate-level Verilog
SPEF           LEVEL.spef                      extracted parasitics
SDC            sdc/LEVEL_MODE.sdc              constraints of func, shift and
                                               mbist, resolved on the routed tree;
                                               the source files are in sdc/source
database       LEVEL.odb, LEVEL.def            routed database
=============  ==============================  ====================================

Every view is rebuilt from the sources by ``make final-slice abstract-slice
final-top abstract-top handoff``, and the committed manifest by ``make
handoff-manifest``. The kit's extraction rules hold one RC model, so each
level has one SPEF, which serves all three timing corners.

The Liberty views carry no on-chip variation derate on their clock-to-output
arcs, while their setup and hold arcs include the level's own 5% derate. A
chip that applies a 5% cell derate to the view, as the top's constraints do
for the slice, matches the routed slice within 2.0 ps at every port and
corner. Without it the slice's clock-to-output times read up to 25.7 ps short
at SS (see runs/handoff_views.rst). The SRAM macros have typical-only Liberty
in the kit, so the timing of every path that ends or starts at a macro is an
estimate, derated by 10%. The slice's views are needed only for a flat
analysis, because the top's views already contain the eight slices.
