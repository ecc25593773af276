==============================
Windflower-TAU specification
==============================

1 Design
========

Windflower-TAU is the temporal alignment unit of an automotive lidar
perception SoC. It keeps a voxel map sorted by a 30-bit Morton key, moves the
map into the current vehicle frame once per lidar frame, and merges it with
the current frame, which arrives already sorted. The block is built in ASAP7
for a 1.4 GHz core clock.

The map is split by key range over ``SLICES`` slices. Each slice holds one key
range in two run buffers of 2,048 entries, and contains a transform, a radix
sort and a merge engine. A frame runs in three phases on every slice at once.
In the distribute phase each slice reads its stored map, applies the ego-motion
transform and sends every entry through the crossbar to the slice that owns its
new key. Each slice then sorts what it received in five radix passes, and
merges the sorted run with its current-frame lane. The merged run is the new
stored map and is also sent out on the slice's map lane.

The design has two hardened levels. ``tau_slice`` is one partition,
instantiated ``SLICES`` times. ``tau_top`` holds the slices, the crossbar hub,
the lane pipelines, the register file and its AXI4-Lite slave, frame control
with a register stage beside every slice, the memory BIST controller and the
test access port.

``SLICES`` is the only parameter of ``tau_top``. It is 8 by plan, and any value
from 5 to 8 is legal. Port widths, the number of boundaries and the crossbar
follow it, and the throughput of a slice does not depend on it. The rest of
this document assumes 8 unless it says otherwise.

The units and their planned sizes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 56 10

   * - Unit
     - Level
     - Function
     - Cells
   * - tau_transform
     - slice
     - Morton decode, 9 multipliers, translation, floor, range check, re-encode
     - 9,000
   * - tau_radix
     - slice
     - 64 digit counters, 4-wide prefix sum, 64 scatter offsets
     - 7,000
   * - tau_merge
     - slice
     - combining of equal keys, compare and advance, aging
     - 4,500
   * - tau_run_buffers
     - slice
     - 16 SRAM wrappers, bank select, read registers, BIST multiplexers
     - 4,000
   * - tau_mbist_engine
     - slice
     - March C- sequencer and comparators
     - 2,500
   * - tau_xb_port, tau_lane_in, tau_lane_out
     - slice
     - credit ports, lane checks and skid buffers
     - 3,500
   * - tau_slice_ctrl, tau_slice_cfg
     - slice
     - phase sequencer, configuration copy, status counters
     - 3,500
   * - tau_xbar
     - top
     - ingress buffers, range splitters, destination buffers, egress
     - 22,000
   * - tau_lane_pipe
     - top
     - pipelines of the current and map lanes
     - 3,500
   * - tau_regs, tau_axil_slave, tau_frame_ctrl, tau_slice_link
     - top
     - register file, AXI4-Lite slave, frame sequencing and barrier,
       register stage beside each slice
     - 3,500
   * - tau_mbist_ctrl, tau_tap
     - top
     - BIST schedule and results, IEEE 1149.1 TAP
     - 2,000
   * - tau_reset_sync, tau_clock_mux, wrappers
     - top
     - reset synchronizers, clock multiplexers
     - 500

The first estimate put a slice at about 34,000 cells and the top's own logic
at about 32,000, about 305,000 cells for eight slices. The planned size is
corrected to the first synthesis at the largest slice count: eight slices of
about 22,000 cells and a top of about 50,000, about 225,000 cells in all. The
account by unit below gives the reason. Nothing was added to reach the first
estimate and nothing was removed to meet the new one. The size ceilings in the
specification's limits are about twice the corrected figures, 43,000 cells a
slice and 100,000 for the top's own logic.

The first synthesis gave about 21,900 cells for a slice and about 44,400 for
the top's own logic, before scan flops, the clock tree and timing repair. The
slice came out smaller than planned, chiefly in the merge, the run buffers and
the BIST engine, and the top larger, because each lane stage holds a main and
a skid register and the crossbar holds about 14,900 flops. The total for each
legal slice count is derived in the following table, with the top's count of
eight slices used in every row.

=======  ==================================  ===========
SLICES   Derivation                          Cells
=======  ==================================  ===========
5        5 x 21,854 + 44,394                 153,664
6        6 x 21,854 + 44,394                 175,518
7        7 x 21,854 + 44,394                 197,372
8        8 x 21,854 + 44,394                 219,226
=======  ==================================  ===========

``SLICES`` stays at 8, the largest legal value and the one the plan asks for.
The total of about 219,000 cells at the first synthesis, and about 225,000
once the top's register stages were completed (21,910 a slice and 49,857 at
the top), is counted before layout, which adds scan, the clock tree and
repair buffers.

2 Entry format
==============

An entry is 64 bits wide. The key is placed in the most significant bits, so an
unsigned compare of two whole entries orders them by key. The fields are listed
in the following table.

========  ==========  ========================================
Bits      Field       Meaning
========  ==========  ========================================
63:34     key         30-bit Morton key of the voxel
33:26     height      8-bit height
25:18     intensity   8-bit intensity
17:10     hits        8-bit hit count
9:6       age         frames since the voxel was last observed
5:0       flags       6 flag bits, passed through and ORed
========  ==========  ========================================

Key bit 3i holds x[i], bit 3i+1 holds y[i] and bit 3i+2 holds z[i], for
i = 0 to 9. The voxel indices x, y and z are unsigned 10-bit numbers.

3 Transform
===========

For each axis i, the new voxel index is the floor of the rotated and
translated voxel center::

    x'_i = floor( sum_j r_ij * (x_j + 0.5) + t_i )

The nine rotation coefficients r_ij are signed Q2.14 numbers (16 bits) and the
three translations t_i are signed Q12.8 numbers (20 bits) in voxels. The
hardware evaluates the exact integer form below, at a scale of 2^15, with
r_ij and t_i taken as their raw signed register values::

    acc_i = sum_j r_ij * (2 * x_j + 1) + 128 * t_i
    x'_i  = acc_i >>> 15

The shift is arithmetic, so it rounds toward minus infinity. The magnitude of
acc_i is below 2^28, so a 29-bit signed accumulator is exact. If any x'_i is
below 0 or above 1023, the entry is dropped and counted as a volume drop.
Otherwise the key is replaced by the Morton code of x', y' and z', and every
other field passes unchanged.

The identity transform (r_ii = 16384, other coefficients 0, every t_i = 0)
leaves every key in place.

4 Destination
=============

The key space is split by the boundaries b_0 to b_(SLICES-2), which are
unsigned 30-bit values. The destination of a key is the number of boundaries
that are at most the key::

    dest(key) = count of k in 0 .. SLICES-2 with b_k <= key

This gives a slice number from 0 to SLICES-1 for any boundary values, ascending
or not. A key is inside range k when dest(key) equals k. The same rule is used
by the crossbar's range splitters and by each slice's check of its current
lane.

5 Frame operation
=================

5.1 Phases
----------

A frame is started by writing CONTROL.start. Frame control copies the
configuration registers into working registers, writes the working
configuration to every slice over the configuration bus (22 words, one a
cycle), and then starts every slice at once. A register write made during a
frame therefore applies to the next frame. A start is refused and flagged
while a frame or a BIST session runs.

Frame control reaches each slice through a register stage placed beside the
slice (tau_slice_link). The stage carries the configuration bus, the frame
control pulses, the status count select and the BIST signals to the slice, and
the slice's status, selected count and BIST results back. Every signal takes
one cycle in each direction, so the configuration words still arrive ahead of
the start pulse. A register access takes 5 core cycles in the register file,
because a status count is selected and returned through this stage and the
slice's own register. Register accesses wait while the configuration is
broadcast, so a frame never sees half of a write.

Each slice holds two run buffers, P and Q. At the start of a frame P holds
the stored map of N entries, and the roles of P and Q swap at the end of the
frame. The phases are listed in the following table, with their lengths for a
slice that reads N entries, receives R entries and merges with M current
entries.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Phase
     - Cycles
     - Reads
     - Writes
   * - Distribute
     - max(N, R)
     - stored map, buffer P, strided order
     - received entries, buffer Q, counting digit 0
   * - Sort pass 1 to 5
     - 5 R
     - Q, P, Q, P, Q
     - P, Q, P, Q, P, counting the next digit
   * - Merge
     - R + M
     - sorted run, buffer P
     - new map, buffer Q, and the map lane

5.2 Distribute
--------------

The stored map is read in strided order. With S = ceil(N / 8), the slice
reads for j = 0 to S-1 and, inside that, for i = 0 to 7 the address
i * S + j, and skips any address of N or more. Consecutive reads therefore
come from the eight eighths of the stored map in turn. Because the stored
map is sorted, the entries that move to a neighbouring range are spread over
the whole phase instead of arriving in one burst (section 6.3).

Every entry read goes through the transform. Dropped entries are counted.
The others are sent over the slice's crossbar link, and the hub's range
splitter sends each one to slice dest(key).

A slice writes the entries it receives into buffer Q in arrival order, at the
address given by its received count, and counts digit 0 (key[5:0]) of every
entry written. When the buffer is full, further entries are dropped and
counted, and the frame is flagged with receive_overflow. The crossbar keeps
draining. Which entries are kept on a receive overflow is not specified.

A slice reports that it has finished sending when all of the following hold:
its read count equals N (N may be 0), its read path, transform pipeline and
send register are empty, and every send credit has returned. The first sort
pass is released by frame control, for all slices together, only when every
slice reports that it has finished sending, the crossbar holds no entry in any
buffer or pipeline register, and every slice reports its receive register and
write path empty, all of these holding for 8 consecutive cycles. The 8 cycles
exceed the 5 registers between the crossbar's egress and frame control (the
egress register, the slice's receive and status registers, the register stage
beside the slice and frame control's own status register), so no entry can
still be on its way when the barrier releases.

5.3 Sort
--------

The sort is a stable least-significant-digit radix sort in five passes. Pass p
(p = 1 to 5) sorts on digit p-1, which is key[6p-1 : 6p-6]. It starts with a
prefix sum of the 64 digit counts, four counts a cycle over 16 cycles. It then
reads the source buffer in address order and writes each entry to the
destination buffer at the next offset of its digit, while counting digit p for
the following pass (not in pass 5). The passes alternate Q to P, P to Q, Q to
P, P to Q and Q to P, so the sorted run ends in buffer P. Each slice runs its
passes on its own after the release.

The scatter offset update is a single-cycle loop. Every offset has its own
incrementer, enabled by the decoded digit, so the loop holds one increment and
the 64-way select lies outside it.

5.4 Merge
---------

The merge reads the sorted run from buffer P and takes the current lane. Equal
keys in the sorted run are combined first, because the transform can move two
stored voxels into one. The combined entry has the larger height, the larger
intensity, the sum of the hit counts saturated at 255, the lower age and the
ORed flags. The merge then compares the heads of the run and the lane, with
the following outcomes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Output
   * - Equal keys
     - Larger height, larger intensity, hit counts added and saturated at 255,
       age 0, flags ORed. Both heads advance.
   * - Run key smaller
     - The age is incremented in 5 bits. The entry is dropped and counted as
       an aged drop if the new age is at least L = min(AGE_LIMIT, 16).
       Otherwise it is output with the new age.
   * - Lane key smaller
     - The current entry is output with its age set to 0.

An unmatched stored entry at age 15 is dropped when L is 16, so a stored age
never wraps. With L at 0 or 1, every unmatched stored entry is dropped.

The current lane of slice k must carry strictly ascending keys inside range k.
An entry whose key is not greater than the last accepted current key of the
frame, or whose dest(key) differs from k, is dropped, counted as an order drop
and flagged with order_error. The lane frame ends at its end beat in every
case.

Every output entry is written to buffer Q, at the address given by the output
count, and sent on the map lane, while the output count is below 2,048.
Further outputs are dropped from both and counted, and the frame is flagged
with merge_overflow. Because the output ascends, the dropped entries are the
highest keys, and the map lane and the new stored map always agree. After the
last output the map lane carries one end beat. The new stored count is the
smaller of the number of outputs and 2,048.

The merge keeps the head and the next entry of both inputs in registers and
compares the useful pairs in parallel, so that advancing is one multiplexer
level after a 30-bit compare. A match consumes one run entry and one current
entry in a cycle, and combining consumes two run entries for one.

5.5 End of frame
----------------

A slice is done when its merge has finished and its map end beat has been
accepted by the top's lane pipeline. The frame is done when every slice is
done. Frame control then sets FLAGS.frame_done and records the frame's length
in FRAME_CYCLES, counted in clk_core cycles from the accepted start.

5.6 Cycle budget
----------------

A frame finishes within 7N + M + 400 cycles, where N is the largest number of
entries that any slice reads or sorts in the frame and M is the largest
number of current entries (end beat excluded) that any lane carries. The
bound holds for balanced ranges, which means that every slice holds and
receives the same count within 1%, the motion between frames is small
(rotation up to 2 degrees about any point of the volume, plus a translation
up to 8 voxels), and the lane source and sink never stall.

Every phase moves one entry a cycle, which gives N for distribute, 5N for
the sort and N + M for the merge. The fixed overhead comes to 200 cycles,
made up as in the following table, and the design must keep it below a
ceiling of 250.

.. list-table::
   :header-rows: 1
   :widths: 36 48 16

   * - Step
     - Contributions
     - Cycles
   * - Start
     - configuration broadcast of 22 words, start register, register
       stage beside the slice
     - 25
   * - Distribute fill and drain
     - read and read register 2, transform 5, crossbar 8, write 1,
       credit return, status through the register stage, 8 idle cycles,
       release through the register stage
     - 38
   * - Sort, 5 passes
     - prefix sum 16 and scatter pipeline drain 8, each pass
     - 120
   * - Merge start and finish
     - run read and lookahead fill, output register, lane pipeline,
       end beat, done through the register stage and flag
     - 17
   * - Total
     -
     - 200

The 150 cycles between the ceiling and 400 absorb crossbar contention at the
range crossings during distribute. Taking N as the largest count of any slice,
not the mean, matters here: with 1% imbalance at N = 2,048 the largest slice
needs about 7 x 20 = 140 cycles more than the mean, which would otherwise be
taken out of that margin.

The measured frame lengths are listed in the following table. The frame of
the top comes from the workload run of the testbench with balanced ranges,
and the phase lengths from a frame of the slice alone, whose own testbench
takes the place of the top. A sort pass takes exactly the 24 cycles of
overhead planned for it.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Frame or phase
     - Counts
     - Cycles
     - Bound
   * - Frame of the top
     - N = 1,010, M = 929
     - 7,378
     - 8,399
   * - Distribute, slice alone
     - N = 1,000
     - 1,022
     -
   * - Each sort pass, slice alone
     - 1,000 entries
     - 1,024
     -
   * - Merge, slice alone
     - 1,500 outputs
     - 1,510
     -

5.7 Status counts
-----------------

Every slice keeps the counts listed in the following table. Each count is 16
bits wide and saturates. Counts 1 to 9 are cleared at the start of a frame,
and every count is cleared by a core reset, which also leaves the stored map
empty.

=====  ==============  =====================================================
Index  Name            Counts
=====  ==============  =====================================================
0      map_count       entries in the stored map (live, and after the frame)
1      read_count      entries read from the stored map (N of the slice)
2      volume_drops    transform results outside 0 to 1023
3      received        entries written to the run buffer in distribute
4      receive_drops   entries dropped on receive overflow
5      current_count   current entries accepted by the merge
6      order_drops     current entries dropped for order or range
7      aged_drops      stored entries dropped by age, after combining
8      merge_drops     outputs dropped on merge overflow
9      output_count    entries sent on the map lane, end beat excluded
=====  ==============  =====================================================

After a receive overflow the content of the overflowing slice's run is not
specified. Counts 1 to 6 of every slice and the receive_overflow flag are then
still exact, while counts 0 and 7 to 9 of that slice, the merge_overflow flag
and its map lane depend on which entries were kept. Because the next frame
redistributes that slice's stored map over every slice, the results of later
frames are exact only in counts 5 and 6 until a core reset or a BIST session
empties the stored maps.

6 Crossbar
==========

6.1 Structure
-------------

The crossbar sits in the hub tile. Each slice has one link to the hub and one
from it, each carrying an entry with a valid bit one way and a credit pulse
the other way, so no ready signal crosses a channel. The hub side of every
link is registered. Behind each link register, the entry's key is compared
with every boundary in three parts of 10 bits, and the results (greater and
equal for the upper and middle parts, at least for the lower part) are
registered with the entry. The next stage joins the parts, counts dest(key)
and registers it with the entry as a one-hot target. No compare or count
therefore lies in the path to the ingress buffer, the range splitter or the
destination buffers' write and arbitration. Each ingress keeps its own copy
of the boundaries, which follows frame control's working boundaries while
the link register is empty and holds during traffic. All compares of an entry are made in the
link stage against one copy. The working boundaries change only at an
accepted start, while the crossbar is empty, which an assertion in the
crossbar checks in simulation. An ingress buffer per source holds
XB_INGRESS_DEPTH entries, and an entry that finds the buffer empty and the
splitter free passes it by. The range splitter writes the entry into the
destination buffer of its target, which keeps one queue of one or two
entries per source, so every storage bit has exactly one writer. Each
destination takes its sources in round-robin order into an egress pipeline,
and its egress credit counter starts at XB_RX_DEPTH, the depth of the slice's
receive buffer. The order of entries from different sources is free because
the receiver sorts them.

An output-queued crossbar that accepts eight writes a cycle would need an
8-way select on every storage bit, about 34,000 cells against the 22,000
planned, which is why every source has its own small queue.

6.2 Latency
-----------

Without contention an entry takes 8 cycles from slice to slice, as the hub
testbench measures. Its registers are the slice's send register, the hub's
link register, the part-compare register, the destination register, the range
splitter, the destination buffer, the egress register and the slice's receive
register. This is the limit of 8 cycles, so no register can be added for wire
length. The compare takes two registers because the whole 30-bit compare
behind the link register missed setup by up to 29.8 ps at the slow corner in
the sign-off of run r23. Both link buffers (XB_INGRESS_DEPTH and XB_RX_DEPTH,
8 each) must be at least as deep as the round trip of their link, counted from
a valid leaving a register to its credit arriving back. The ingress round trip
is 6 cycles, so a link with no contention never waits for credit.

6.3 Queue sizing
----------------

The destination queues are sized for the strided read. Take two neighbouring
slices, A and B, with 2,048 entries each, where a small motion moves the top
500 keys of A into range B and the bottom 500 keys of B into range A. In A's
stored map these entries fill the upper part of eighths 6 and 7, and in B's
the lower part of eighths 0 and 1. In every group of 8 reads A sends at most 2
entries to B and 6 to itself, and B sends at most 2 entries to A and 6 to
itself. Each destination therefore receives 8 entries in 8 cycles on average.
If A and B start together, B receives two entries a cycle in the two cycles in
which A reads eighths 6 and 7, and none in the two cycles in which B reads
eighths 0 and 1, so its backlog never exceeds 2 entries. Two entries per
source queue and the ingress buffers absorb this, and the phase keeps one
entry a cycle.

Read in key order instead, B would send its 500 crossing entries in its first
500 cycles, while A sends its own entries to A. Destination A would then be
offered two entries a cycle for 500 cycles, and the symmetric case recurs at
the end of the phase at destination B. Each source would stall for about half
of those cycles, which stretches distribute by several hundred cycles, more
than the 150-cycle margin of section 5.6.

7 Memories
==========

Each slice holds its two run buffers in sixteen single-port ``fakeram_256x64``
macros of the ASAP7 kit (16.72 x 42.0 um, pins on the left edge on M4).
Macros 0 to 7 form run buffer 0 and macros 8 to 15 run buffer 1, and address
bits 10:8 select the macro. Each buffer makes one access a cycle, so two macros
a slice are accessed in every functional phase. Read data is available one
cycle after the access.

The kit gives the macro typical Liberty only (clock to output 218 ps, setup
and hold 50 ps). Every figure that rests on it is an estimate, and the macro's
timing is derated by 10% in the constraints. The kit's behavioural model ORs
a write into the old word, so the project simulates its own model of the
macro, in which a write replaces the word, the read data during a write is
the old word, and the read data is unknown while the macro is not enabled. The
design never uses the read data except in the cycle after a read.

Hold into the macros is met by clocking them slightly early against their
input registers, not by adding delay buffers on each of their 1,184 inputs.

8 Clocks and modes
==================

The clocks are listed in the following table. The names are the constraint
names.

========  ==================  ================================================
Clock     Period              Use
========  ==================  ================================================
clk_core  714 ps              all functional logic and memory BIST
clk_bus   1,428 ps            AXI4-Lite slave
test_clk  10 ns or longer;    TAP in every mode, every scan flop in shift mode
          it may be stopped
          at 0
========  ==================  ================================================

clk_bus is divided by 2 from clk_core outside the block, with its rising edges
aligned with every second rising edge of clk_core, and paths between the two
are timed as synchronous. test_clk is asynchronous to both. The core logic and
every slice's clock port take clk_core in functional use and test_clk in
shift mode, selected by test_mode through a clock multiplexer. A second
multiplexer does the same for the AXI4-Lite slave, so every scan flop shifts
on test_clk.

The modes are listed in the following table. Case analysis holds the listed
values in each mode.

======  =============================================  =========================
Mode    Case analysis                                  Clocks timed
======  =============================================  =========================
func    test_mode = 0, test_se = 0                     clk_core, clk_bus, test_clk
shift   test_mode = 1, test_se = 1                     test_clk
mbist   test_mode = 0, test_se = 0, BIST select = 1    clk_core, clk_bus, test_clk
======  =============================================  =========================

BIST select is the output of the BIST controller's select register, which
hands the run buffers to the BIST engines.

8.1 Clock trees
---------------

Each level has one balanced tree for clk_core, with a skew limit of 30 ps,
built after placement. Timing repair follows the tree, with the constraints
read again, because the port budgets count from the mean clock arrival at
the registers.

In the slice, the sixteen macro clock pins are kept off the tree while it is
built. Each then gets a buffer of its own, driven from the tree two buffer
levels above the leaf buffer nearest to the macro, and placed beside the
driver of that net. The macros are therefore clocked about one buffer level
ahead of their input registers, which meets hold into the macro pins without
delay buffers on their 1,184 inputs, and the tree's own nets keep the load
that they were balanced for.

At the top, the slices' clock ports are sinks of the core tree, and their
timing views carry the slices' own insertion delay, against which the tree
balances the top's registers. clk_bus drives about 90 registers and its
tree is far shorter than the core tree. Because paths between the two
clocks are timed as synchronous, the bus tree's root is delayed by a chain
of buffers until the mean arrival at its registers meets that of the core
tree.

9 Resets
========

9.1 Reset scheme
----------------

rst_core_n and rst_bus_n are each asserted asynchronously and released through
a two-stage synchronizer in their own clock domain, followed by two further
plain flops. Functional registers use this pipelined form synchronously,
because no ASAP7 scan flop has an asynchronous reset. Each slice adds its own
two-flop pipeline behind its rst_n port, and the register stage beside each
slice takes the top's pipelined core reset.

The ports that accept transfers are gated with both the synchronizer's
asynchronously asserted output and the pipelined form, so they stop accepting
in the cycle in which the reset is asserted and stay stopped until the
registers behind them have left reset. The gates of the ports are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Ports
     - Gated by
     - Also resets
   * - cur_ready of lane k
     - the synchronizer of lane k's current direction, beside its port
     - the port registers, FIFO and stages of that lane direction
   * - map_valid of lane k
     - the synchronizer of lane k's map direction, beside its port
     - the port registers and stages of that lane direction
   * - s_axi_awready, s_axi_wready, s_axi_arready
     - the core reset synchronized to clk_bus (u_reset_core_bus), the
       core's pipelined reset sampled on clk_bus, and the bus reset
     -
   * - s_axi_bvalid, s_axi_rvalid
     - the bus reset only
     -

Each lane direction has its own synchronizer and pipeline from rst_core_n,
so its gate is not driven from the hub. The gate and every register of a lane
direction take the same synchronizer and leave reset in the same cycle,
because two synchronizers can release a cycle apart and a stage out of step
with its gate would drop or repeat a beat. The AXI readies see the core reset
through a synchronizer on clk_bus, so their gate releases on a bus edge. A
response already offered on BVALID or RVALID is held until it is accepted,
even through a core reset. The outcome at each port is given in the interface
specification, section 6.

rst_core_n resets the slices, the crossbar, the lane pipelines, frame
control, the register file and the BIST controller. rst_bus_n resets only the
AXI4-Lite slave, and the configuration is kept. test_trst_n resets the TAP
asynchronously. It also ends any BIST session, through a synchronizer into the
core domain, and returns the macros to functional use.

9.2 Minimum lengths
-------------------

Each reset must be held for at least the length given in the following table.
The design must be correct with exactly these lengths, asserted alone or
together, in any order and at any cycle.

===========  ======================  =========================================
Reset        Minimum length          Made up of
===========  ======================  =========================================
rst_core_n   16 clk_core cycles      2 + 2 + 2 + 8 + 2
rst_bus_n    8 clk_bus cycles        2 + 2 + 4
test_trst_n  20 ns                   asynchronous TAP reset, 28 core cycles
===========  ======================  =========================================

Each length is the sum of everything that the reset must outlast, taken one
after another without counting on any overlap. For rst_core_n, the
synchronizer (2 cycles) and the top's reset pipeline (2 cycles) bring the
reset to the top's registers, and a slice's own pipeline (2 cycles) brings it
to the slice's registers. A further 8 cycles, more than the round trip of any
link (5 on a crossbar link, 2 through the register stage beside a slice) with
one cycle of skew between two synchronizers, let every entry and credit that
was on a link when the reset reached one end land while both ends are still
in reset. The synchronizer of each lane direction has the same two stages and
two flops as the top's, so the lane stages are in reset within a cycle of the
top's registers and the same sum covers them. The last 2 cycles give the bus
domain one clk_bus edge inside the reset, so an accepted register access sees
the core reset through its synchronizer on clk_bus and ends with SLVERR.

For rst_bus_n, the synchronizer and pipeline take 4 clk_bus cycles to reach
the slave's registers. A register access takes 5 core cycles, less than 3
clk_bus cycles, so an access that is on its way to the core register file is
answered and its handshake closed within 4 more.

test_trst_n resets the TAP asynchronously, so any length clears it. 20 ns last
28 clk_core cycles. The core domain needs about 11 to end a BIST session and
clear the stored counts. The BIST controller's clear pulse leaves about 9
cycles after test_trst_n falls, once the reset has passed its synchronizer and
the session has been aborted and given 4 cycles to settle. The register stage
beside each slice and the slice's own register add one cycle each.

A core reset aborts a frame at both ends of every lane. The lane source must
restart each lane at the first beat of a frame, and the map sink must discard
its partial frame. The block itself resets all of its lane state.

10 Floorplan
============

10.1 Slice tile
---------------

The slice tile is 171.018 x 149.850 um, with a core margin of 0.54 um on every
side. Run buffer 0 lines the north edge and run buffer 1 the south edge, eight
macros each, in four pairs whose pin edges face each other across an 8.64 um
channel. The transform, sort and merge logic fills the band between the two
rows. The tile is derived in the following table.

=====================  ===================================  ===============
Item                   Derivation                           Size
=====================  ===================================  ===============
Macro row width        4 x (2 x 16.72 + 8.64) + 3 x 0.54,   169.938 um
                       on 3,147 placement sites
Tile width             169.938 + 2 x 0.54                   171.018 um
Core height            2 x 42.0 macros + 2 x 2.16 keep-out  148.770 um
                       + 60.4 logic band, on 551 rows
Tile height            148.770 + 2 x 0.54                   149.850 um
=====================  ===================================  ===============

The logic band is sized from the routed slice at the target of 63%
utilization, counted as macros, cells and taps over the core. The first
routed slice, on 551 rows, held 589 clock buffers and 2,761 hold buffers,
because the macros are clocked early (section 8.1). Its macros (11,236 um^2),
cells and taps took 15,609 um^2, 61.7% of a core of 25,282 um^2. A band 12
rows (3.24 um) lower, a core of 24,731 um^2 and a tile of 25,073 um^2, routed
at 63.2% as a slice, but the top built on it (run r24) left 6,320 routing
violations at the channel crossing beside the hub's south-east corner. The
tile is kept at 149.850 um until that crossing routes on the lower
outline.

Every slice pin sits on the east edge of the tile in orientation N, the edge
that faces the hub, on M4 and M6. The crossbar pins are at the north end of
the logic band and the lane pins at its south end, so the north-east corner
of the tile is its crossbar corner. Slices route on M1 to M6 and have their
supply pins on M6.

10.2 Outline and tiles
----------------------

The die is the L outline itself, a polygon of six corners on a grid of 4
columns by 3 rows of tiles. Every tile is surrounded by channels of about
12 um, between tiles, along the die edges and along the edges of the notch.
The tiles step on the placement site grid in x and on the track grid in y, so
the channels measure 11.814 to 12.000 um. The notch takes the east three tiles
of the north row, where the SoC's safety-monitor island sits. Tiles are named
(column, row), with (0,0) at the south-west corner. The main dimensions are
derived in the following table.

=====================  ==============================  ================
Item                   Derivation                      Size
=====================  ==============================  ================
Bounding box width     4 x 171.018 + 59.952 in 5       744.024 um
                       channels
Bounding box height    3 x 149.850 + 47.532 in 4       497.082 um
                       channels
Notch                  from (195.006, 335.418) to the  549.018 x
                       north-east corner               161.664 um
Notch share            88,756 / 369,841 um^2           24.0%
=====================  ==============================  ================

The hub takes tile (1,1), next to the notch, and the slices take the other
eight tiles. No slice is then more than three tiles from the hub. The slices
are placed in the orientations listed in the following table. No slice is
mirrored about the x axis: the slice's M4 pins sit on a 48 nm track grid from
12 nm and its M6 pins on a 64 nm grid from 16 nm. Once the slice is mirrored,
the M4 pins need the row offset plus the tile height to be an odd multiple of
24 nm and the M6 pins an odd multiple of 32 nm, which no tile height meets. The first routed top, with slices 0, 1, 6 and 7 so mirrored, left a
short at almost every M6 pin of those four. Each slice therefore takes N or
FN, whichever turns its crossbar corner nearer the hub. This corrects the
plan for slice 0, whose crossbar corner faces north-east, away from the hub.
The rows of tiles step on 0.192 um.

=====  ======  ===========  ===============
Slice  Tile    Orientation  Crossbar corner
=====  ======  ===========  ===============
0      (0,2)   N            north-east
1      (0,1)   N            north-east
2      (0,0)   N            north-east
3      (1,0)   N            north-east
4      (2,0)   FN           north-west
5      (3,0)   FN           north-west
6      (3,1)   FN           north-west
7      (2,1)   FN           north-west
=====  ======  ===========  ===============

10.3 Pins and channels
----------------------

A pin must sit on a layer whose tracks cross its edge. M4 and M6 run
horizontally and reach only the west and east edges, so the pins on the south
and north edges use M5 and M7. The current-frame lanes enter on the west edge
on M4 and M6. The map lanes leave on the south edge, and the AXI4-Lite and
test pins sit on the north edge of tile (0,2), west of the notch. These and
the clock and bus reset pins take M5 and M7. rst_core_n enters at the west
end of the south edge, where the lanes of both edges begin, because each
lane direction's reset synchronizer must see it within one core period. This corrects the plan, which had put
the map lanes on M4 and M6 as well. The lane pipeline registers sit in the hub
or in the channels.

Each lane takes one eighth of its edge, in the order of the slices along
that edge, so that its pin stage lies in one place. From north to south the
west edge carries current-frame lanes 0, 1, 7, 6, 2, 3, 4 and 5, and from
west to east the south edge carries map lanes 0, 1, 2, 3, 7, 4, 6 and 5. The
pins are fixed before placement.

Every channel holds rows of cells, so that the lane stages, the register
stages beside the slices and the repeaters of long wires can sit along their
wires. A row piece between two tiles is shorter than the tap pitch, and each
such piece gets a tap at its west end. At each of the 17 crossings of a
horizontal and a vertical channel, where the wiring of up to four tiles
turns, a soft blockage keeps global placement off the crossing and one
channel width around it, while taps, tree buffers and repair buffers may
still stand there.

Over a slice the top has only M7, which is vertical, so the top routes
horizontally only in channels, on M2, M4 and M6. A 12 um channel has 250 M4
tracks (48 nm pitch) and 187 M6 tracks (64 nm pitch), of which about 330 are
usable after the power straps. A slice needs about 132 link wires and 134
lane wires. The channel along the notch's south edge takes the wiring to
slice 6 in tile (3,1), so that no single channel carries all of the wiring to
column 3.

10.4 Layers
-----------

The top routes on M1 to M7, and M8 and M9 carry power only. The hub's spare
area takes decap cells.

11 Timing
=========

11.1 Targets
------------

Timing is closed at the slow corner (SS, 0.63 V, 100 C) and the fast corner
(FF), with 5% on-chip variation, propagated clocks, and uncertainty of 21 ps
for setup and 8 ps for hold. Placed timing at the slow corner must reach
within 5% of the period before routing starts. SLVT cells may be at most 28%
of the cells. The top's port budgets are listed in the following table. The
lanes' source and sink are a partition away, so the same budget applies to the
ready in the other direction.

==============================  =========  ===========  ============
Ports                           Clock      Input delay  Output delay
==============================  =========  ===========  ============
cur_*                           clk_core   320 ps       320 ps
map_*                           clk_core   285 ps       285 ps
s_axi_*, irq                    clk_bus    715 ps       715 ps
test_*                          test_clk   5 ns         5 ns
every port, shift mode          test_clk   5 ns         5 ns
==============================  =========  ===========  ============

test_tdo is launched on the rising edge of test_clk like the scan outputs and
has the same budget (section 13.2). The crossbar must take at most 8 cycles
from slice to slice without contention, port registers included.

11.2 Slice port budgets
-----------------------

The slice's port budgets are derived from the top floorplan. In functional
and BIST modes every slice port is driven from, or captured by, a register in
the hub, in a channel or in the register stage beside the slice, and is taken
against the slice's clk port. The share of the 714 ps period outside the
slice covers that register's clock to output (about 80 ps at the slow corner),
one hop of channel wire with its repeaters (about 180 ps), the slice's port
buffer (about 20 ps), the 21 ps setup uncertainty and the 5% derate, and is
set at 350 ps on each side. An output has the same share, with the register's
setup in place of its clock to output. In shift mode the scan ports run
straight to the top's test ports, which keep 5 ns of the 10 ns period, so the
slice leaves 6 ns outside to cover the top's wiring as well. The values are
listed in the following table, and they are kept only here.

==============  =================  ==========  ==========  ==========
Mode            Ports              Input       Output      Period
==============  =================  ==========  ==========  ==========
func, mbist     every slice port   0.350 ns    0.350 ns    0.714 ns
shift           every slice port   6 ns        6 ns        10 ns
==============  =================  ==========  ==========  ==========

The slice thus has 364 ps inside its own boundary for a path from a port to
its first register or from its last register to a port, so its inputs are
registered after shallow logic.

11.3 Lane pipelines
-------------------

Each lane direction runs from a set of port registers at the top's pins,
through a number of register stages set by the length of its route, to the
slice's lane pins. The port registers have no clock gate, so that the layout
can give them a clock branch of their own. No lane input drives a clock-gate
enable, and each lane input reaches its first register through at most one
gate: the enable multiplexer in front of a data flop, or a 2:1 multiplexer
whose select it is. cur_ready, map_valid, map_last and map_data come straight
from registers, apart from the reset gate of section 9.1. The port registers
of lane k are capture_valid, capture_data and ready_q of
``u_lane_pipe.g_lane[k].u_cur_port`` and main_valid, main_data and skid_valid
of ``u_lane_pipe.g_lane[k].u_map_port``, 134 flops a lane, together with
sync_q[1] and pipe_q[1] of the lane's two reset synchronizers, which drive
the reset gates. The last current stage before each slice is built with
LATE_READY: its banks are gated by what could load (skid_valid or accept,
and accept), and the slice's cur_ready only selects between new and held
data in front of the flops, because a clock-gate enable is timed against the
gate's early clock and the slice's ready arrives late in the cycle. The
banks change on the same cycles as in the plain stage. The registers of one
lane direction are listed in the following table.

=========  ===================  ==========================================  =====
Direction  Instance             Registers                                   Flops
=========  ===================  ==========================================  =====
current    u_cur_port           capture register (valid, last, entry) and   67
                                the registered ready
current    u_cur_fifo           four entries, read and write pointers,      267
                                count
current    g_cur_stage[i]       skid stage (tau_skid), per stage            132
map        g_map_stage[i]       skid stage (tau_skid), per stage            132
map        u_map_port           output register and skid register           132
=========  ===================  ==========================================  =====

On the current lane the capture register takes cur_valid and the beat in
every cycle in which the registered ready is high, and hands the beat to the
FIFO in the next cycle. The ready for the next cycle is computed from the
FIFO's count, the capture register's valid flag and the ready itself, and is
high while count + valid + ready is less than 4. The count does not include a
read in the same cycle, because that read depends on a ready that can come
from a register a long wire away. In steady state one entry waits in the FIFO
and the capture register and the ready each claim one more, so four entries
sustain one beat a cycle, and no beat is ever offered to a full FIFO. The
FIFO's output is its read multiplexer, so it always goes through at least
one skid stage before the slice.

On the map lane the output register drives the pins. map_ready is the select
of the last multiplexer in front of each output flop and of the skid flag,
and chooses between two next values that are formed from registers: the one
for a beat taken and the one for a beat held. The skid register takes the
beat that arrives while the output stalls, and the ready towards the slice is
the inverted skid flag, so it is registered as well.

A register hop inside the top carries about 400 um of repeated wire in a
cycle. In run r23 a top wire took 408 ps over 373 um at the slow corner, and
the cycle leaves about 550 ps for wire once clock to output, setup,
uncertainty and derate are taken off. The rest is kept for the multiplexer in
front of the flops and for registers spread along a channel. The hop between
a slice's lane pins and the nearest top register is one channel hop of about
180 ps (section 11.2), which is about 165 um. A current lane therefore needs a
stage once its route is longer than 565 um (one register hop from the capture
register to the FIFO and one channel hop into the slice). A map lane needs no
stage within 165 um, and one more for every 400 um beyond that.

Every current lane has at least one stage. In the first layout of the
rebuilt lanes, lanes with no stage drove the slice's lane pins from the
FIFO's read multiplexer, and lane 3's read pointer into slice 3's cur_last
missed setup by 43.8 ps at the slow corner after global routing, with 128
such ends. A stage behind the FIFO takes the multiplexer off that route.

The route lengths are measured in the floorplan of run r23, from the centre of
a lane's pins at the top's edge to the centre of the slice's lane pins, along
the channels, because the top routes horizontally only in channels. The
stages of each lane are listed in the following table, with the worst setup
slack of that lane direction in the sign-off of run r23 at the slow corner,
when every lane had a port stage and a slice stage of two entries each.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 54 12

   * - Lane
     - Direction
     - Route
     - Worst path in run r23
     - Stages
   * - 0
     - current
     - 308 um
     - -10.0 ps, cur_valid into the port stage's clock gate
     - 1
   * - 1
     - current
     - 310 um
     - -16.8 ps, cur_data into the port stage
     - 1
   * - 2
     - current
     - 287 um
     - -6.6 ps, cur_data into the port stage
     - 1
   * - 3
     - current
     - 475 um
     - -5.7 ps, cur_data into the port stage
     - 1
   * - 4
     - current
     - 505 um
     - -10.7 ps, cur_data into the port stage
     - 1
   * - 5
     - current
     - 638 um
     - -11.1 ps, cur_data into the port stage
     - 1
   * - 6
     - current
     - 672 um
     - -38.7 ps, cur_valid into the port stage's clock gate, and -31.1 ps from the slice stage into slice 6
     - 1
   * - 7
     - current
     - 462 um
     - -12.3 ps, cur_valid into the port stage's clock gate
     - 1
   * - 0
     - map
     - 491 um
     - -21.1 ps inside the port stage, and -5.7 ps from the slice stage into the port stage
     - 1
   * - 1
     - map
     - 241 um
     - +6.7 ps, map_ready into the port stage
     - 1
   * - 2
     - map
     - 83 um
     - +10.5 ps, map_ready into the port stage
     - 0
   * - 3
     - map
     - 81 um
     - +29.8 ps, map_ready into the port stage
     - 0
   * - 4
     - map
     - 165 um
     - +45.0 ps, map_ready into the port stage
     - 1
   * - 5
     - map
     - 167 um
     - +54.2 ps, map_ready into the port stage
     - 1
   * - 6
     - map
     - 241 um
     - +63.9 ps, map_ready into the port stage
     - 1
   * - 7
     - map
     - 241 um
     - +17.2 ps, map_ready into the port stage
     - 1

The stage counts are the parameters CUR_STAGES and MAP_STAGES of
tau_lane_pipe. A current lane accepts at most four beats ahead of its slice,
and two more for each stage. A map lane without a stage hands a beat from the
slice to the pins in one cycle less than in run r23, and a current lane
with a stage takes one cycle more. The frame length of the workload run is
unchanged at 7,377 cycles in the testbench on this RTL.

12 Power
========

12.1 Bumps and grid
-------------------

Bumps sit on a 50 um grid over the outline, except the notch, whose bumps
belong to the neighbouring block. VDD and VSS bumps alternate by column, with
the VDD columns at x = 25 + 100k um and the VSS columns at x = 75 + 100k um.
Each column lies over a vertical M9 strap of its net, so the strap has a bump
every 50 um. M8 and M9 carry no signals, and their wires are at most 2 um
wide, so both layers are filled with groups of supply wires. The straps as
built are listed in the following table.

======  ==========  ==============================================================
Layer   Direction   Straps
======  ==========  ==============================================================
M9      vertical    up to fifteen 2.0 um wires at a 3.0 um pitch centred on every
                    bump column, 44 um of the column's 50 um
M8      horizontal  2.0 um wires at a 3.0 um pitch over the whole die, VDD and
                    VSS alternating, so each net has a wire every 6 um, joined to
                    the M9 straps of their net at every crossing
M7      vertical    0.544 um straps, a VDD and VSS pair every 10.8 um over the
                    channels and the hub, and every 5.4 um over each slice, where
                    one pair stands astride the slice's centre line
M6      horizontal  0.288 um straps, a pair every 5.4 um, for the top's own cells
M5      vertical    0.120 um straps, a pair every 5.4 um, and every 2.7 um over the
                    hub's columns
======  ==========  ==============================================================

All eight slices share one layout, so the slice's own M5 and M6 grid is sized
for its worst position, tile (0,2) under BIST. Every slice gets the same M7
straps from the top: the drop split by layer (runs/ir_split.rst) shows that
the tiles with the fewest bumps around them lose their drop in M8 and M9,
between the M9 groups of a net, and not in M7, so the extra metal for them
is the wider M9 groups, which serve every tile. The hub's cells, with the
crossbar's clock buffers, draw about three times a slice's current density,
and their drop is in M8, in the M1 and M2 rails and in the vias up to M5, so
the hub's M5 straps are doubled.

The M7 straps over a slice take 32 pairs of its 2,672 M7 tracks' width,
about 740 tracks. The top routes no signal over a slice (run r23 has all of
its 136 mm of M7 wiring in the channels), so these tracks are not used. The
second set of M5 straps over the hub's columns takes about 250 of the hub
column's 3,560 M5 tracks, in the hub and in the channels above and below it.

12.2 Peak workloads
-------------------

The grid is sized for the larger of two workloads. Macro power is counted as
3.0 mW for an accessed macro and 0.1 mW for an idle one. The logic power of
each workload comes from the testbench's activity. The macro power of each
workload is derived in the following table.

============  ===================================  ================
Workload      Macros                               Macro power
============  ===================================  ================
Distribute    every slice transforming, crossbar   8 x (2 x 3.0 +
              at full rate, 2 accessed and 14      14 x 0.1) =
              idle a slice                         59.2 mW
Memory BIST   one run buffer of every slice at     64 x 3.0 +
              once, 64 accessed and 64 idle        64 x 0.1 =
                                                   198.4 mW
============  ===================================  ================

12.3 IR drop budget
-------------------

The static IR drop must stay within 3% of the supply per rail at 1.25 times
each peak. The budget is shared between the levels, because their drops add:
2.5% for the top's grid, from the bumps to the slice's supply pins, and 0.5%
inside a slice. A slice fed at every M7 crossing drops about 0.2%, so the
top's grid is where the limit binds. The project's own check draws each
slice's current at the crossings of its M6 pins by the top's M7 straps, each
slice cell and macro at the crossing nearest to it on its nearest pin, and
adds the slice's own drop, fed at the same crossings, to the top's drop at
the slice's pins.

13 Test
=======

13.1 Scan
---------

Every functional register becomes a scan flop in the flow. Each slice has 2
scan chains of 2,942 flops. The top has 8 chains of its own (TOP_CHAINS),
chosen so that no top chain is longer than a slice chain. The top holds
23,191 scan flops after placement, which makes chains of at most 2,899 flops
in eight. test_si and test_so are 2 x SLICES + 8 bits wide, 24 for eight
slices. Bits 2s and 2s+1 are the chains of
slice s, and bits from 2 x SLICES upward are the top's. Chains are stitched by
location after global placement. The TAP and the reset synchronizers are not
on chains.

The ASAP7 scan flop has only an inverting output, so the data inverts at
every flop of a chain, and the value at a chain's output depends on the
number of flops it has passed.

Clock gates are the kit's ICG cell behind a wrapper, with its test enable tied
to test_se, so every gated register shifts in shift mode.

13.2 Test access port
---------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions are IDCODE (the default after reset), BYPASS, MBIST_CMD and
MBIST_STATUS. The codes and data registers are given in the interface
specification, section 7.

The block's TAP is an embedded TAP, reached through the SoC's chip-level TAP.
test_tdo is launched on the rising edge of test_clk, so it meets the 5 ns
output budget of the test ports like the scan outputs. The chip-level TAP
retimes TDO to the falling edge at the chip's pin, as IEEE 1149.1 requires at
the chip boundary. The TDO register takes the bit that the next state shifts
out, one rising edge ahead, so the retimed TDO carries every bit in the same
test clock period as a falling-edge TDO would, and the chip sees no extra
bit. The instruction register and the MBIST_CMD request are still updated on
the falling edge, as the standard requires.

13.3 Memory BIST
----------------

An MBIST_CMD request is synchronized into the core domain and accepted only
while frame control is idle and no BIST session runs. Otherwise it is refused
and flagged. The controller then runs two sessions. Session 0 tests run
buffer 0 of every slice at once, and session 1 run buffer 1. Each slice's BIST
engine runs March C- on all eight macros of the buffer in parallel:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), where 0 and 1
are the all-0 and all-1 words. A session takes 10 x 256 = 2,560 accesses a
macro, so both sessions take a little over 5,120 clk_core cycles.

At the end of every session, finished or aborted by test_trst_n or rst_core_n,
every slice's stored count is cleared, so no frame reads the test patterns as
a map. The results are done, pass and a fail bit for every macro. They are held
stable once done is set, and a core reset clears done, after which a new
MBIST_CMD is needed.

The BIST power peak of section 12.2 comes from this schedule. Testing both
buffers of every slice at once would double the accessed macros.
