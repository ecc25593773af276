=============================================
Top port register clock and flat port budgets
=============================================

1 Port register clock
=====================

1.1 Cause
---------

The port budgets count from the mean clock arrival of clk_core at the top's
registers, so a port register clocked away from that mean loses setup on one
side and hold on the other. In run r23 the port registers hung on the core
tree among 23,000 sinks, most of their data registers behind the port
stages' clock gates. The tree builder balanced them only as part of that
tree, and the sign-off run of r23 read them up to 49.2 ps from the mean:

.. code-block:: text

   port_skew/func/FF/clk_core  0.049202 ns (at most 0.0357),
     u_lane_pipe.g_lane[6].u_cur_port.skid_data[12]$_DFF_P_/CLK at 0.4055,
     mean 0.4547; 388 of 1624 port registers over
   port_skew/func/TT/clk_core  26 of 1624 port registers over
   port_skew/func/SS/clk_core  5 of 1624 port registers over
   hold/func/FF  -0.00445 ns, cur_data[236] to
     u_lane_pipe.g_lane[3].u_cur_port.skid_data[44]$_DFF_P_/D; 10 of 48275 endpoints miss

The spread report (``make port-spread-top``, scripts/port_clock/spread.tcl)
reads the r23 layout per lane. After the tree, on placement parasitics,
every lane lay within 25 ps of the mean. After routing the lanes of the
north-west tiles (current lanes 0, 1, 6 and 7) came 23 to 51 ps early and
current lanes 2 and 3 and map lane 1 up to 36 ps late, while each lane's
own spread stayed under 25 ps. The misses are therefore offsets of whole lanes, which the core tree
took on in routing, not a spread inside a port stage.

1.2 Structure
-------------

The port registers now have a tree of their own (flow/tau_top/cts_pre.tcl,
port_clock.tcl and cts_post.tcl, top only). The rebuilt lane stages (commit
7929907, merged here) carry no clock gate on a port register, so
the port tree takes every ungated register of the lane port stages and
their reset synchronizers: 1,136 clock pins, the 1,104 port registers of
the specification's lane pipelines section among them. The structure is
built as follows:

1. Before the tree, cts_pre.tcl cuts their clock pins, so the core tree is
   built without them. Clock gates and the registers behind them stay on
   the core tree.
2. After the tree, a root buffer (port_clock_root, PORT_CLOCK_BUFFER) is
   placed beside the clock multiplexer and drives one branch buffer per die
   edge: port_clock_west for the current lanes and port_clock_south for the
   map lanes, each placed on the port register nearest the middle of its
   edge's registers.
3. The tree builder builds a tree on each branch net alone
   (clock_tree_synthesis -clk_nets), so each branch is balanced over its own
   edge's registers.
4. The earlier branch is delayed with delay cells (CLOCK_DELAY_CELL) until
   the mean arrivals of the two edges meet, averaged over SS and FF.
5. The root is driven from the core tree net, within PORT_CLOCK_TAP_RANGE
   (60 um) of it, whose arrival brings the port registers nearest the core
   mean at both corners. Delay cells ahead of the root make up what remains
   early.

The common cts_post.tcl follows unchanged (bus clock balance, constraints
read again, timing repair), so the bus clock and the port budgets are
measured with the port registers on their tree. Every cell of the
structure is set dont_touch. The tree stage logs the result as FLW-0983 and
FLW-0984:

.. code-block:: text

   [INFO FLW-0980] Port stage clock pins held off the core tree: 1136
   [INFO FLW-0983] Port branch west delayed by 0 cells: gap 0.6 ps, then 0.6 ps.
   [INFO FLW-0984] Port root on clknet_0__1913_ (2 nets within 60 um), 4 delay cells;
     branch means against the core mean (ps): slow west +4.5, slow south +8.7,
     fast west -8.9, fast south -11.9.

A first version (run pc1, on the r23 netlist) also moved the port stages'
clock gates onto the branches. The tree builder built each gated net as a
tree of its own, 69 to 192 ps deep, and did not balance them against the
branch. Evening out 34 gated and ungated groups took 145 delay cells and set
the whole structure by its deepest gate, and 195 port registers still lay
over 35.7 ps at SS after the tree. That version was dropped once the lane
stages no longer gated their port registers.

1.3 Spread per lane and corner
------------------------------

The following tables give the arrival at each lane's port registers less
the core mean, in ps, from ``make port-spread-top`` (one session a corner).
Port registers are those at the ends of paths from the lane inputs and at
the starts of paths to the lane outputs. Run r23 was built at 10 threads,
run pc2 at 3 threads (FLOW_THREADS=3), so the recorded results will change
when pc2's settings are rebuilt at the pinned count of 10.

Run r23 after routing (its final layout and SPEF, before the change). The
flow's extraction counts more registers over the limit than sign-off did
(536 against 388 at FF) with the same worst lane (lane 6, -51.1 against
-49.2 ps); after the tree the same layout read at most 25.2 ps at FF and
none over.

=======  =====  ===============  ===============  ===============  ============
Lane     Regs   SS min/max       TT min/max       FF min/max       Over SS/TT/FF
=======  =====  ===============  ===============  ===============  ============
cur 0      134  -33.0/-25.7      -39.3/-32.3      -43.9/-36.5      0/8/134
cur 1      134  -34.0/-28.1      -39.4/-35.1      -44.3/-40.4      0/124/134
cur 2      134  +17.8/+22.1      +18.4/+21.2      +19.0/+20.8      0/0/0
cur 3      134  +14.3/+35.6      +14.2/+29.6      +14.5/+26.1      0/0/0
cur 4      134  +1.6/+6.5        +2.2/+5.9        +1.5/+6.8        0/0/0
cur 5      134  +5.3/+10.0       +5.3/+9.0        +4.3/+8.2        0/0/0
cur 6      134  -36.9/-23.5      -44.7/-32.4      -51.1/-37.4      12/85/134
cur 7      134  -33.6/-26.7      -37.2/-34.5      -41.8/-37.6      0/5/134
map 0       69  +3.8/+21.0       +2.5/+20.7       +1.8/+20.9       0/0/0
map 1       69  +11.8/+35.1      +8.4/+29.0       +5.7/+25.5       0/0/0
map 2       69  +2.8/+10.1       +2.7/+9.2        +2.4/+8.4        0/0/0
map 3       69  -3.5/+4.6        -2.1/+2.6        -2.9/+3.7        0/0/0
map 4       69  -2.0/+1.4        +0.1/+2.5        -0.3/+3.8        0/0/0
map 5       69  -16.5/-8.2       -13.3/-5.3       -13.5/-3.5       0/0/0
map 6       69  -16.6/-12.9      -14.0/-12.8      -14.2/-11.2      0/0/0
map 7       69  -3.6/+3.1        -2.2/+4.2        -1.8/+5.4        0/0/0
all       1624  worst 36.9       worst 44.7       worst 51.1       12/222/536
=======  =====  ===============  ===============  ===============  ============

Run pc2 after the tree (placement parasitics):

=======  =====  ===============  ===============  ===============  ============
Lane     Regs   SS min/max       TT min/max       FF min/max       Over SS/TT/FF
=======  =====  ===============  ===============  ===============  ============
cur 0       69  +6.2/+8.8        -3.5/+1.0        -7.4/-2.1        0/0/0
cur 1       69  +6.3/+10.2       -3.9/+1.8        -8.3/-1.4        0/0/0
cur 2       69  +6.3/+8.9        -5.5/-2.5        -11.2/-7.8       0/0/0
cur 3       69  +6.2/+10.3       -5.5/+0.3        -11.1/-4.0       0/0/0
cur 4       69  +6.3/+11.8       -7.3/+0.7        -14.3/-4.1       0/0/0
cur 5       69  +7.3/+9.7        -3.2/-1.2        -7.8/-5.9        0/0/0
cur 6       69  +6.1/+11.5       -2.5/+5.5        -5.9/+3.8        0/0/0
cur 7       69  +7.4/+10.0       -0.8/+3.4        -3.9/+1.5        0/0/0
map 0       69  +9.2/+10.3       -6.5/-4.0        -14.6/-11.1      0/0/0
map 1       69  +8.4/+9.1        -6.4/-5.0        -14.0/-11.8      0/0/0
map 2       69  +9.7/+11.8       -4.7/-3.1        -12.1/-9.8       0/0/0
map 3       69  +8.7/+10.9       -3.6/-1.4        -9.2/-6.4        0/0/0
map 4       69  +8.5/+11.6       -5.7/-2.7        -12.3/-8.8       0/0/0
map 5       69  +9.6/+10.8       -6.3/-4.7        -14.9/-12.1      0/0/0
map 6       69  +9.1/+10.5       -7.1/-5.2        -16.3/-13.6      0/0/0
map 7       69  +8.7/+10.1       -4.1/-1.4        -10.2/-5.9       0/0/0
all       1104  worst 11.8       worst 7.3        worst 16.3       0/0/0
=======  =====  ===============  ===============  ===============  ============

Run pc2 after routing and the ECO passes (final layout and SPEF):

=======  =====  ===============  ===============  ===============  ============
Lane     Regs   SS min/max       TT min/max       FF min/max       Over SS/TT/FF
=======  =====  ===============  ===============  ===============  ============
cur 0       69  -17.3/-12.3      -21.4/-18.3      -23.0/-19.8      0/0/0
cur 1       69  -16.0/-13.3      -21.8/-18.0      -23.3/-18.5      0/0/0
cur 2       69  -11.0/-7.8       -18.7/-16.2      -22.0/-19.6      0/0/0
cur 3       69  -10.9/-7.8       -18.5/-14.3      -21.8/-16.7      0/0/0
cur 4       69  -13.5/-8.3       -20.2/-17.3      -24.9/-20.1      0/0/0
cur 5       69  -12.9/-11.2      -19.5/-17.9      -21.9/-20.3      0/0/0
cur 6       69  -16.7/-12.1      -21.0/-14.5      -21.7/-13.6      0/0/0
cur 7       69  -15.0/-12.1      -19.0/-15.0      -19.6/-14.4      0/0/0
map 0       69  -0.2/+1.1        -13.5/-11.1      -19.9/-16.2      0/0/0
map 1       69  +1.2/+3.3        -11.3/-9.7       -17.3/-15.1      0/0/0
map 2       69  -4.2/-1.1        -16.3/-14.2      -22.4/-19.7      0/0/0
map 3       69  -4.7/-2.6        -15.0/-12.3      -19.1/-15.8      0/0/0
map 4       69  -7.9/-4.0        -18.3/-15.4      -22.7/-19.6      0/0/0
map 5       69  -9.6/-6.7        -21.7/-19.4      -28.2/-25.1      0/0/0
map 6       69  -5.0/-3.3        -19.0/-17.1      -26.3/-23.5      0/0/0
map 7       69  -8.2/-2.6        -18.6/-12.3      -22.6/-15.4      0/0/0
all       1104  worst 17.3       worst 21.8       worst 28.2       0/0/0
=======  =====  ===============  ===============  ===============  ============

1.4 Lane inputs
---------------

Every lane's port registers stayed within 8 ps of each other after
routing, and every port register within 28.2 ps of the mean at each corner,
so the structure meets the 35.7 ps limit with no register over. The whole
structure came 10 to 15 ps earlier against the mean after routing than the
tree stage foresaw, more at FF than at SS.

The worst slack of the lane inputs into their port registers, from the same
sessions, is listed in the following table (ps; r23 rows are the flow's
extraction of the r23 layout, with its sign-off figures in brackets).

=========================  ================  ==========  ===============
Figure                     r23               pc2 (tree)  pc2 (final)
=========================  ================  ==========  ===============
hold at FF                 +0.8 (-4.5)       +4.9        +20.6
hold at TT                 +16.2             +8.0        +26.9
setup at SS                -40.6 (-38.7)     +1.5        -10.0
setup at TT                +53.2             +86.3       +92.8
=========================  ================  ==========  ===============

The r23 setup miss at SS was cur_valid[6] into its port stage's clock gate,
which the rebuilt lane stages remove. In pc2 the lane inputs no longer miss
hold, but 112 lane-input endpoints miss setup at SS, worst -10.0 ps at
u_lane_pipe.g_lane[7].u_cur_port.capture_data[15]. That path carries five
hold buffers (118 ps at SS) between cur_data[463] and its port buffer:

.. code-block:: text

   320.0 1034.0 ^ input external delay
     1.3 1035.2 ^ cur_data[463] (in)
    19.9 1055.1 ^ hold20673/Y (BUFx2_ASAP7_75t_L)
    23.9 1079.1 ^ hold20674/Y (BUFx2_ASAP7_75t_R)
    24.7 1103.8 ^ hold20675/Y (BUFx2_ASAP7_75t_R)
    24.6 1128.4 ^ hold20676/Y (BUFx2_ASAP7_75t_R)
    25.2 1153.6 ^ hold20677/Y (BUFx2_ASAP7_75t_R)
    33.7 1187.3 ^ port_buffer18756/Y (BUFx3_ASAP7_75t_SL)
    85.9 1273.2 ^ u_lane_pipe.g_lane[7].u_cur_port._221_/Y (OA222x2_ASAP7_75t_R)
   -10.0   slack (VIOLATED)

The timing repair after the tree inserted 7,385 hold buffers in pc2 against
4,378 in r23, while the port registers sat 9 to 12 ps before the mean at
FF. The routed layout then put them a further 10 to 15 ps early, and the
ECO's func pass, whose margin is 20 ps (ECO_HOLD_MARGIN), kept the lane
inputs at about +20 ps of hold at FF. That pass found 4 endpoints under its
margin, inserted 2,074 hold buffers and took the setup TNS from -9,842 ps to
-1,776 ps by its own extraction (-1,274 ps after the mbist pass, worst
-174.6 ps),
against 1,577 hold buffers and a setup TNS that grew from -2,485 to
-2,697 ps in r23. The hold bought at the lane inputs is thus more than the
setup side can pay at SS. Two changes are open: aim the root of the port
tree about 10 ps late at the tree stage, so that it lands on the mean after
routing, and keep the hold repair on the lane inputs to the sign-off
uncertainty instead of the 20 ps ECO margin. Neither was run.

2 Flat timing against sign-off
==============================

2.1 Cause
---------

The own flat check read hold at the fast corner at -29.2 ps over 421
current-lane inputs, where the top's sign-off with the slices' timing views
read -4.5 ps at 10. Both read the same constraints, which take as
reference the register nearest the mean clock arrival. In sign-off each
slice is a macro and its registers do not count. Read flat, the slices'
48,000 registers count too, and the flat mean at the fast corner of r23 was
409.4 ps against 438.3 ps over the top's 22,432 registers (634.9 against
652.9 ps at SS). The reference register of the flat check lay inside slice
4, and every lane input launched 29 ps earlier than at sign-off. The same
path read both ways in a flat session of r23 at FF (func mode):

.. code-block:: text

   cur_data[236] -> u_lane_pipe.g_lane[3].u_cur_port.skid_data[44]$_DFF_P_/D
                         reference (input external delay)   capture clock   slack
   flat, mean of all     379.50 ps (slice 4 register)       484.08 ps       -26.75 ps
   flat, mean of top     409.99 ps (g_lane[7].u_map_port)    484.08 ps        +3.75 ps
   sign-off of the top   426.0 ps (g_lane[7].u_map_slice)    504.5 ps         -4.45 ps

The rest of the difference between the flat check and sign-off (8 ps on
this path) comes from the two extractions and the reference register that
each picks. The slice views' clock latency and clock-to-output play no part
on these paths, which start at a top port and end at a top register.

2.2 Fix
-------

The specification counts the top's port budgets from the mean clock
arrival at the top's registers (clock trees, section 8.1), and sign-off
takes them so. The flat check (scripts/flat_timing/flat_session.tcl) now
writes the constraints back out after reading them, and sets each port
delay that has a reference register again, with the top register nearest
the mean of the top's own registers as reference. Each session records
both means (mean_top_CLOCK_ps, mean_all_CLOCK_ps in figures.txt). The
results on the r23 views (runs/flat_timing.txt, one session at a time) are
listed in the following table.

======  ======  =======================  =======================
Mode    Corner  Before                   After
======  ======  =======================  =======================
func    FF      hold -29.2 ps, 421 ends  hold +1.3 ps
shift   FF      hold -29.3 ps, 421 ends  hold +0.7 ps
mbist   FF      hold -29.2 ps, 421 ends  hold +1.3 ps
func    SS      setup -197.6 ps, 136     setup -197.6 ps, 248
mbist   SS      setup -197.6 ps, 136     setup -197.6 ps, 248
shift   SS      setup -244.0 ps, 1       setup -227.8 ps, 1
======  ======  =======================  =======================

Hold is met in every mode at both corners. The remaining setup misses at
SS are those that sign-off also reads on r23: test_tdo (-197.6 ps flat,
listed as pending), cur_valid[6] into lane 6's port stage clock gate
(-40.8 ps flat, -38.7 ps at sign-off), u_xbar.g_ingress[6] link_entry to
check_above (-31.5 ps) and lane 6's slice stage into slice 6 (-31.5 ps).
The lane stages of the merged branch remove the first two lane paths by
design, which the flat check has not yet seen on a routed layout of them.

3 What was not run
==================

No sign-off run (``signoff run --only``) was made on the new layout, so its
port skew, slack and electrical checks are not judged there. The figures of
run pc2 come from the flow's own extraction and timer, through the spread
report, and from the ECO passes' logs. The flat check was not run on the
pc2 layout. Run pc2 was built at 3 threads from its own floorplan and
placement (commit 0a22c7e, with the spread report's count of output
startpoints widened afterwards), so its figures are not those of the pinned
count of 10. The router reported no DRC violation in pc2; the GDS was
merged but not checked. signoff/pending and the README are unchanged, and
nothing under flow/common was changed.

4 Port root aim and lane input hold (run pc3)
==============================================

4.1 Cause of the shift
----------------------

The report ``make port-wire-top`` (scripts/port_clock/wire_rc.tcl) reads
one final layout twice, first with the wire estimate of the tree stage and
then with its extracted SPEF, and gives the port structure's arrivals
against the core mean. On the final layout of run pc2 it reads as follows
(ps, one session a corner):

=========  ==========  =========  ===========  =========  ===========
Corner     Wires       Core mean  Root input   West regs  South regs
=========  ==========  =========  ===========  =========  ===========
SS         estimated   691.2      -488.9       +7.8       +9.6
SS         extracted   664.7      -464.1       -11.8      -3.1
FF         estimated   461.3      -350.7       -6.6       -11.4
FF         extracted   440.8      -331.6       -20.2      -20.3
=========  ==========  =========  ===========  =========  ===========

Both trees arrive earlier on extraction, the core mean by 26.5 ps at SS and
20.5 ps at FF. The root input keeps its absolute arrival within 2 ps, so
the tap on the core tree plays no part. The port structure below the root
gains 37 to 44 ps at SS and 28 to 33 ps at FF. Of its 344 ps below the root
at FF, 178 ps lie in the buffered run from the root to the two branch
buffers, which gains 18 to 20 ps on extraction, and the trees below the
branch buffers gain 9 to 12 ps. The tree stage's estimate therefore prices
the port structure 9 to 20 ps slower against
the core mean than extraction does (west 13.6 ps at FF and 19.6 ps at SS,
south 8.9 and 12.7 ps). The same layout gives both readings, so the shift
comes from the wire models, not from changes made in routing.

4.2 Changes
-----------

Run pc3 took two changes:

1. The port root was set late by 10 ps (averaged over SS and FF) with
   delay cells ahead of it, after the tree's timing repair rather than
   while the tree was built. Set before the repair, the lateness would be
   paid for with hold buffers on the lane inputs, whose delay at SS is
   about 1.6 times that at FF, so the lane inputs would lose setup at SS
   for every ps gained in centring.
2. The ECO holds every net from a lane input (cur_valid, cur_last,
   cur_data, map_ready) to its first registers out of the 20 ps margin's
   repair, and then repairs the lane inputs alone to a margin of their own
   (ECO_LANE_HOLD_MARGIN) where they miss it
   (flow/common/eco_lane_inputs.tcl, ECO_LANE_INPUTS in the top's
   config.mk). Run pc3 used 0 ps. The hold check keeps the constraints'
   8 ps uncertainty, and no constraint was changed. The tree stage's
   HOLD_SLACK_MARGIN (4 ps) was kept.

Run pc3 was built from a new synthesis of this branch's netlist (52,863
cells, 24,818 registers) at 4 threads (FLOW_THREADS=4), from its own
floorplan and placement. Its ECO passes after the first, its final stage
and its spread and wire reports were run by hand with the same scripts and
settings as the make recipes, after a fix to the lane input script for
the shift mode, which times no lane input. The wire report of pc3 was read
at SS only.

4.3 Results
-----------

The late root did not land on the mean. The routed port branches of pc3
took shorter routes than those of pc2 (50.7 um of M5 guides on the south
branch against 131.7 um), and ``make port-wire-top`` on the pc3 layout
reads no early shift on extraction at SS (west +27.5 ps estimated against
+24.5 ps extracted, south +36.3 against +41.5 ps). The 10 to 15 ps shift of
pc2 is therefore a property of that layout's branch routes and can't be
aimed for in advance. Map lanes 0 to 2 also came 19 to 25 ps later at SS
after routing and the ECO than at the tree stage, while the other lanes
moved by 10 ps or less. The cause was not found.

The spread report (``make port-spread-top``, TOP_RUN=pc3) gives the worst
port register against the core mean, the count over 35.7 ps, and the lane
inputs' worst slack with the count of ends under 0 ps:

==========================  =============  =============  =============
Figure                      pc2 final      pc3 tree       pc3 final
==========================  =============  =============  =============
worst port register SS      17.3, 0 over   38.2, 390      62.1, 207
worst port register TT      21.8, 0 over   21.7, 0        48.0, 206
worst port register FF      28.2, 0 over   18.7, 0        44.7, 92
lane inputs setup SS        -10.0, 112     -3.9, 55       -70.9, 258
lane inputs hold FF         +20.6          -16.5, 718     -0.2, 1
lane inputs hold SS         not read       -25.7, 320     -0.2, 1
==========================  =============  =============  =============

The tree stage figures of pc3 are taken after the late root, so its hold
there is short by the lateness, as intended. The worst setup end in pc3
is u_lane_pipe.g_lane[1].u_map_port.main_data[23], in a late map lane.
The flow's final report of pc3 reads the worst lane input hold at SS at
-5.6 ps (cur_data[304] into g_lane[4].u_cur_port.capture_data[48]).

The ECO's own lane input check read -58.1 ps in the scan_enable pass
before repair and +0.7 ps after it, -0.2 ps before the func pass and
+0.2 ps after it. Hold buffers were inserted as follows:

==========================  =========  =========
Stage                       pc2        pc3
==========================  =========  =========
tree stage repair           7,385      8,650
ECO scan_enable             10,848     2,718
ECO shift                   3,139      528
ECO func                    2,074      9
ECO mbist                   29         0
==========================  =========  =========

The design's worst setup slack after the ECO was -104.8 ps by the ECO's
extraction (pc2 -174.6 ps) and -109.7 ps with a TNS of -24,591 ps in the
final report, against -1,274 ps TNS in pc2. The router reported no DRC
violation.

4.4 Outcome and open items
--------------------------

The late root was taken out again, and the tree stage aims at the mean as
in pc2. The lane inputs keep their own ECO hold margin, set to 6 ps after
pc3, because the flow's extraction read these paths 5.3 ps better than
sign-off in run r23. That setting has not been run with the tree of pc2,
so neither the lane inputs' setup at SS nor their hold at sign-off is
known for it. With the pc2 tree most of the lane inputs' hold padding
came from the tree stage's repair and the early routed branches, not from
the ECO, so this change alone is expected to recover only part of pc2's
-10.0 ps.

The following were not done: a build of the final settings, a sign-off
run (``signoff run --only slack,clocks``) on any pc3 layout, and a look at
why map lanes 0 to 2 came late after routing. A cure of the shift itself
would need the tree stage's estimate to foretell extraction on the port
branches, which was not tried.

5 A branch per lane direction (runs r26 to r28)
===============================================

5.1 Cause
---------

On run r25 the port registers hung on one tree from a root beside the clock
multiplexer, with two edge branches. Its buffers were SLVT, because the
tree builder took them from the library of the root buffer, while the core
tree is RVT. SLVT scales less from FF to SS, so the port registers came
near the core mean at FF and early at SS (mean arrival midway between early
and late, from the final layout and its SPEF, one session a corner):

==========  ==========  ====================  ====================
Corner      Core mean   current port regs     map port regs
==========  ==========  ====================  ====================
FF          463.1 ps    -9 to -4 ps           +3 to +7 ps
SS          801.0 ps    -66 to -64 ps         -61 to -55 ps
==========  ==========  ====================  ====================

Early at SS, every lane input lost that much setup, and the shift pass of
the ECO, whose hold check at SS saw the early port registers against the
late mean, laid up to six hold buffers (245 ps at SS) on map_data outputs
that then missed setup in func mode. map_ready also carried five hold
buffers from the tree stage. With the root buffer and tree cells in RVT
(run r26), the two corners agreed, but the trunk across the die left the
port registers 35 to 47 ps late at both corners even with the root fed
straight from the multiplexer, so no tap could bring them to the mean.

5.2 Change
----------

Each lane direction now has a branch of its own (16 in all): an RVT buffer
amid the stage's registers, with the registers as its only sinks, fed by a
tap buffer beside a core tree net. For each branch every core tree net
within 60 um (up to 240 um) is scored by the offset that it gives at SS and
FF with the best count of delay cells, weighted by 0.5 ps a micron of tap
wire, and the six best are tried on the branch. The delay cells scale more
from FF to SS than the branch and the core tree do, so a tap and a count
together meet the mean at both corners. After the tree stage's timing
repair each branch is trimmed again by adding or removing delay cells.

Two trials shaped it. Run r27 connected the branches straight to the
tapped nets and started them all on the root net. The root net's slew made
every branch's own latency read 150 ps too long, and taps 500 um away read
340 ps more on their wire than estimated. Connected straight to a nearby
mid-level net, the branches' wires slowed the core tree's buffers
(clkbuf_9_4__f reached 176 ps of slew) and moved lanes 0 to 3 by 50 ps at
SS after the repair. Run r28 starts each branch on the nearest core tree
net, feeds it through a tap buffer and trims it after the repair.

Run r28 left two lanes more than 35.7 ps early at SS after routing, and
sign-off put two registers of map lane 1 at 35.707 ps late. Run r29 adds a
trim on the extracted layout to the first ECO pass
(flow/tau_top/eco_port_clock.tcl): each branch gains or loses delay cells,
and a branch still more than 10 ps late with none to take out moves its tap
buffer one level up the core tree. The pass's repair routes the changes
with its own, with no router violation. On r29 it added one cell to five
branches and moved the taps of map lanes 0 and 1, and expected every branch
within 18 ps at SS and FF:

.. code-block:: text

   [INFO FLW-0963] Port branch port_clock_cur_0: +1 delay cells, -35.8/-3.4 ps before, 16.1 ps expected.
   [INFO FLW-0964] Port branch port_clock_map_1: tap moved up to clknet_leaf_30__1913_, +3.5/+7.0 ps.
   [INFO FLW-0963] Port branch port_clock_map_5: +1 delay cells, -37.9/-1.4 ps before, 18.0 ps expected.

5.3 Results
-----------

Runs r28 and r29 are the layouts of commits ce40425 and 8de2fa6
(``make final-top abstract-top``, 10 threads, the slice of run r25
unchanged). The spread report (``make port-spread-top``) gives the port
registers against the core mean, and sign-off's slack and clocks groups
(runs/signoff_tau_top_r29.txt) judge the same layouts:

==========================  ===============  ===============  ===============
Figure                      r25 final        r28 final        r29 final
==========================  ===============  ===============  ===============
port registers SS (spread)  -66 to -55 ps    -39.9 to +35.3,  -22.2 to +13.2,
                                             107 over         0 over
port registers FF (spread)  -9 to +7 ps      -11.5 to +26.3   -10.9 to +19.4
sign-off port skew          not run          2 registers at   pass
                                             35.707 ps
sign-off setup SS           -77.7 ps, 863    -68.8 ps, 280    -72.5 ps, 331
                            ends, 18.3 ns    ends, 4.37 ns    ends, 6.01 ns
sign-off hold FF            -13.9 ps, 424    -8.1 ps, 145     -10.6 ps, 320
                            ends             ends             ends
sign-off output budgets     -1.0 ps          -1.1 ps (1)      pass
sign-off recovery           pass             -8.1 ps (1)      -5.9 ps (1)
flat timing SS / FF hold    -103.5 / -1.4    not run          -54.4 / -1.6
==========================  ===============  ===============  ===============

The r25 spread figures were read with a session of the same kind on its
final layout. Every lane's map_ready and current inputs are now timed
against port registers near the mean, and the map_data outputs carry no
hold buffers, so the map ports no longer lead. The worst setup ends of r29
are slice outputs into the clock-gate enables of the current lanes' first
stages (slice 3's cur_ready, -72.5 ps), which the port clocks do not touch,
then the lane inputs into their port registers and the crossbar egresses
into the slices. The worst hold ends are the current inputs of lane 4,
whose branch sits 20.6 ps before the mean at SS and 5.8 ps after it at FF:
no count of delay cells centres it at both, and the trim leaves such a
branch alone. The recovery miss is rst_core_n into lane 4's reset
synchronizer, whose bound of one period ignores clock latency; its route
changed with the layout.

5.4 Not run
-----------

The function group (bench, coverage, mutants, gate-level runs) and the lock
and record groups were not run on r28 or r29; the drc group is recorded in
runs/signoff_tau_top_r29.txt where it was run. The trim was not tried with
a re-tap for branches whose corners pull apart, such as lane 4's.
