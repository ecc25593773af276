================================
Windflower-TAU design review
================================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Every finding in the following table is a
fault shown by a failing case, and the plan, now the specification, holds the
fix. Findings R1 to R16 come from the first review and R17 to R22 from the
review of the revised plan.

Tests named ``+test=...`` are runs of the top-level testbench, which the
sign-off command's bench check runs on the RTL and the netlists, and the
others are runs of the flow or of the project's own checks. Findings marked
with a model test are also covered by the reference model's own tests
(``tests/model``). The hub testbench is ``tb/hub``. All twelve testbench runs
pass on the RTL in the full sign-off runs of both levels (run r35 for the
top). The results of the flow runs named in the last column are given in
runs/ and in the README with the commit they come from. Where a run misses
its target, the miss is listed in signoff/pending. Findings R23 to R26 were
found after the review, at the first placement of the top and by reasoning
about its fix, and R27 by a sweep of a core reset against the capture of
MBIST_STATUS. No later finding has been recorded.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A lane with no current entry, an out-of-order last entry, or N = 0 on
       every slice: the end of the stream rode on an entry, so the merge and
       the distribute phase never ended.
     - serious
     - Every lane frame ends with an end beat that carries no entry; a slice
       has finished sending when its read count reaches its stored count,
       which may be 0.
     - +test=edges, model test
   * - R2
     - BIST between frames left all-zero words under a stored count of 2,000,
       and the next frame sent 16,000 copies of key 0 to slice 0; BIST during
       a merge overwrote the run.
     - serious
     - MBIST_CMD only while frame control is idle, a start refused during
       BIST, stored counts cleared at the end of every session.
     - +test=bist
   * - R3
     - A reset asserted 200 ps after an edge with valid and ready high: the
       registered ready stayed high and the source counted a beat that the
       reset then lost.
     - serious
     - Port readies and AXI valids gated by the asynchronously asserted
       reset; an accepted transaction completes with SLVERR.
     - +test=resets
   * - R4
     - Denser M5 and M6 straps were planned for two of eight copies of one
       hardened slice.
     - serious
     - The slice grid is sized for its worst tile, (0,2) under BIST. The
       top's grid above the slices is the same over every tile, with wider
       M9 groups and doubled M7 where the drop split by layer showed the
       need.
     - static IR at 1.25 x both peaks (own check, by tile;
       runs/static_ir.txt, run r35)
   * - R5
     - All wiring to column 3, about 400 to 500 wires, passed one channel
       with about 330 usable tracks.
     - serious
     - 12 um channels around every tile and along the notch; lane pins on M4
       and M6.
     - global route of the top (runs/flow_top_route.rst), channel width
       check
   * - R6
     - An output-queued crossbar needs an 8-way select on every storage bit,
       about 34,000 cells against 22,000.
     - minor
     - One queue of one or two entries per source at every destination.
     - trial synthesis of the top, cells by unit
   * - R7
     - A tile sized for 63% at first synthesis ends at 64% to 68% after the
       clock tree, repair and scan.
     - minor
     - Tile sized for 63% on the routed slice.
     - utilization check on the routed slice: 63.2% on a tile of
       146.610 um (run outline), not yet kept because the top did not
       route on that outline (run r24); 61.7% on the tile in use
   * - R8
     - A checkerboard of bumps meets each net's M9 strap only every 100 um.
     - minor
     - VDD and VSS by column; M8 and M9 straps as groups of wires of at
       most 2 um.
     - static IR at 1.25 x both peaks
   * - R9
     - The IR split gave the slice 1.0%, while the slice drops about 0.2% and
       the top's grid binds.
     - minor
     - 2.5% for the top, 0.5% for the slice.
     - static IR at 1.25 x both peaks
   * - R10
     - An unmatched entry at age 15 with limit 15 wrapped to age 0 and was
       never dropped.
     - minor
     - Age incremented in 5 bits, dropped when the new age reaches
       L = min(AGE_LIMIT, 16).
     - +test=aging, model test
   * - R11
     - Two stored voxels moved to one were aged and dropped before or after
       combining, with different hit counts.
     - minor
     - Equal keys in the sorted run combined before the merge compare, with
       the lower age.
     - +test=combine, model test
   * - R12
     - A register write or a start during a frame had no defined outcome.
     - minor
     - Configuration copied at the start; a start while busy refused and
       flagged.
     - +test=config
   * - R13
     - With 1% imbalance the sort adds about 140 cycles, leaving 8 cycles of
       margin against an overhead ceiling of 250.
     - minor
     - N and M in the bound are the largest per-slice counts; overhead
       planned at 190.
     - +test=workload, +test=unbalanced
   * - R14
     - A literal reading of the transform moved voxel 600 to 1201 under the
       identity.
     - minor
     - x' = floor(sum r_ij (x_j + 0.5) + t_i), t_i in voxels, with an exact
       integer form.
     - +test=identity, model test
   * - R15
     - On receive overflow the kept entries depended on crossbar timing, and
       the map lane and stored map could differ.
     - minor
     - Kept entries on receive overflow are free and flagged; on merge
       overflow the highest keys are dropped from both.
     - +test=overflow, model test
   * - R16
     - A core reset during BIST left the TAP's view of the session
       undefined.
     - minor
     - A core reset clears done; a new MBIST_CMD is needed.
     - +test=bist
   * - R17
     - Two slices crossing 500 entries each way: read in key order, one
       destination is offered two entries a cycle for 500 cycles, and the
       phase overruns its margin.
     - serious
     - Strided read of the stored map, which spreads range crossings over
       the phase.
     - +test=workload
   * - R18
     - A slice whose read count reached N while entries were still in its
       transform pipeline or send register let sort pass 1 start before they
       arrived.
     - serious
     - Finished sending also needs an empty read path, transform pipeline
       and send register and all credits back; the barrier waits 8 idle
       cycles, which covers the crossbar's egress register, the slice's
       receive and status registers and the register stage beside each
       slice.
     - +test=workload, +test=edges
   * - R19
     - A core reset dropped BVALID or RVALID before the master took the
       response, which breaks the AXI handshake.
     - serious
     - BVALID and RVALID gated by the bus reset only, and held until
       accepted.
     - +test=resets
   * - R20
     - After a core reset mid-frame, the lane source resumed its frame, and
       its tail was taken as the start of the next frame.
     - serious
     - A core reset aborts the frame at both ends; the source restarts at a
       first beat and the sink discards its partial frame.
     - +test=resets
   * - R21
     - The bus reset asserted just before a bus edge reached the AXI
       slave's registers through the synchronizer at different times, so the
       request register could capture 1 while address and data were cleared,
       and the core performed a write with a mixed address. Neither timing
       analysis nor RTL simulation sees the asynchronous assertion.
     - serious
     - Functional registers take the reset from two plain flops after each
       synchronizer, so assertion is synchronous and timed as well; the
       asynchronous form only gates ports. The reset lengths are derived
       from this chain.
     - +test=resets, and the crossing check of the full sign-off run, which
       allows the raw reset to reach only synchronizer chains
   * - R22
     - A start and an MBIST_CMD in the same core cycle were granted by two
       arbiters, and BIST overwrote the run of a running frame.
     - serious
     - One arbiter in frame control; the start wins, MBIST_CMD is refused and
       flagged.
     - +test=arbiter
   * - R23
     - At the first placement of the top, one synchronizer flop gated all
       sixteen lane ports on the west and south edges and missed by 719 ps.
     - serious
     - Each lane direction has its own reset synchronizer beside its port.
     - +test=resets, placement of the top
   * - R24
     - With a synchronizer per lane, the lane's stages still left reset on
       the shared core reset. Two synchronizers can release a cycle apart,
       and a stage out of step with its port gate drops or repeats a beat.
     - serious
     - Both stages of a lane take their reset from the synchronizer that
       gates its port.
     - +test=resets, hub testbench lane checks
   * - R25
     - The AXI readies were gated by the core-clock synchronizer, which can
       release on a core edge between two bus edges and leaves 22 ps short
       of the 715 ps bus budget.
     - minor
     - The readies are gated by the core reset synchronized to the bus
       clock.
     - +test=resets, +test=config, placement of the top
   * - R26
     - test_tdo was launched on the falling edge of test_clk, and the 5 ns
       output budget of the test ports, counted from the rising edge, left it
       no time inside the block: -117 ps at SS in func and -121 ps in shift
       in the sign-off of run r23.
     - minor
     - The TAP is an embedded TAP. test_tdo is launched on the rising edge
       from a register that takes the bit the next state shifts out, and
       the SoC's chip-level TAP retimes TDO to the falling edge at the chip's
       pin, as IEEE 1149.1 requires at the chip boundary. The test ports keep
       one budget.
     - +test=bist and the gate-level BIST runs, which take TDO on the falling
       edge; output timing of test_tdo in the top's sign-off of run r35,
       which meets the budget
   * - R27
     - A core reset cleared done, pass and the fail map at one edge while the
       TAP's synchronized done stayed high for up to two test_clk periods, so
       a capture of MBIST_STATUS in that window read done 1, pass 0 and no
       failing macro.
     - serious
     - pass and the fail map are written only at the end of a run, while
       done is low, and never cleared; the TAP reads them only while its
       synchronized done is high.
     - status_reset at 8 and 5 slices (``make bench-status-reset``),
       +test=bist, +test=bist_fault

2 Planned size
==============

The plan sized the block at about 34,000 cells a slice and 32,000 for the
top, about 305,000 in all. Synthesis of the full design gives 21,910 cells a
slice and 49,857 at the top (sign-off size check of run r23 for the top and
of the slice's full run; 55,960 at the top on run r31, after the later lane
stages), so the corrected plan is given in the following table.

==============  ==============  ==============  ==============
Level           Copies          Estimate        Planned now
==============  ==============  ==============  ==============
tau_slice       8               34,000          about 22,000
tau_top         1               32,000          about 50,000
Block                           305,000         about 225,000
==============  ==============  ==============  ==============

The account by unit in the run record "Cells by unit at the first
synthesis" gives the reason. In the slice,
the transform, the merge, the run buffers and the BIST engine came out at 20%
to 60% of their estimates, and no slice unit is more than 7% over. In the
top, each of the 16 lanes had two registered skid stages of 66 bits at
that synthesis, three times the estimate of one register a stage, and the crossbar's destination buffers hold 9,144 of its
14,881 flops. The block is therefore 26% under the estimate with all eight
slices at full size. No logic was added to reach the estimate, and no unit
was cut below its function. These are synthesized counts, without scan
flops, clock trees and repair buffers.
