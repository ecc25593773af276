level,run,commit,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,notes
tau_slice,synth-1,7922a3a-dirty,synthesis,-30,,,,,14492.5,"22,787 cells; slack by the synthesis estimate of layout; port budgets counted from the clock source"
tau_slice,synth-2,7922a3a-dirty,synthesis,4,,,,,14450.1,"21,854 cells; port budgets counted from the registers as after the tree; area holds 16 macros (11,236 um2)"
tau_top,synth-1,7922a3a-dirty,synthesis,-4374,,,,,8187.7,"43,879 cells; test_trst_n bounded together with its 5 ns test budget"
tau_top,synth-2,7922a3a-dirty,synthesis,-224,,,,,8364.1,"44,462 cells; clk_bus -224 (AXI readies from the core reset synchronizer), clk_core -88, test_clk -128 (TDO)"
tau_top,synth-3,7922a3a-dirty,synthesis,-210,,,,,8352.1,"44,394 cells; clk_bus -210, clk_core -13, test_clk -129; slices are black boxes"
tau_slice,place-1,7922a3a-dirty,placement,24,0,6,,,15267.2,"24,860 cells, 5,884 scan flops in 2 chains; utilization 60.4%; SLVT 7.7%; slow corner, ideal clocks; area holds 16 macros"
tau_slice,place-2,7922a3a-dirty,placement,31,0,8,,,15242.6,"24,519 cells; utilization 60.3%; SLVT 11.0%"
tau_slice,place-3,1afcce7-dirty,placement,22,0,7,,,15243.9,"23,609 cells; utilization 60.3%; SLVT 6.3%; rerun gave the same figures"
tau_top,place-1,7922a3a-dirty,placement,-5286,-239852,7,,,11002.0,"57,923 cells, 20,148 scan flops in 6 chains of 3,358; scan ports bounded twice (-5.3 ns); reset gating -719, broadcasts to slices -415, lanes -350; area without slices"
tau_top,place-2,1afcce7-dirty,placement,-5286,-239852,7,,,11002.0,"rerun of place-1 with the same figures"
tau_top,place-3,1afcce7-dirty,global placement,,,,,,,"lane stages fenced beside their pins; legalisation 4,592 sites short; fences taken out"
tau_top,synth-4,11fd9d7,synthesis,-124,,,,,9359.1,"49,784 cells, 23,376 registers after the per-lane synchronizers, slice link stages, boundary compare stage and seventh chain; test_clk -112 (TDO)"
tau_top,place-4,11fd9d7,placement,-257,-2425,8,,,12360.6,"63,166 cells, 23,181 scan flops; test_tdo -257 (pending); clk_core -177 in the lane skid stages; utilization 59.0%; SLVT 11.3%"
tau_slice,place-4,4e4bbef,placement,23,0,7,,,15292.2,"23,736 cells; repair with the excluded-cell list applied; utilization 60.5%; SLVT 5.4%"
tau_top,place-5,4e4bbef,placement,-264,-9797,12,,,12421.8,"excluded-cell list applied in repair: no HB1xp67 (4,082 before), lane stages met; worst now the BIST pass flag, an OR of 128 fail bits across the die"
tau_top,place-6,5fb685d,placement,-104,-1568,10,,,12496.9,"63,104 cells, 23,191 scan flops; test_tdo -104 (pending); clk_core -101 in a crossbar ingress boundary compare; utilization 59.0%; SLVT 5.7%"
tau_top,place-7,dd86665,placement,-109,-731,11,,,12428.0,"62,747 cells; scan ports bounded by one test_clk period in the mission modes; test_tdo -109 (pending); clk_core -83 slice 0 map output to lane stage; rst_core_n -49 into a far lane synchronizer; SLVT 9.5%"
tau_slice,route-r2,20b64b6-dirty,GDS,-139,,,5,0,15767,"first tree and route; setup repair reshaped a clock buffer (BUFx2 on 57 fF); 4,213 hold buffers; 62% utilization"
tau_slice,route-r3a,20b64b6-dirty,GDS,-25,-70,,3,0,,"setup repair keeps the tree; macros two tree levels early; mbist_buffer port into all macro enables binds"
tau_slice,route-r4,90de8bf,GDS,0,0,,1,0,15871,"BIST buffer select held in the engine; 6,445 hold buffers; first full sign-off FAIL on structure, equiv, rtl, clocks (port skew), electrical (clock slew), ir 0.518%, gatesim"
tau_slice,route-r5,535402d-dirty,GDS,0,0,,5,0,15801,"M5 straps 1.08 um; tree buffers 50 um apart; scan tie renamed; register clock spread 250 to 433 ps after routing"
tau_slice,route-r6,535402d-dirty,GDS,0,0,0,,0,,"a buffer for each macro clock pin beside its tree net's driver: spread 214 to 254 ps, 2,761 hold buffers"
tau_slice,base,a394898,sign-off,21,0,9,5,0,15609,"SIGNOFF PASS (runs/signoff_tau_slice.txt); 61.7% utilization against 63%; SLVT 8.9%"
tau_top,route-r9,535402d-dirty,detailed route,,,,1,3603,,"rows in every channel, lane pins fixed by lane; 19,300 hold buffers; 2,600 of the violations at the channel crossing beside the hub's south-east corner; open nets left"
tau_top,route-r10,a394898-dirty,detailed route,,,,6,4123,,"chains stitched within each clock net and hold margin 4 ps after the tree: 5,503 hold buffers there, then 12,730 more at global route; open nets left"
tau_top,route-r12,a394898-dirty,detailed route,,,,6,9134,,"as r10 with no hold repair at global route; three router calls left 9,134 violations with shorts, which stop extraction"
tau_top,route-r13,a394898-dirty,detailed route,-278,,,1,2788,,"soft blockages at the 17 channel crossings: 4,143 hold buffers after the tree; 2,788 violations (1,049 shorts) now inside the hub tile near (300, 210); 501 layout faults stop extraction"
tau_top,route-r14,a394898-dirty,detailed route,,,,1,1219,,"placement density 0.50; 718 shorts on M6 at the pins of the four slices mirrored about x; 61 layout faults"
tau_top,base,baa8870,sign-off,,,-41,1,0,218989,"no slice mirrored about x; routed clean; 4,934 hold buffers after the tree; sign-off slack fails only test_tdo, hold at lane inputs and shift resets (runs/signoff_tau_top.txt)"
tau_top,lanes,db995dc-dirty,final report,-201,-7954,,,0,,"lane port stages held beside their pins through global placement: mean clock arrival 862 ps against 694.5 (SS), 6,078 hold buffers, 965 hold misses in the final report, worst input hold -89 ps; dropped"
tau_top,r16,8b8cf2a-dirty,sign-off slack,-125,,-5,,0,,"slice views with wire parasitics and the ECO stage: hold -41 to -3.9 ps (6 endpoints), no slew misses; rst_core_n recovery -133 ps from delay cells of the shift pass"
tau_top,r18,c6b7f1a-dirty,sign-off slack,-127,,0,,0,,"every input's buffer held out of the repairs: hold met, port check passes; 74 scan-enable pins over slew and 88 input endpoints short of setup (-63 ps)"
tau_top,nohold,c6b7f1a-dirty,ECO,-204,-2268,,,0,,"no hold repair after the tree: the ECO needed 15,164 hold buffers; dropped"
tau_top,r19,b6b54a5-dirty,sign-off layout,,,,,0,,"M8 and M9 filled with supply wires: sign-off drop 0.55% VDD and 0.61% VSS (was 7.5% and 12.2%), routing and grid pass"
tau_top,r22,b6b54a5,sign-off,-203,,9,,10,,"full sign-off run with every check: 24 pass; drc (10 M4.S.2 markers), clocks (port skew 49 ps), electrical (120 scan-enable pins at 358 ps) and levels fail; ECO sessions without the excluded-cell list"
tau_top,eco2,b6b54a5-dirty,sign-off slack,-167,,,,0,,"ECO stage of r22 again with the excluded-cell list: 561 setup endpoints (SS func and mbist), hold met, routed netlist proved equal to the RTL, gate-level runs pass"
tau_top,expA,f9be073-dirty,ECO,-198,-33529,20,,0,,"ECO timer, 4 threads: shift pass with a 4 ps hold margin still took every endpoint to +20 ps; 611 setup endpoints missed in func; dropped"
tau_top,expB,f9be073-dirty,ECO,-43,-3046,-0.2,,0,,"ECO timer, 4 threads: scan flops' D pins out of the shift pass's hold repair; 262 setup endpoints (with test_tdo), shift hold -0.2 ps at 5 D pins"
tau_top,expC,f9be073-dirty,ECO,,,,,0,,"ECO timer, 4 threads: a scan-enable pass first, with test_se free and out of timing, repaired slew on 48 nets"
tau_top,new2,f9be073-dirty,ECO,-49,-3053,0,,0,,"ECO timer: passes scan_enable, shift without D-pin hold, func, mbist; a full extraction of the result read func hold -9.5 ps at 37 endpoints where the repair's last round read +0.2 ps"
tau_top,r23,5c75225,sign-off,-39,-1261,-4.5,,0,,"as new2 with a full extraction in each repair round: 127 setup endpoints (-38.7 ps), hold -4.5 ps at 10 inputs at FF, no slew miss; full sign-off run (runs/signoff_tau_top.txt)"
tau_top,synth-5,17f3e06,synthesis,-1,,,,,9722.6,"51,592 cells, 24,258 registers; ingress compares in three parts over two registers, TDO launched on the rising edge; clk_core -1 (cur_ready of lane 0), test_clk met; runs/xbar_tdo_rtl.rst"
tau_top,pc1,9e1f621,clock tree,,,,,,,"r23 netlist, 4 threads: port stages with their clock gates on a tree of their own, gated groups evened out with 145 delay cells; by the tree stage's estimate 195 port registers over 35.7 ps at SS and none at FF; dropped after the lane stages lost their gates"
tau_top,flat-r23,040fc0a,flat timing,-198,-2906,0.7,,,,"flat check on the r23 views with the port budgets against the top's own registers: hold met in every mode (was -29.2 ps at 421 inputs at FF); setup at SS -40.8 ps at cur_valid[6], beside test_tdo"
tau_top,pc2,0a22c7e,ECO,-175,-1274,20.3,,0,,"netlist of the rebuilt lane stages (7929907), 3 threads: port registers on their own tree; after routing all 1,104 within 28.2 ps of the mean at SS, TT and FF (none over); lane inputs hold +20.6 ps at FF, setup -10.0 ps at SS at 112 ends behind hold buffers; ECO timer and own spread report, no sign-off run"
tau_slice,outline-t4,5173137,GDS,18,0,9.2,,0,15635,"4 threads: tile lowered to 146.610 um (539 rows), 63.2% routed; flow deck finds 18 M4.S.2 marker edges at each pin edge at x = 111.132 um (banks 5 and 13); static IR 0.49% VDD, 0.47% VSS"
tau_slice,fix-t4,5173137-dirty,GDS,14,0,10,,0,15623,"4 threads: M5 straps at offset 0.108 um, macro clock buffers 1.08 um apart; no M4.S.2 at the 16 pin edges; static IR 0.43% on both rails"
tau_slice,outline,3f51b27,sign-off,20,0,9.6,,0,15623,"10 threads: tile 171.018 x 146.610 um (25,073 um2), 63.2% routed, SLVT 6.0%, static IR 0.43% VDD and VSS; full sign-off FAIL on record only (die and core area moved with the outline, then recorded); 107 of 270 DRC windows drawn over four runs (full, seeds 1 to 3), no marker"
tau_top,pc3,7568141,ECO,-110,-24591,0.2,,0,,"new synthesis of this branch, 4 threads: port root set 10 ps late after the tree's repair, lane inputs out of the ECO's 20 ps hold margin (own margin 0 ps); routed branches did not come early, 207 port registers over 35.7 ps at SS (worst 62.1 ps, map lanes 0-2), lane inputs setup -70.9 ps at SS at 258 ends, hold -0.2 ps at 1 end; ECO hold buffers 3,255 (pc2 16,090); own spread report and flow timer; late root dropped afterwards"
tau_top,r24,cba5d54-dirty,detailed route,-82,-3606,,48,6320,,"everything merged at 10 threads on the slice lowered to 146.610 um: 6,320 routing violations at the channel crossing beside the hub's south-east corner, extraction refused; WNS and TNS from the flow after global routing (runs/flow_top_r24.rst)"
tau_slice,branch,24ba564-dirty,GDS,14,0,,,0,15623,"4 threads: tile 171.018 x 146.610 um again, rebuilt with the scan swap keeping placement groups; same views as run outline (runs/flow_top_outline.rst)"
tau_top,lowered,24ba564,global route,-242,-4915,,688,,,"4 threads: the lowered slice with the old floorplan; 1,090 tracks over at the first route, tightest 130% at (393.3, 169.9); crossbar stages and lane FIFOs in the channels at the hub's south-east crossing (runs/flow_top_outline.rst)"
tau_top,links,24ba564-dirty,global route,,,,8731,,,"4 threads: soft blockages over every channel but the rings; crossbar and lane stages pushed into the south ring, wire length 1.97 m, global routing stopped; dropped"
tau_top,region,24ba564-dirty,global route,-402,-77700,,230,,,"4 threads: crossbar in a region over the whole hub; 113 over at the first route, now at the channel between slices 2 and 3; lane 7's stage to slice 7 -401.6 ps"
tau_top,band,24ba564-dirty,global route,-209,-32248,,4,,,"4 threads: region below a band of 90 rows, lane 3 at the bottom of the west edge; 534 over at the first route, lane FIFOs in the channel between slices 2 and 3; 4 gcell edges over at the end"
tau_top,segments,24ba564-dirty,global route,-163,-19542,,0,,,"4 threads: band, crossbar link and egress registers free, soft blockages over the south row's link segments; no overflow at any stage, tightest 117%"
tau_top,routed,90c0b84,detailed route,-163,-19542,,0,512,,"4 threads: as segments; all 512 router markers V6 cut spacing on VDD and VSS, partial arrays of the slices' macro grid beside the top's M6 straps"
tau_top,grid,c2cd2b6,GDS,-244,-62663,-7.1,0,0,,"4 threads: partial V6 arrays removed after the grid (256); routed clean, ECO passes clean; global route -175.5 ps, TNS -21,151 ps; final report -243.5 ps, scan inputs and lane ports (old outline -102.2 ps); hold -7.1 ps at lane inputs after the ECO; not signed off (runs/flow_top_outline.rst)"
tau_top,r25,b74d5e3,ECO,-78,-18300,-13.9,48,0,,"as r24 on the outline of r23, 10 threads: routed clean; setup at SS -77.7 ps at 863 ends and hold at FF -13.9 ps at 424 ends, all map_ready into the map ports; sign-off groups slack, electrical, parasitics, corners, logic, layout; own static IR hub VSS 2.95%, slice 0.33%"
tau_top,r26,b74d5e3-dirty,tree stage,,,,,,,"10 threads: the port tree of r25 with RVT root and tree buffers; port registers +35 to +47 ps after the core mean at SS and FF at the tree stage, with the root on the multiplexer's own net; stopped during the ECO (runs/flow_top_port_clock.rst, section 5)"
tau_top,r27,b74d5e3-dirty,GDS,-90,-8431,1.0,,0,,"10 threads: a branch per lane direction tapped straight from the core tree; taps up to 500 um away and loaded core nets moved branches by up to 80 ps after the tree stage; port registers -48 to +55 ps at SS after routing, 459 over 35.7 ps"
tau_top,r28,ce40425,GDS,-69,-4372,-8.1,,0,,"10 threads: tap buffers, trials of the best six taps and a trim after the tree's repair; sign-off setup -68.8 ps at 280 ends (slice 3 cur_ready into lane 3's stage clock gate), hold -8.1 ps at 145, recovery -8.1 ps at 1, port skew 2 of 1,104 registers at 35.707 ps; sign-off ir pass; own IR hub VSS 2.92%"
tau_top,r29,8de2fa6,GDS,-73,-6006,-10.6,,0,,"10 threads: r28 with the branches trimmed on the extracted layout in the first ECO pass (five given a delay cell, map lanes 0 and 1 fed from one level up); sign-off clocks pass (port skew), output budgets met; setup -72.5 ps at 331 ends, hold -10.6 ps at 320, recovery -5.9 ps at 1; own flat timing SS -54.4 ps, FF hold -1.6 ps; own IR hub VSS 2.92%; gate runs and routed equivalence pass"
tau_top,r30a,410aeb7-dirty,tree stage,-327,-3977,16.5,,,,"10 threads: trial with placement regions for every lane port and its reset synchronizers at the pins and every slice's link and last stage beside its pins; placement -326.8 ps, rst_core_n into lane 5's map synchronizer; stopped by a script error at the tree stage (runs/flow_top_r31.rst)"
tau_top,r30b,410aeb7-dirty,global route,,,,145%,,,"10 threads: synchronizers free; global route overflow over the shared channel of slices 3 and 4"
tau_top,r30c,410aeb7-dirty,global route,,,,125%,,,"10 threads: slices 3 and 4 free with a soft blockage above their pins; overflow at (374, 141) um; lane 3's map port -73 ps at the tree stage"
tau_top,r30d,410aeb7-dirty,global route,,,,118%,,,"10 threads: stage-less map lanes free; within capacity; stopped for rst_core_n (-162 ps by the router's timing)"
tau_top,r30e,410aeb7-dirty,detailed route,,,,,6195,,"10 threads: synchronizers free; 6,166 of the violations in slice 0's channel at the notch"
tau_top,r30f,410aeb7-dirty,global route,,,,128%,,,"10 threads: slice regions for slices 5 and 6 only; overflow at (187, 132) um over slice 2's channel"
tau_top,r31,57eb422,GDS,-38,-2222,-4.5,,0,,"10 threads: r29 with LATE_READY stages, repeated tap wires, branch aims and SLVT lane hold, no regions; placed +29.3 ps; flow timer after the ECO -32.8 ps setup, +0.3 ps hold (r29: -55.3, 0.0); sign-off slack group only: setup -37.8 ps at 131 ends, hold -4.5 ps at 63, recovery -2.5 ps; other groups and own checks not run; not merged (runs/flow_top_r31.rst)"
tau_top,r31-make,baf9363,sign-off,-38,-2222,-4.5,,0,,"make signoff from a clean checkout at 10 threads: both layouts identical to run r31 by checksum; top full sign-off FAIL on crossings (an unlisted chain end), clocks (lane 5 map branch 36.8 ps at FF) and record, drc pass on the default draw; runs/signoff_release.rst"
tau_top,r32,17bd334,GDS,-13,-13,-7.2,12,0,,"4 threads, trial: staged map lanes' ports held at their pins, rst_core_n at the south-west corner, hub clock buffers padded; placed +24.1 ps; flow timer after the ECO -5.0 ps; sign-off setup -13.0 ps at 1 end, recovery met, func hold met, shift hold -7.2 ps at 27 ends at SS, port skew 41.4 ps at SS; runs/flow_top_r32.rst"
tau_top,r33,2035a1e,GDS,-13,-13,-7.2,12,0,,"10 threads through .ci/run in a clean clone: the tree of r32, same DEF (42c84dd2); placed +24.1 ps; sign-off setup -13.0 ps at 1 end, hold met in func and mbist, shift hold -7.2 ps at 27 ends at SS, recovery met, port skew 41.4 ps at SS; own flat timing -6.8 ps at 45; static IR VSS 3.07% at the west edge, hub 2.74%; runs/flow_top_r33.rst"
tau_top,r33-full,9181e61,sign-off,-13,-13,-7.2,,0,,"full sign-off with --record on the build of run r33: SIGNOFF OPEN, every failing item pending; runs/signoff_tau_top.txt"
tau_top,r34-first,0c1947f,GDS,2,0,9.9,12,0,,"10 threads, first build: run r33's route with the ECO's test clock feed and SLVT launch flops; sign-off setup +1.5 ps, hold met in every mode (shift at SS from -7.2 to +13.2 ps), port skew 41.4 ps at SS (312 over); own flat timing met in every mode; full sign-off stopped on the electrical check (323.7 ps of slew on the test clock's tree, a chain cut that left a BUFx2 on a 170 um wire); runs/flow_top_r34.rst"
tau_top,r34,4d1c060,sign-off,2,0,9.9,12,0,,"10 threads, second build: the first build's scan-enable pass with the shift, func and mbist passes run again after the test clock's chain cuts were kept within 10 um; full sign-off on e66136f: setup +1.6 ps, hold met in every mode and corner, electrical passes, port skew 41.5 ps at SS (328 over), levels failed for want of the slice's own run in that build folder (OPEN with it in place); own flat timing -4.1 ps at 3 lane inputs; runs/flow_top_r34.rst"
tau_top,r35-first,1506848,ECO (shift pass),,,,413,,,"10 threads: the top laid out again from synthesis for the BIST result registers (55,812 cells); stopped in the shift pass's test clock step (FLW-0969): no run of the bus multiplexer's delay chain matched the step of 78.3/54.3 ps within 6 ps (best 6.6 ps off at FF); runs/flow_top_r35.rst"
tau_top,r35-second,7f2cc2b,sign-off,-8.4,-11.1,-5.4,413,0,,"10 threads, step tolerance 8 ps: to GDS; sign-off without the function group: setup -8.4 ps at SS (2 endpoints on slice 6's status read), hold -3.0 ps at FF in func and -5.4 ps in shift (lane 6 capture_data[47]), -1.6 ps at TT in shift (9 registers of lane 4's map port stage); port skew 41.8 ps at SS (69 over); drc, lvs, ir, routing pass; runs/flow_top_r35.rst"
tau_top,r35-third,2ad91ac,GDS,,,,413,0,,"10 threads, last ECO pass with extra uncertainty at those registers: the flow's timer mended the setup misses (+0.3 ps against the extra 15 ps) but read lane 6 capture_data[47] at -14.5 ps against its extra 15 ps before and after the repair; not signed off; runs/flow_top_r35.rst"
tau_top,r35,3865ca9,sign-off,0.1,0,1.0,413,0,,"10 threads, fourth build: the last ECO pass with two SLVT buffers in front of lane 6's capture_data[47]; full sign-off with --record: SIGNOFF OPEN (port skew 41.8 ps at SS with 69 over, the die-area goal and the slice's goal through levels), setup +0.13 ps at SS, hold +1.0 ps (shift at FF), power 584.0 mW, ir 2.24% / 1.96%, mutants 28 of 30 and 20 of 20; own flat timing -0.1 ps at 1 lane input; runs/flow_top_r35.rst"
tau_top,r36,b04e49a,sign-off,2.2,0,3.0,413,0,,"10 threads: run r35's layout, then the port branch step on the open extraction (7b001cd) swapped lane 2's current branch buffer to LVT; make signoff from a clean clone: SIGNOFF OPEN (the die-area goal and the slice's goal through levels), port skew SS 34.8 ps, TT 18.8 ps, FF 29.6 ps with none over, setup +2.2 ps at SS, hold +3.0 ps (shift at TT), power 584.0 mW, ir 2.24% / 1.96%, mutants 28 of 30 and 20 of 20; own flat timing -6.9 ps at 61 lane 2 inputs; runs/flow_top_r36.rst"
