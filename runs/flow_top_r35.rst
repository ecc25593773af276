==============================================================
Run r35: the top laid out again for the BIST result registers
==============================================================

1 What ran
==========

The BIST controller now writes pass and the fail map only at the end of a
run and never clears them (commit 1506848). That changed the top's netlist
(55,812 cells at synthesis, 55,960 before), so the top was laid out again
from synthesis with the flow of run r34, at the flow's pinned 10 threads on
this host. The slice is run r31's, unchanged by checksum (6_final.def
2d267519...). The top was built three times to GDS, and a fourth time
with the last fix, each on a clean build folder or one whose stamps rebuilt
the stages that changed.

- **First build (flow of 1506848).** It stopped in the shift pass of the
  ECO, at the test clock's step. The core clock multiplexer's new feed
  moved it 78.3/54.3 ps earlier (SS/FF), and the step was taken out of both
  TAP chains, but no run of buffers on the bus multiplexer's chain matched
  it within the 6 ps tolerance: the closest missed by 6.6 ps at FF, because
  the step scales by 1.44 from FF to SS and the chain's buffers by 1.7 to
  1.9. The stop's message said that the sink lay above every chain, which
  was not the case. Commit 7f2cc2b sets the tolerance to 8 ps, under one
  chain buffer's delay at FF, and corrects the message.
- **Second build (7f2cc2b).** It ran to GDS, and the bus multiplexer's chain
  lost 84.2/47.7 ps. Sign-off without the function group (section 2) found
  setup misses at SS on slice 6's status read and hold misses from two lane
  inputs, each on a path that the flow's timer read as met.
- **Third build (2ad91ac).** A last ECO pass times func mode with extra
  clock uncertainty at the registers of those misses, so that its repair
  takes up the difference between the two timers. It mended the setup
  misses (two cells taken to a faster threshold voltage), but could not
  delay lane 6's cur_data[431] into capture_data[47]: -14.5 ps against its
  extra 15 ps, before and after the repair. The input's buffer also feeds
  another load, where the repair puts its hold buffers.
- **Fourth build (3865ca9), the layout of this run.** The last pass first
  puts two SLVT buffers of its own in front of that register's D pin, and
  its repair routes them. The flow's timer then read every lane input at
  0.5 ps of hold or more against its 6 ps margin, and setup +0.3 ps at SS
  with the pass's extra uncertainty. Final DEF 24c47836....

2 Sign-off of the second build
==============================

``signoff run signoff/tau_top.toml -j 8 --only
project,logic,layout,decks,timing,levels,goals --record`` took 4,452 s
(drc alone 4,440 s). Slack failed on these items, which sign-off's own
timing reports and a session on its parasitics listed in full:

=======================  ==========  ====================================================
Check                    Worst, ps   Endpoints
=======================  ==========  ====================================================
setup, func/mbist, SS    -8.4        g_slice[6].u_link.ctl_stat_data[13] from the slice's
                                     pin, through nine BUFx2 of the repair; -2.8 ps at
                                     u_regs.rdata_q[14] from the link register of bit 14
hold, func/mbist, FF     -3.0        lane 6 capture_data[47] from cur_data[431]
hold, shift, FF          -5.4        the same register
hold, shift, TT          -1.6        nine registers of lane 4's map port stage from
                                     map_ready[4] (+4.1 ps at FF in func)
=======================  ==========  ====================================================

Port skew at SS read 41.8 ps (69 of 1,104 registers over, worst lane 2's
current-lane reset synchronizer). Every other check passed or was open on
its pending row. levels failed, since the clone held no run of the slice's
own, and goals could not judge the frame overrun without the bench's figure
in the same run.

3 Results
=========

The full sign-off run with ``--record`` on the fourth build took 5,401 s
(runs/signoff_tau_top.txt), with the slice's own full run on the same slice
GDS in the same build folder, and ended SIGNOFF OPEN: port skew at SS, the
die-area goal and the slice's open goal (levels) are open on their pending
rows, and every other check passes. Sign-off figures of the second build are
from section 2; own checks from make targets on each build, the static IR
from a CI run of commit 3865ca9, whose layout equals the fourth build's by
checksum.

============================  =========================  ==========================  ==========================
Figure                        r34                        r35, second build           r35
============================  =========================  ==========================  ==========================
cells at synthesis            55,960                     55,804                      55,804
placed timing, SS             +24.1 ps setup, +4.0 hold  +43.4 ps setup, +4.0 hold   the same
global route overflow         12 tracks on 12 edges      413 tracks on 408 edges     the same
detailed route                0 violations               0 violations                0 violations
sign-off setup, SS            +1.6 ps                    -8.4 ps at 2 ends           +0.13 ps (lane 6's
                                                                                     cur_data[385])
sign-off hold, func/mbist     met (+11.8 SS, +14.0 TT,   -3.0 ps at 1 end (FF)       met (+11.0 SS, +3.6 TT,
                              +13.7 FF)                                              +3.4 FF)
sign-off hold, shift          met (+10.5 SS, +17.6 TT,   -1.6 ps at 9 (TT),          met (+11.1 SS, +5.5 TT,
                              +9.9 FF)                   -5.4 ps at 1 (FF)           +1.0 FF)
sign-off port skew, SS        41.5 ps, 328 over          41.8 ps, 69 over            41.8 ps, 69 over
                              (TT 22.2, FF 16.7)                                     (TT 25.2, FF 29.7)
sign-off ir, workload         2.24% VDD, 1.96% VSS       not judged with slices      2.24% VDD, 1.96% VSS
sign-off power                584.8 mW                   not judged with slices      584.0 mW
sign-off mutants              27 of 30, 20 of 20         not run                     28 of 30, 20 of 20
own flat timing, SS           setup -4.1 ps at 3         not run                     setup -0.1 ps at 1
                                                                                     (lane 7's cur_data[454])
own flat timing, hold         met (shift SS +7.2)        not run                     met (shift FF +0.9)
own static IR, 1.25 x peak    VSS 3.07% west edge,       not run                     VSS 3.07% west edge,
                              hub 2.75% / 2.76%                                      hub 2.60% / 2.60%
SLVT share, top routed        14.7%                      17.4%                       17.3%
scan flush, capture, reset,   pass                       not run                     pass
BIST through the TAP
equivalence, routed           pass                       not run                     pass
============================  =========================  ==========================  ==========================

The setup swap of the functional pass took 117 scan flops to SLVT (93 in
run r34), which with the new placement's repair raised the SLVT share from
14.7% to 17.3%, within the 28% limit. Setup at SS ends 0.13 ps above zero
at a lane input, which leaves no margin there; the flat check, which counts
the port budgets from another reference, reads that lane group 0.1 ps under
zero.

Run r34's mutant survivor in the BIST controller (grant stuck at 1 in the
fail map's clock-gate enable) is gone, since that enable is now the capture
alone. The two survivors left are the other two of run r34.

4 Not run
=========

``make signoff`` and ``signoff run --release`` were not run on this
tree. The top bench's twelve runs passed again in the four-state simulator
(runs/bench_four_state.rst, section 5), and status_reset only at 8 slices
(runs/bist_status_reset.rst). The sign-off reports of the third build were not made, since its
flow log already showed the miss that the fourth build mends. The slice's
drc window coverage is as before (runs/drc_windows_slice.rst).
