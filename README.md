# Windflower-TAU

Windflower-TAU is the temporal alignment unit of an automotive lidar
perception SoC. Once per lidar frame it moves a voxel map, kept sorted by
30-bit Morton key, into the current vehicle frame with a 3x3 rotation and a
translation, sends every entry through an 8x8 crossbar to the slice that owns
its key range, radix-sorts it in five passes and merge-joins it with the
already sorted current frame. It is built in ASAP7 for 1.4 GHz as two
hardened levels: `tau_slice` (sixteen 256x64 SRAMs and the sort and merge
engine, placed eight times) and `tau_top` (crossbar hub, lane pipelines,
registers, memory BIST controller and TAP) on an L-shaped die with a
bump-fed power grid.

<img src="doc/images/tau_top_routed.png" width="460" alt="Routed top level: eight slices around the hub tile, notch at the north-east">
<img src="doc/images/tau_top_ir_VSS.png" width="370" alt="Static VSS drop of the top at the BIST peak, red at 2.5%: the hot spot lies in the hub's east half">

The specification, interface, integration notes and review table are in
`doc/`. The tools that run each step, and their versions, are listed in
`tools/README.rst`.

## Status against the targets

The top's figures come from run r29, the layout that commit 8de2fa6 builds
and this commit builds unchanged, with the sign-off command's slack, clocks,
electrical, parasitics, corners, logic and layout groups and the own checks
run on it, and its drc group (runs/signoff_tau_top_r29.txt); the top's full
sign-off run with the function group was last made on run r23
(runs/signoff_tau_top.txt). The slice's figures come from its full sign-off
run on the layout that this commit builds (SIGNOFF PASS). Timing is at the
slow corner (SS, 0.63 V, 100 C) and the fast corner with extracted
parasitics, propagated clocks, 5% derates and 21 ps setup and 8 ps hold
uncertainty. Figures that pass through an SRAM rest on its typical-only
timing view and are estimates, and so are power and IR drop.

| Target | Required | Measured | Where |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, every check, mode and corner; the die-area goal is listed open | sign-off, slice |
| Sign-off, top | SIGNOFF PASS | **not signed off**: slack misses (r29); full run last on r23 | runs/signoff_tau_top_r29.txt, runs/signoff_tau_top.txt |
| Core clock, slice | 714 ps | +19.6 ps setup, +9.6 ps hold | sign-off slack |
| Core clock, top | 714 ps | setup **-72.5 ps** at 331 endpoints at SS (slice outputs into the current lanes' stage clock gates, lane inputs, crossbar egresses), hold **-10.6 ps** at 320 endpoints at FF (current-lane inputs), recovery **-5.9 ps** at rst_core_n into one lane synchronizer; every output budget met (r29) | sign-off slack |
| test_tdo output budget | 5 ns | met: test_tdo is now launched on the rising edge (embedded TAP) | sign-off slack |
| Placed timing, top | within 5% (-36 ps) | -3.2 ps setup, +5.3 ps hold (r29) | `make place-timing` |
| Frame time, balanced ranges | 7N + M + 400 | 7,378 cycles for N = 1,010, M = 929 (bound 8,399) | bench run workload |
| Crossbar latency, no contention | at most 8 cycles | 8 cycles | hub bench |
| Slice utilization | 63% routed | **61.7%**; a tile 12 rows lower routed at 63.2%, and the top on it routed clean only with setup 141 ps worse (runs r24, grid) | `make check-routed`, runs/flow_top_outline.rst |
| Die area goals | slice 25,150, top 363,500 um^2 | **25,627** and **369,841** um^2 (open) | sign-off goals |
| Layout rules, top | no class beyond a stock block's | pass on two draws of 750 of the 3,750 windows (default and seed 1, r29) | sign-off drc |
| Top channels | at most 12 um | 11.814 to 12.000 um | `make check-routed` |
| SLVT share | at most 28% | slice 5.4%, top 3.6% placed and 9.6% routed (r29) | `make place-timing`, `make check-routed` |
| Port register skew, top | 35.7 ps | pass at every corner: a clock branch per lane direction, trimmed on the extracted layout; -22.2 to +13.2 ps at SS and -10.9 to +19.4 ps at FF (r29) | sign-off clocks, runs/flow_top_port_clock.rst |
| IR drop at the workload, top | 2.5% | pass with the slices drawing their own run's power (r28, r29) | sign-off ir |
| Static IR at 1.25 x peak, slice | 0.5% | 0.33% VDD, 0.31% VSS (r29) | `make static-ir`, doc/images/tau_slice_ir_*.png |
| Static IR at 1.25 x peak, top | 2.5% | every slice tile under 1.5%, channels 2.26%, hub VDD 1.99%, hub VSS **2.92%** (r29) | `make static-ir`, doc/images/tau_top_ir_*.png |
| Scan | chains flushed, capture shown | per-chain patterns and shift-capture-shift pass on both routed netlists (r29) | `make gate` |
| Reset, four-state | no control output unknown | pass on the routed netlists and the RTL; the whole top bench passes in four states | `make gate`, runs/bench_four_state.rst |
| BIST through the TAP, routed | pass, faulty macro reported | pass; the planted fault shows as its status bit (r29) | `make gate` |
| Equivalence | netlists equal the RTL | synthesized and routed netlists of both levels proved (r29) | `make equiv-final-top` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 20 of 20; slice 28 and 18 | sign-off mutants |
| Size | about 225,000 cells with 8 slices (planned size corrected to the first synthesis; first estimate 305,000) | 8 x 21,910 slice cells and 54,924 at the top at synthesis, against ceilings of 43,000 and 100,000 | sign-off size |

## What is closed and what is open

Closed in this pass: each lane direction's port registers hang on a clock
branch of their own, tapped from the core tree near them through a tap
buffer and trimmed on the extracted layout, so that the port registers sit
within 35.7 ps of the core mean at every corner (sign-off clocks pass). The
map ports no longer lead the setup list, the map_data outputs carry no hold
buffers and meet their budget, and the own flat timing misses fell from
-103.5 ps at 1,223 endpoints to -54.4 ps at 573 (runs/flow_top_port_clock.rst,
section 5). Sign-off's ir group passes with the slices drawing their own
power. The testbenches take their port lists from includes generated from
the RTL (scripts/bench_ports.py), and the static IR maps are drawn as
pictures (`make ir-map`). Closed earlier: the lane port stages take no
input into a clock-gate enable, the crossbar's boundary compares are split
over two registers (8 cycles slice to slice), test_tdo is launched on the
rising edge, the slice's M5 straps keep clear of the SRAM pin edges and its
macro clock buffers are spread, and the top grid has wider M9 groups and
doubled M7 and M5.

Open (each miss has its figure in `signoff/pending`):

- Setup at the top: 331 endpoints miss by up to 72.5 ps at SS (run r29).
  The worst are slice outputs into the clock-gate enables of the current
  lanes' first stages, timed against the gate's early clock, then the lane
  inputs and the crossbar egresses into the slices.
  Run r31 (branch `close`, not merged: runs/flow_top_r31.rst) keeps the
  slice's ready off the last current stage's clock gates, repeats the port
  branches' tap wires and mends the lane inputs' hold with SLVT buffers;
  its sign-off slack group alone reads setup -37.8 ps at 131 endpoints,
  hold -4.5 ps and recovery -2.5 ps. Its other groups and the own checks
  were not run, so main still builds run r29. Placement regions for the
  lane ports and the far slices' links were tried (r30a to r30f) and did
  not route.
- Hold at FF: 320 current-lane inputs miss by up to 10.6 ps, worst in lane
  4, whose port branch is early at SS and late at FF; the flow's extraction
  reads these paths about 10 ps better than sign-off.
- Recovery: rst_core_n into lane 4's reset synchronizer misses by 5.9 ps.
- The lower slice tile: the top routes on it with the crossbar held in the
  hub, but its setup after the ECO is 141 ps worse (runs/flow_top_outline.rst),
  so the tile stays at 149.850 um and both die-area goals and the 63%
  utilization are open.
- IR: the own check at 1.25 times both peaks misses only in the hub on VSS
  (2.92%), at a hot spot under a VDD bump column, 50 um from the VSS columns
  on either side (doc/images/tau_top_ir_VSS.png).
- The top's deck (drc group) passed on run r29 on two draws of 750 of its
  3,750 windows (default and seed 1), with no marker outside the classes
  that stock blocks break too (run r23 had ten M4.S.2 markers inside slices
  1 and 7); further draws are recorded in runs/signoff_tau_top_r29.txt where
  they were run. The slice's deck samples its windows too (107 of 270 drawn
  over four runs).
- Seven mutants survive with reasons given in the benches' limits tables.

## RTL freeze

The RTL was frozen at commit `f2d687f`. Changes since, each with the report
that called for it: the lane port stages rebuilt and the far lanes given
stages (sign-off slack of run r23, cur_valid into a clock-gate enable); every
current lane given a stage behind its FIFO (global-route timing of run r24);
the crossbar compares split over two registers (sign-off slack of run r23,
the ingresses' range compares); test_tdo launched on the rising edge (review
finding R26, sign-off slack of run r23).

The outline that the slice and the channels give is: slice tile 171.018 x
149.850 um; top die an L polygon of 281,084 um^2 in a bounding box
of 744.024 x 497.082 um, the notch from (195.006, 335.418) to the north-east
corner; channels 11.814 to 12.000 um. The routed slice fills 61.7% of its
core; a tile 12 rows lower was built twice (run r24 and run grid), and the
top on it missed routing once and setup by 141 ps more the second time. No
RTL changed in this pass.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs lint, the model and script tests, the unit and hub benches,
synthesis and equivalence of both levels, the flow of both levels to GDS with
their views, the placed-timing, floorplan and routed-layout checks, the
equivalence of the routed netlists, the gate-level simulations, flat timing,
the hand-off views, the static IR check, the slice's full sign-off run, and
the top's sign-off checks outside the function and deck groups. The top's
full run, with the function and deck groups, is made and recorded outside CI
(runs/signoff_tau_top.txt), because with the rest it would take CI close to
its time limit. A miss that an own check finds counts as listed only where
`signoff/pending` names it. Other targets: `make bench`, `make final-top`,
`make handoff`, `make signoff`.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at both levels signs the design off. It also needs the
OpenROAD flow scripts with the ASAP7 platform, Verilator, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Build results go to `build/`, which starts empty.
