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

The specification, interface, integration notes and review table are in
`doc/`. The tools that run each step, and their versions, are listed in
`tools/README.rst`.

## Status against the targets

The top's figures come from run r25, the layout that this commit builds, with
the sign-off command's slack, electrical, parasitics, corners, logic and
layout groups and the own checks run on it; the top's full sign-off run with
the function and deck groups was last made on run r23
(runs/signoff_tau_top.txt). The slice's figures come from its full sign-off
run on the layout that this commit builds (SIGNOFF PASS). Timing is at the
slow corner (SS, 0.63 V, 100 C) and the fast corner with extracted
parasitics, propagated clocks, 5% derates and 21 ps setup and 8 ps hold
uncertainty. Figures that pass through an SRAM rest on its typical-only
timing view and are estimates, and so are power and IR drop.

| Target | Required | Measured | Where |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, every check, mode and corner; the die-area goal is listed open | sign-off, slice |
| Sign-off, top | SIGNOFF PASS | **not signed off**: slack misses (r25); full run last on r23 | runs/flow_top_r24.rst, runs/signoff_tau_top.txt |
| Core clock, slice | 714 ps | +19.6 ps setup, +9.6 ps hold | sign-off slack |
| Core clock, top | 714 ps | setup **-77.7 ps** at 863 endpoints at SS and hold **-13.9 ps** at 424 endpoints at FF, all map_ready into the rebuilt map ports; map_data[433] 1.0 ps over its output budget (r25) | sign-off slack |
| test_tdo output budget | 5 ns | met: test_tdo is now launched on the rising edge (embedded TAP) | sign-off slack |
| Placed timing, top | within 5% (-36 ps) | -3.2 ps setup, +5.3 ps hold (r25) | `make place-timing` |
| Frame time, balanced ranges | 7N + M + 400 | 7,378 cycles for N = 1,010, M = 929 (bound 8,399) | bench run workload |
| Crossbar latency, no contention | at most 8 cycles | 8 cycles | hub bench |
| Slice utilization | 63% routed | **61.7%** on r25's tile; 63.2% on the tile 12 rows lower (run outline), on which the top now routes clean (run grid), not yet signed off | `make check-routed` |
| Die area goals | slice 25,150, top 363,500 um^2 | **25,627** and **369,841** um^2 (open) | sign-off goals |
| Top channels | at most 12 um | 11.814 to 12.000 um | `make check-routed` |
| SLVT share | at most 28% | slice 5.4%, top 3.6% (placed) | `make place-timing` |
| Port register skew, top | 35.7 ps | own tree for the port registers; 28.2 ps at worst on its first build (pc2); not judged by sign-off on r25 | runs/flow_top_port_clock.rst |
| IR drop at the workload, top | 2.5% | 3.33% / 2.88% on r23; on r25's grid not yet judged with the slices drawing their power (a run without the slice's own run read 0.66%), expected within the limit from the own check | sign-off ir |
| Static IR at 1.25 x peak, slice | 0.5% | 0.33% VDD, 0.31% VSS (r25) | `make static-ir` |
| Static IR at 1.25 x peak, top | 2.5% | every slice tile under 1%, hub VDD 1.99%, hub VSS **2.95%** (r25) | `make static-ir` |
| Scan | chains flushed, capture shown | per-chain patterns and shift-capture-shift pass on both routed netlists (r25) | `make gate` |
| Reset, four-state | no control output unknown | pass on the routed netlists and the RTL; the whole top bench passes in four states | `make gate`, runs/bench_four_state.rst |
| BIST through the TAP, routed | pass, faulty macro reported | pass; the planted fault shows as its status bit (r25) | `make gate` |
| Equivalence | netlists equal the RTL | synthesized and routed netlists of both levels proved (r25) | `make equiv-final-top` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 20 of 20; slice 28 and 18 | sign-off mutants |
| Size | about 225,000 cells with 8 slices (planned size corrected to the first synthesis; first estimate 305,000) | 8 x 21,910 slice cells and 54,924 at the top at synthesis, against ceilings of 43,000 and 100,000 | sign-off size |

## What is closed and what is open

Closed in this pass: the lane port stages take no input into a clock-gate
enable, every current lane has a stage behind its FIFO, the crossbar's
boundary compares are split over two registers (8 cycles slice to slice),
test_tdo is launched on the rising edge as an embedded TAP's output, the port
registers have a clock tree of their own, the slice's M5 straps keep clear of
the SRAM pin edges and its macro clock buffers are spread (slice IR 0.33%),
the top grid has wider M9 groups and doubled M7 and M5 (own IR check now
models the slices' supply pins as drawn; drop split by layer in
runs/ir_split.rst), the flat timing check counts port budgets from the top's
own registers, scan flush with per-chain patterns and a shift-capture-shift
check, hand-off views with a manifest, and the make signoff summary.

Open, each with its figure in `signoff/pending`:

- Setup at the top: the rebuilt map port lets map_ready select all 66 output
  flops, and 863 endpoints miss by up to 77.7 ps at SS (run r25). The map
  port needs a structure in which map_ready reaches few loads.
- The lower slice tile: the top now routes on it with no overflow and no
  router violation (run grid, runs/flow_top_outline.rst), but neither level
  has been signed off on it, so both die-area goals and the 63% utilization
  stay open until that run. The flow's final report on it reads setup
  -243.5 ps, against -102.2 ps on the old outline, mostly on the lane ports.
- Hold at FF: -13.9 ps at 424 endpoints (map_ready into the map ports) and
  map_data[433] 1.0 ps over its output budget at SS.
- IR: the own check at 1.25 times both peaks misses only in the hub on VSS
  (2.95%); sign-off's ir, clocks and drc checks have not been run on the
  new grid and clock tree, and the top's full sign-off run was not repeated.
- The slice's sign-off deck samples its windows: 107 of 270 were drawn over
  three seeds, the macro rows rarely.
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
146.610 um; top die an L polygon of 275,789 um^2 in a bounding box
of 744.024 x 487.698 um, the notch from (195.006, 329.106) to the north-east
corner; channels 11.904 to 12.000 um. The routed slice fills 63.2% of its
core (run outline), and the top on this tile routes with no violation (run
grid, runs/flow_top_outline.rst); the figures in the table above are those
of run r25 on the earlier tile of 149.850 um until sign-off is run again.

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
