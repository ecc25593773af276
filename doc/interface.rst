==============================
Windflower-TAU interface
==============================

1 Design
========

This document specifies what is seen at the ports and registers of
``tau_top`` and at the ports of the hardened ``tau_slice`` partition. The
function behind them (entry format, transform, destination rule, frame phases
and status counts) is given in the specification, sections 2 to 5.

The top has one parameter, ``SLICES`` (5 to 8, default 8). Lane k of the lane
buses is bits [64k+63 : 64k] of the data bus and bit k of the control
vectors, for k = 0 to SLICES-1, and lane k carries key range k.

2 Top ports
===========

The ports of ``tau_top`` are listed in the following table. Widths are given
for a general ``SLICES`` and the clock is the one the port is timed against.
TOP_CHAINS is 8, so the scan ports are 24 bits wide for eight slices.

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 10 48

   * - Name
     - Width
     - Dir
     - Clock
     - Description
   * - clk_core
     - 1
     - in
     - 
     - core clock, 714 ps
   * - rst_core_n
     - 1
     - in
     - async
     - core reset, active low
   * - cur_valid
     - SLICES
     - in
     - clk_core
     - current lane beat valid
   * - cur_ready
     - SLICES
     - out
     - clk_core
     - current lane beat accepted
   * - cur_last
     - SLICES
     - in
     - clk_core
     - end beat of the lane frame, carries no entry
   * - cur_data
     - 64 x SLICES
     - in
     - clk_core
     - current entries
   * - map_valid
     - SLICES
     - out
     - clk_core
     - map lane beat valid
   * - map_ready
     - SLICES
     - in
     - clk_core
     - map lane beat accepted by the sink
   * - map_last
     - SLICES
     - out
     - clk_core
     - end beat of the lane frame, carries no entry
   * - map_data
     - 64 x SLICES
     - out
     - clk_core
     - aligned map entries, 0 on the end beat
   * - clk_bus
     - 1
     - in
     - 
     - bus clock, clk_core divided by 2, rising edges aligned
   * - rst_bus_n
     - 1
     - in
     - async
     - bus reset, active low
   * - s_axi_awvalid, s_axi_awready
     - 1, 1
     - in, out
     - clk_bus
     - write address handshake
   * - s_axi_awaddr
     - 12
     - in
     - clk_bus
     - write byte address
   * - s_axi_awprot
     - 3
     - in
     - clk_bus
     - ignored
   * - s_axi_wvalid, s_axi_wready
     - 1, 1
     - in, out
     - clk_bus
     - write data handshake
   * - s_axi_wdata
     - 32
     - in
     - clk_bus
     - write data
   * - s_axi_wstrb
     - 4
     - in
     - clk_bus
     - byte strobes
   * - s_axi_bvalid, s_axi_bready
     - 1, 1
     - out, in
     - clk_bus
     - write response handshake
   * - s_axi_bresp
     - 2
     - out
     - clk_bus
     - OKAY (00) or SLVERR (10)
   * - s_axi_arvalid, s_axi_arready
     - 1, 1
     - in, out
     - clk_bus
     - read address handshake
   * - s_axi_araddr
     - 12
     - in
     - clk_bus
     - read byte address
   * - s_axi_arprot
     - 3
     - in
     - clk_bus
     - ignored
   * - s_axi_rvalid, s_axi_rready
     - 1, 1
     - out, in
     - clk_bus
     - read data handshake
   * - s_axi_rdata
     - 32
     - out
     - clk_bus
     - read data
   * - s_axi_rresp
     - 2
     - out
     - clk_bus
     - OKAY (00) or SLVERR (10)
   * - irq
     - 1
     - out
     - clk_bus
     - level interrupt, section 3.3
   * - test_clk
     - 1
     - in
     - 
     - test clock, asynchronous, 10 ns or longer; it may be stopped at 0
   * - test_trst_n
     - 1
     - in
     - async
     - TAP reset, active low
   * - test_tms, test_tdi
     - 1, 1
     - in
     - test_clk
     - TAP mode select and data in
   * - test_tdo
     - 1
     - out
     - test_clk
     - TAP data out, launched on the rising edge (section 7)
   * - test_mode
     - 1
     - in
     - static
     - 1 selects test_clk for every scan flop
   * - test_se
     - 1
     - in
     - test_clk
     - scan enable, also the clock gates' test enable
   * - test_si
     - 2 x SLICES + TOP_CHAINS
     - in
     - test_clk
     - scan inputs: bits 2s and 2s+1 for slice s, then the top's
   * - test_so
     - 2 x SLICES + TOP_CHAINS
     - out
     - test_clk
     - scan outputs, same order, driven only in the netlist

3 Registers
===========

3.1 Register map
----------------

The registers are 32 bits wide, at byte addresses, in the core clock domain.
Reserved bits read 0 and ignore writes, and signed fields read back without
sign extension. Address bits 1:0 are ignored. The registers are listed in the
following table. The reset value of ID is given for SLICES = 8.

.. list-table::
   :header-rows: 1
   :widths: 16 16 9 16 43

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x7A01_0008
     - [31:0] 0x7A01_0000 + SLICES
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0000
     - [0] start, writing 1 starts a frame, reads 0; [8] irq_enable
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - [0] frame_busy; [1] mbist_busy; [2] mbist_done
   * - 0x00C
     - FLAGS
     - W1C
     - 0x0000_0000
     - [0] frame_done; [1] start_refused; [2] receive_overflow;
       [3] order_error; [4] merge_overflow; [5] mbist_refused
   * - 0x010
     - AGE_LIMIT
     - RW
     - 0x0000_000F
     - [4:0] age limit, L = min(AGE_LIMIT, 16)
   * - 0x014
     - FRAME_CYCLES
     - RO
     - 0x0000_0000
     - [31:0] clk_core cycles of the last finished frame
   * - 0x020 + 4k
     - BOUNDARY k
     - RW
     - (k+1) << 27 for every SLICES
     - [29:0] boundary b_k, k = 0 to 6
   * - 0x040 + 4(3i+j)
     - ROT_ij
     - RW
     - 0x4000 if i = j, else 0
     - [15:0] r_ij, signed Q2.14, i and j = 0 to 2
   * - 0x064 + 4i
     - TRANS_i
     - RW
     - 0x0000_0000
     - [19:0] t_i, signed Q12.8 voxels, i = 0 to 2
   * - 0x100 + 0x40s + 4c
     - STAT s c
     - RO
     - 0x0000_0000
     - [15:0] count c of slice s, c = 0 to 9, s below SLICES

Only the boundaries k below SLICES-1 exist. The others are still mapped, read
0 and ignore writes. Every address that the table does not list is unmapped.
This covers 0x018, 0x01C, 0x03C, 0x070 to 0x0FC, the words c = 10 to 15 of
every STAT block, the STAT blocks of slices SLICES and above, and everything
from 0x100 + 0x40 x SLICES up to 0xFFF.

The status counts behind STAT are listed in the specification, section 5.7.
They are read live, so a read during a frame returns a value from some cycle
between the address handshake and the response.

3.2 Writes
----------

WSTRB selects the bytes written, on every register. A byte whose strobe is
low is left unchanged, so a frame start and a FLAGS clear need WSTRB[0] high,
and irq_enable needs WSTRB[1]. A write to a read-only register, or to a
boundary that does not exist, is ignored and answered with OKAY.

Writes to the configuration registers (AGE_LIMIT, BOUNDARY, ROT, TRANS) can be
made at any time. Frame control copies them when it accepts a start, so a
write accepted before the start write applies to that frame, and one accepted
later applies to the next.

The boundaries are used from that copy for the whole frame. The crossbar's
range splitters and every slice's range check of its current lane take the
copied values, and the copy changes only at an accepted start, when no entry
is in the crossbar. A BOUNDARY write during a frame is therefore accepted and
answered with OKAY, and reads back at once, but no entry of the running frame
is sent or checked by the new value. It applies from the next accepted start.

3.3 Frame start, flags and interrupt
------------------------------------

A write of 1 to CONTROL.start requests a frame. The request is accepted when
no frame and no BIST session is running. STATUS.frame_busy is then 1 from the
accepted start until FLAGS.frame_done is set. A request made while a frame or
a BIST session runs is refused, which sets FLAGS.start_refused and changes
nothing else. A refused start still writes irq_enable.

The flags are set by the events in the following table and cleared by writing
1 to their bit, or by a core reset. A flag that is set by the hardware in the
cycle in which it is cleared stays set.

================  ==========================================================
Flag              Set when
================  ==========================================================
frame_done        every map end beat has entered the top's lane pipeline
                  (section 5.3)
start_refused     a start is refused
receive_overflow  a slice receives more than 2,048 entries in the frame
order_error       a current entry is dropped for order or range
merge_overflow    a slice's merge produces more than 2,048 entries
mbist_refused     an MBIST_CMD request is refused
================  ==========================================================

receive_overflow, order_error and merge_overflow are set no later than
frame_done of the frame in which they occur. FLAGS does not change when a new
frame starts, so software clears the flags it has read.

irq is a level, equal to CONTROL.irq_enable AND FLAGS.frame_done, registered
once on clk_bus. It rises and falls one clk_bus cycle after the two bits
change, and falls when either is cleared.

FRAME_CYCLES holds the length of the last finished frame, in clk_core cycles
from the accepted start to the setting of frame_done. It keeps that value
while the next frame runs. A frame with balanced ranges finishes within
7N + M + 400 cycles, as defined in the specification, section 5.6.

4 AXI4-Lite slave
=================

The slave follows AXI4-Lite with a 12-bit address and 32-bit data, on
clk_bus. It holds one transaction at a time. After it accepts an address, it
accepts a further address, read or write, only from the cycle after the
response handshake of that transaction. A write's address and data are
accepted in the same cycle, once both AWVALID and WVALID are high.

Every transaction to a mapped address is answered with OKAY. A transaction to
an unmapped address is answered with SLVERR, a read then returns 0 and a write
changes nothing. A transaction that meets a core reset also ends with SLVERR,
as section 6 describes.

A read arrives in the first cycle in which ARVALID is high, and a write in the
first cycle in which AWVALID and WVALID are both high. When a read and a write
are both waiting, the one that arrived first is accepted first, and a write
that arrived in the same cycle as a read goes first. A read that waited while
a write was served is older than any write that follows, so back-to-back reads
and writes alternate. Transactions take effect in the order in which their addresses are accepted,
which is the order of the AWREADY and ARREADY handshakes. A read whose address
is accepted after a write's returns the written value, and one accepted
before returns the old value. Writes are applied in the order in which they
are accepted.

The number of cycles between an address handshake and its response is not
specified.

5 Lanes
=======

5.1 Handshake
-------------

Each lane is a valid/ready stream on clk_core. A beat is transferred at a
rising edge at which valid and ready are both high. The source must keep
valid, last and data stable from the cycle in which valid rises until the beat
is transferred, and the block does the same on the map lanes. Ready may
change at any time, and valid may not wait for ready.

A lane frame is a sequence of entries followed by exactly one end beat, which
has last set and carries no entry. The data of a current end beat is ignored,
and the data of a map end beat is 0. A lane frame may hold no entry, in which
case it is the end beat alone.

5.2 Current lanes
-----------------

The current lane k carries the current frame's entries for key range k, in
strictly ascending key order. The block accepts the lane frame of a frame
during that frame's merge, and accepts at most a few beats ahead of it, so
cur_ready can stay low from the start of the frame until the merge. Beats that
are presented before a frame starts belong to the next frame started. Each
current lane frame is used by exactly one frame.

An entry is dropped, counted in order_drops and flagged with order_error when
its key is not greater than the last accepted current key of the same lane
frame, or when dest(key) differs from k. The first entry of a lane frame is
compared with nothing. Dropped entries do not change the last accepted key,
and the lane frame still ends at its end beat. Accepted entries are counted in
current_count. The age field of a current entry is ignored and replaced by 0.

5.3 Map lanes
-------------

The map lane k carries the new map of key range k, in strictly ascending key
order, followed by the end beat. At most 2,048 entries are sent in a frame,
and with a merge overflow the highest keys are the ones left out.
frame_done is set once every map end beat has entered the top's lane
pipeline, so up to four beats of a lane, its end beat included, can still
wait for the sink.

6 Resets at the ports
=====================

The outcome of each reset at the ports is given in the following table. "In
reset" starts at the assertion of the reset pin and ends after its
synchronizer and reset pipeline have released. Each direction of each lane has
its own synchronizer, so two lanes, or the two directions of one lane, may
leave reset up to one cycle apart. The AXI readies follow the core reset
through a synchronizer on clk_bus, so they rise on a clk_bus edge. A port that
accepts transfers does so again from the first cycle after that, and an access
in that cycle is served normally. Minimum reset lengths are given in the
specification, section 9.2.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - rst_core_n alone
     - rst_bus_n alone
     - test_trst_n alone
   * - cur_ready, map_valid
     - low while the core is in reset, from the cycle of assertion
     - no effect
     - no effect
   * - map_last, map_data
     - not valid (map_valid is low)
     - no effect
     - no effect
   * - s_axi_awready, s_axi_wready, s_axi_arready
     - low while the core is in reset, as seen on clk_bus
     - low while the bus is in reset
     - no effect
   * - s_axi_bvalid, s_axi_rvalid
     - a response already offered stays until accepted; an accepted
       transaction completes with SLVERR and read data 0
     - low while the bus is in reset; a response not yet accepted is lost
     - no effect
   * - irq
     - low (FLAGS and CONTROL cleared)
     - falls 2 to 3 clk_bus cycles after the assertion and stays low until
       the bus has left reset, then irq_enable AND frame_done again
     - no effect
   * - test_tdo
     - no effect
     - no effect
     - TAP in Test-Logic-Reset, IDCODE selected
   * - registers
     - every register to its reset value; stored maps emptied; counts
       cleared
     - kept
     - kept
   * - memory BIST
     - a running session aborted, done cleared
     - no effect
     - a running session aborted

A core reset aborts a running frame at every lane. The lane source must
restart each lane at the first beat of a frame, and the map sink must discard
the partial frame it was receiving. A write accepted just before a bus reset
may or may not have been applied, because its response is lost.

When the two functional resets are asserted together, each port follows the
stricter of the two columns.

7 Test access port
==================

The TAP follows IEEE 1149.1, with a 4-bit instruction register and no boundary
scan register. The instructions are listed in the following table. Codes not
listed select BYPASS.

============  ======  ========  ==============================================
Instruction   Code    DR bits   Data register
============  ======  ========  ==============================================
IDCODE        0001    32        0x17A0_1001, selected after reset
BYPASS        1111    1         captures 0
MBIST_CMD     1000    1         captures 0; Update-DR with 1 requests a run
MBIST_STATUS  1001    131       BIST results, captured at Capture-DR
============  ======  ========  ==============================================

The IDCODE value holds version 1 in bits 31:28, part number 0x7A01 in bits
27:12, manufacturer field 0x000 in bits 11:1, and 1 in bit 0. Every data
register shifts out bit 0 first.

The TAP is embedded in the SoC and reached through its chip-level TAP.
test_tdo is launched on the rising edge of test_clk and meets the 5 ns output
budget of the test ports. The chip-level TAP retimes it to the falling edge at
the chip's pin, as IEEE 1149.1 requires at the chip boundary. From the rising
edge that enters Shift-IR or Shift-DR, test_tdo carries the bit that the next
rising edge shifts out, so the retimed TDO changes in the same test clock
period as that of a TAP with a falling-edge TDO. In every other state
test_tdo is 0.

The MBIST_STATUS layout is given in the following table. Bits of slices that
do not exist read 0.

==================  ============================================================
Bits                Meaning
==================  ============================================================
0                   done, both sessions finished
1                   pass, done and no macro failed
2                   refused, the last request was refused
3 + 16s + m         fail of macro m (0 to 15) of slice s (0 to 7)
==================  ============================================================

8 Memory BIST
=============

An MBIST_CMD request is made by Update-DR with bit 0 set, and reaches frame
control through a synchronizer into the core domain. It is accepted when no
frame and no BIST session is running. Acceptance clears done, pass and
refused and starts session 0, and the fail bits of each run buffer are
cleared when its session starts. A refused request sets FLAGS.mbist_refused
and MBIST_STATUS.refused and changes nothing else. While a session runs,
STATUS.mbist_busy is 1, and a frame start is refused.

The two sessions, their length and the end-of-session clearing of the stored
counts are described in the specification, section 13.3. When both sessions
have finished, done is set, pass is set if no fail bit is set, and done, pass
and the fail bits are held until the next accepted request or a core reset.
STATUS.mbist_done mirrors done. A session aborted by test_trst_n or rst_core_n
leaves done at 0. test_trst_n does not clear the results of a run that has
already finished.

9 Requests that meet
====================

The outcome of every case in which two requests meet on one register, memory
or other resource is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write waiting together
     - Section 4: the older first, the write first on a tie; effects in the
       order of address acceptance
   * - AXI write and read of one register arriving in the same cycle
     - The write is accepted first, and the read returns the written value
   * - Register access while frame control copies the configuration at a
       start
     - The access waits until the copy ends, and a configuration write then
       applies to the next frame
   * - Two AXI writes to one register
     - Applied in the order of acceptance
   * - Configuration write and frame start
     - A write accepted before the start applies to the frame, one accepted
       after it to the next frame
   * - BOUNDARY write while entries cross the crossbar
     - Accepted; the running frame keeps the boundaries copied at its start
       (section 3.2)
   * - Frame start while a frame or BIST session runs
     - Refused, FLAGS.start_refused set
   * - Frame start in the cycle in which a frame ends
     - Either accepted or refused; the order is free
   * - Frame start and MBIST_CMD in the same core cycle
     - The frame starts; MBIST_CMD is refused, FLAGS.mbist_refused and
       MBIST_STATUS.refused set
   * - MBIST_CMD while a frame or BIST session runs
     - Refused, flagged as above
   * - A second MBIST_CMD while the session of the first runs
     - Refused, flagged as above; the running session is not disturbed
   * - MBIST_CMD that reaches the core domain while rst_core_n is in reset,
       or is still present when the core leaves reset
     - Dropped: neither accepted nor refused, no flag set. A new Update-DR is
       needed
   * - FLAGS clear and a hardware set of the same bit in one cycle
     - The flag stays set
   * - CONTROL write with start and irq_enable
     - irq_enable is written, and the start is accepted or refused
       (section 3.3)
   * - STAT read during a frame
     - Returns the live count; the cycle sampled is free
   * - FRAME_CYCLES read during a frame
     - Returns the previous frame's count
   * - MBIST_STATUS captured during a session
     - done reads 0; the other bits are free until done
   * - Entries from several slices to one slice
     - Taken in round-robin order; the order among sources is free and is
       not visible after the sort
   * - More than 2,048 entries received by a slice
     - Which entries are kept is free (specification, section 5.7)
   * - Equal keys in one slice's sorted run
     - Combined before the merge (specification, section 5.4)
   * - Equal or descending keys on a current lane
     - The later entry is dropped as an order error
   * - Run buffers wanted by a frame and by BIST
     - Cannot happen; each is refused while the other runs
   * - Core reset asserted while a lane beat is offered
     - The beat is not transferred: cur_ready or map_valid is low from the
       assertion. The current source restarts its lane frame after the reset
   * - Core reset during an AXI transaction
     - SLVERR, read data 0; a response already offered is held
   * - Core reset during a BIST session
     - Session aborted, stored counts cleared, done cleared
   * - Bus reset during an accepted write
     - Applied or not, free; the response is lost
   * - test_trst_n and an MBIST_CMD on its way to the core
     - Refused, accepted and then aborted, or dropped; which one is free

10 Slice ports
==============

``tau_slice`` has no parameters. Its ports are listed in the following table.
Every port is timed against clk, and the budgets are given in the
specification, section 11.2. Pulses last exactly one cycle. At the top, the
configuration, frame control, status and BIST ports meet the register stage
beside the slice, which adds one cycle each way, and the crossbar and lane
ports meet registers in the hub or in the channels. All pins sit on the
slice's east edge in orientation N, the crossbar pins at the north end of the
logic band and the lane pins at its south end (specification, section 10.1).

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 65

   * - Name
     - Width
     - Dir
     - Description
   * - clk
     - 1
     - in
     - clk_core, or test_clk in shift mode
   * - rst_n
     - 1
     - in
     - core reset, synchronized and pipelined at the top; the slice adds two
       pipeline flops
   * - cur_valid, cur_ready
     - 1, 1
     - in, out
     - current lane k handshake (section 5)
   * - cur_last
     - 1
     - in
     - current end beat
   * - cur_data
     - 64
     - in
     - current entry
   * - map_valid, map_ready
     - 1, 1
     - out, in
     - map lane k handshake
   * - map_last
     - 1
     - out
     - map end beat
   * - map_data
     - 64
     - out
     - map entry, 0 on the end beat
   * - xb_tx_valid
     - 1
     - out
     - entry sent to the hub
   * - xb_tx_data
     - 64
     - out
     - transformed entry
   * - xb_tx_credit
     - 1
     - in
     - pulse, one ingress slot freed at the hub
   * - xb_rx_valid
     - 1
     - in
     - entry from the hub
   * - xb_rx_data
     - 64
     - in
     - received entry
   * - xb_rx_credit
     - 1
     - out
     - pulse, one receive slot freed
   * - ctl_start
     - 1
     - in
     - pulse, frame start after the configuration writes
   * - ctl_release
     - 1
     - in
     - pulse, sort pass 1 may start
   * - ctl_sent
     - 1
     - out
     - level, finished sending (specification, section 5.2)
   * - ctl_rx_idle
     - 1
     - out
     - level, receive register and write path empty
   * - ctl_done
     - 1
     - out
     - level, from merge finished and map end beat accepted until the next
       ctl_start; low after reset
   * - ctl_stat_sel
     - 4
     - in
     - selects status count 0 to 9
   * - ctl_stat_data
     - 16
     - out
     - selected count, registered, one cycle after ctl_stat_sel
   * - ctl_flag_overflow
     - 1
     - out
     - level for the frame, receive overflow
   * - ctl_flag_order
     - 1
     - out
     - level for the frame, order error
   * - ctl_flag_merge
     - 1
     - out
     - level for the frame, merge overflow
   * - cfg_valid
     - 1
     - in
     - configuration word valid
   * - cfg_addr
     - 5
     - in
     - word address, see the next table
   * - cfg_data
     - 32
     - in
     - configuration word
   * - mbist_start
     - 1
     - in
     - pulse, run March C- on the 8 macros of buffer mbist_buffer
   * - mbist_buffer
     - 1
     - in
     - 0 for macros 0 to 7, 1 for macros 8 to 15; stable during a session
   * - mbist_abort
     - 1
     - in
     - pulse, stop the session at once
   * - mbist_clear
     - 1
     - in
     - pulse, stored count set to 0, sent at the end of every session
   * - mbist_busy
     - 1
     - out
     - level, a session is running and the run buffers belong to BIST
   * - mbist_done
     - 1
     - out
     - level, the last session finished, until the next mbist_start
   * - mbist_fail
     - 16
     - out
     - sticky fail bit per macro; mbist_start clears the 8 bits under test
       and holds the other 8
   * - test_se
     - 1
     - in
     - scan enable and clock gate test enable
   * - test_si
     - 2
     - in
     - scan inputs of the slice's two chains
   * - test_so
     - 2
     - out
     - scan outputs, tied low in RTL

The configuration words are listed in the following table. The top writes all
of them before every ctl_start, and the slice keeps its own copy.

=========  =============================  ==========
cfg_addr   Word                           Data bits
=========  =============================  ==========
0 to 8     r00, r01, r02, r10, ... r22    15:0
9 to 11    t0, t1, t2                     19:0
12         age limit                      4:0
13         slice number k                 2:0
16 to 22   boundary 0 to 6                29:0
23         number of boundaries           2:0
=========  =============================  ==========

The number of boundaries is SLICES-1. The slice checks that a current entry
is inside range k with the full destination rule of the specification,
section 4, over that number of boundaries.

The slice has no shadow copy of its configuration. A configuration word
takes effect in the cycle after cfg_valid, so the top writes the words only
between frames, before ctl_start.

The outcome when requests meet at the slice's own ports is given in the
following table. The top's frame control never issues the last two cases.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - mbist_abort and mbist_start in the same cycle
     - The abort wins, and no session runs
   * - mbist_start while a session runs
     - The session starts again from its first element and address
   * - ctl_start while a frame runs
     - Ignored; a frame starts only from the idle phase
   * - mbist_clear during a frame
     - The stored count is set to 0 at once
   * - cfg_valid during a frame
     - The word changes at once, and the running frame uses the new value
       from the next cycle on
   * - ctl_start while mbist_busy is 1, or mbist_start while a frame runs
     - Not allowed. The run buffers belong to BIST while mbist_busy is 1, and
       the outcome for the frame is not defined
