=====================================================================
Run r34: the test clock's short path and faster launch flops, by ECO
=====================================================================

1 What ran
==========

Run r34 is run r33's top with two more steps in its ECO passes, built at the
flow's pinned 10 threads on this host from r33's build, whose placement and
routing it keeps: the placed DEF and the routed database equal run r33's by
checksum (3_place.def 7e641d26..., 5_route.odb 7be22024...), so the changes
below are the ECO's alone. The slice is run r31's, unchanged.

It was built twice. The first build (commit 0c1947f's flow files, final DEF
21e82bd7...) passed sign-off's slack and clocks groups as section 2 gives,
but its full sign-off run stopped on the electrical check: one cut of the
test clock's delay chains (below) had taken out the chain's last buffers,
which carried the clock 170 um to the TAP's synchronizers, and left a BUFx2
driving that wire, 323.7 ps of slew at clkbuf_35_0_0_test_clk/A at SS
against 320 ps. The run was stopped there. Commit 4d1c060 keeps each cut's
new wire within 10 um, and the second build ran the shift, functional and
mbist passes again from the first build's scan-enable pass, whose inputs
had not changed (final DEF 41079dc0...). The figures below are the second
build's unless a row says otherwise.

- **Test clock (shift pass).** The tree builder hung the core clock
  multiplexer's test input on test_clk's tree as a leaf five buffers below
  the port, and balanced the TAP's registers and the bus multiplexer against
  the core tree with three long delay chains. The core multiplexer took
  test_clk 158 ps early and 185 ps late at SS, against 39 and 48 ps for
  clk_core. In shift every core register hangs below that path, and so do
  the mission inputs, which count from the mean test_clk arrival with no
  common path to credit. The pass now feeds that input from the port's net
  through one BUFx3 (SLVT), as clk_core's input is fed, which moved it
  119.1 ps earlier at SS and 69.0 ps at FF, and takes a run of buffers out
  of each delay chain that comes closest to the same step at both corners,
  where the new wire stays within 10 um: 116.9/71.2, 120.9/72.6 and
  117.1/70.2 ps (8, 6 and 7 buffers). The core,
  bus and TAP registers keep the balance that the tree builder gave them,
  and the mean test_clk arrival moves by the step.
- **Launch flops (functional pass).** The repair may not touch the scan
  flops, and in run r33 the one setup miss left (-13.0 ps at SS) was
  launched by an RVT scan flop with 88 ps from clock to output. After the
  repair, each scan flop that launches a path under 12 ps of setup in the
  flow's timer takes the SLVT cell of the same function and size, if every
  path from it keeps 8 ps of hold: 93 flops, none refused (76 in the first
  build). The cells have
  the same footprint and pins, so nothing moves and no wire changes. The
  margin covers the flow's extraction, which read that path 8.0 ps better
  than sign-off did in run r33.

2 Results against run r33
=========================

Sign-off figures of the second build are from its full run (section 4),
those of the first build from ``signoff run signoff/tau_top.toml --only
slack,clocks`` on it; own checks from make targets on each build.

============================  =======================  =========================  =========================
Figure                        r33                      r34, first build           r34
============================  =======================  =========================  =========================
sign-off setup, SS            -13.0 ps at 1 end        +1.5 ps                    +1.6 ps
sign-off hold, func/mbist     met (+11.3 ps at SS)     met                        met (+11.8 SS, +14.0 TT,
                                                                                  +13.7 FF)
sign-off hold, shift          -7.2 ps at 27 (SS),      met (+13.2 SS, +11.0 TT,   met (+10.5 SS, +17.6 TT,
                              -0.8 (TT), -1.4 (FF)     +9.9 FF)                   +9.9 FF)
sign-off port skew, SS        41.4 ps, 365 over        41.4 ps, 312 over          41.5 ps, 328 over
                                                                                  (TT 22.2, FF 16.7)
sign-off electrical           pass                     slew 323.7 ps at one pin   pass
own flat timing, SS           setup -6.8 ps at 45;     met in every mode          setup -4.1 ps at 3 lane
                              shift hold -10.9 at 33   (+0.3 setup, +7.3 shift    inputs; hold met (shift
                                                       hold)                      +7.2)
own static IR, 1.25 x peak    VSS 3.07% west edge,     the same                   VSS 3.07% west edge,
                              hub 2.74% / 2.76%                                   hub 2.75% / 2.76%
SLVT share, top routed        14.6%                    14.8%                      14.7%
scan flush, capture, reset,   pass                     pass                       pass
BIST through the TAP
equivalence, routed           pass                     pass                       pass
============================  =======================  =========================  =========================

The mean test_clk arrival in shift at SS went from 0.891 ns to 0.766 ns,
within 3 ps of the clk_core mean in func (0.763 ns).

The static drop is unchanged because the ECO's cells are few and the
swapped flops draw about what the old ones did; the west-edge and hub peaks
come from cells that this run did not move.

3 Port skew: what limits it
===========================

The flow's table of the port branches (``make port-spread-top``) reads the
router's extraction, and on this layout it puts every register within
35.5 ps of the core mean at SS. Sign-off reads 41.4 ps. The two
extractions differ (tools/README.rst, section 5): read with sign-off's own
SPEF of this layout, the same table gives sign-off's figures (mean
763.8 ps, worst +41.5 ps). So the ECO's trim, which aims each branch on the
router's extraction, leaves the late branches 8 to 10 ps later than it
aims.

With sign-off's parasitics, the flow's timer gives each lane the figures
below (one corner a session; offsets of the port registers from the core
mean, and the worst setup of the lane's inputs at SS and hold at FF, in
ps):

========  ===============  ===============  ===========  =========
Lane      SS offset        FF offset        input setup  input hold
                                            at SS        at FF
========  ===============  ===============  ===========  =========
cur 0     +39.6 to +41.5   +8.0 to +10.1    +9.7         +5.3
cur 1     +24.6 to +25.7   -1.5 to -0.2     +12.5        +9.5
cur 2     +28.1 to +28.9   -9.2 to -7.6     +4.5         +20.8
cur 3     +23.7 to +25.9   -9.9 to -7.7     +1.4         +25.3
cur 4     +33.7 to +36.5   -1.4 to +5.1     +3.8         +7.2
cur 5     +34.7 to +35.8   -5.7 to -4.6     +3.1         +12.2
cur 6     +31.9 to +35.5   +0.3 to +2.0     +8.9         +7.4
cur 7     +38.7 to +40.3   +2.7 to +4.4     +8.2         +10.2
map 0     +14.1 to +15.1   -8.1 to -6.8     +18.1        +10.4
map 1     +36.5 to +37.6   +1.6 to +3.0     +15.0        +25.7
map 2     +37.4 to +39.7   +4.8 to +6.8     +19.9        +26.1
map 3     +33.5 to +36.5   -7.3 to -4.2     +3.7         +25.5
map 4     +21.5 to +23.6   -10.6 to -7.8    +5.3         +32.5
map 5     +6.9 to +11.8    -16.7 to -11.0   +18.7        +23.8
map 6     +25.1 to +27.0   -7.5 to -5.5     +10.2        +28.0
map 7     +33.2 to +34.1   -0.7 to +0.4     +7.9         +17.9
========  ===============  ===============  ===========  =========

Every lane over the limit at SS has input setup left, and an earlier clock
gains input hold at FF, so the miss is one of aim, not of room. A probe on
this layout (not part of the flow) timed it on sign-off's SPEF and swapped
the threshold voltage of branch buffers (RVT to LVT, LVT to SLVT) one at a
time, each swap kept only if the design's worst setup and hold stayed at or
above the lesser of their value before and 0.5 ps, against a limit of
35.0 ps. Nine swaps brought cur 0, cur 6, cur 7, map 1, map 2 and map 7
within 35.0 ps. cur 4, cur 5 and map 3 (35.8 to 36.5 ps) stayed over: every
swap on them took the worst setup of the design under 0.5 ps in the flow
timer. That timer reads the port budgets about 3 ps tighter than sign-off
(its worst setup on this layout is -1.2 ps at cur_ready[0], where
sign-off's is +1.5 ps elsewhere), since the constraints take the budget's
reference register as the one nearest the mean arrival, and the two timers
pick different registers: the flow's timer
u_xbar.g_dest[6].u_dest.g_queue[0].g_slot[0].entry[43], sign-off
u_xbar.g_dest[6].u_dest.g_queue[7].g_slot[0].entry[61]. The probe's swaps are not in this layout.

4 Full sign-off
===============

The full run with ``--record`` on commit e66136f, on the second build, took
5,681 s (runs/signoff_tau_top.txt) and ended SIGNOFF FAIL on one item
outside the pending list: levels, since the clone's build folder held no run
of the slice's own, which the command needs to accept the slice's GDS. With
the slice's full run on the same GDS (from run r33's build, slice GDS
checksum 2b1cdb54...) placed in build/signoff/tau_slice, ``--only levels``
gave OPEN (the slice's verdict is OPEN, on its die-area goal). The same
missing run left the slices' power out of the full run's power and ir
checks (27.3 mW for the block); section 5 gives those checks run again with
the slice's run in place. Every other item passed or was open on its
pending row: port skew at SS and the die-area goal. Slack, electrical,
crossings, mutants (top 27 of 30 and 20 of 20), drc on the default draw
(750 of 3,750 windows) and lvs passed.

5 Power and ir with the slice's run in place
============================================

``--only power,ir,levels --record`` on the same build, with the slice's run
in build/signoff/tau_slice, took 1,333 s: power passes with 584.8 mW for the
block (each slice at the 69.68 mW of its own run), ir passes with 2.24% on
VDD and 1.96% on VSS against 2.5%, and levels is OPEN. Its power figure
replaces the full run's in runs/signoff.csv.
