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

The specification, interface, integration notes, power grid and review table
are in `doc/`. The tools that run each step, and their versions, are listed
in `tools/README.rst`.

## Status against the targets

Release 1.0 builds the layouts of run r31. They matched by checksum in
three builds: run r31 itself (57eb422), a local run of `make ci` and the
release run of `make signoff` (both from clean checkouts of baf9363, whose
flow inputs this commit keeps). The figures come from the release run
(runs/signoff_release.rst) and from the local run of `make ci`. Timing is at the slow corner (SS, 0.63 V, 100 C) and the fast
corner with extracted parasitics, propagated clocks, 5% derates and 21 ps
setup and 8 ps hold uncertainty. Figures that pass through an SRAM rest on
its typical-only timing view and are estimates, and so are power and IR
drop.

| Target | Required | Measured (run r31) | Where |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF OPEN**: every check, mode and corner passes; the die-area goal is open | runs/signoff_release.rst |
| Sign-off, top | SIGNOFF PASS | **not signed off**: setup, hold, recovery and port skew miss (below), and the record of figures is stale | runs/signoff_release.rst |
| Core clock, slice | 714 ps | +21.9 ps setup, +9.2 ps hold | sign-off slack |
| Core clock, top | 714 ps | setup **-37.8 ps** at 131 endpoints at SS (slice 6's xb_tx_valid into the crossbar's empty flag, map_ready[0] into lane 0's map port, current-lane inputs), hold **-4.5 ps** at 63 endpoints at FF (map_ready[5], current-lane inputs), recovery **-2.5 ps** at rst_core_n into one lane synchronizer; every output budget met | sign-off slack |
| test_tdo output budget | 5 ns | met: test_tdo is launched on the rising edge (embedded TAP) | sign-off slack |
| Placed timing, top | within 5% (-36 ps) | +29.3 ps setup, +4.3 ps hold | `make place-timing` |
| Frame time, balanced ranges | 7N + M + 400 | 7,378 cycles for N = 1,010, M = 929 (bound 8,399) | sign-off bench |
| Crossbar latency, no contention | at most 8 cycles | 8 cycles | hub bench |
| Slice utilization | 63% routed | **61.7%**; a tile 12 rows lower routed at 63.2%, and the top on it routed clean only with setup 141 ps worse (runs r24, grid) | `make check-routed`, runs/flow_top_outline.rst |
| Die area goals | slice 25,150, top 363,500 um^2 | **25,627** and **369,841** um^2 (open) | sign-off goals |
| Layout rules | no class beyond a stock block's | pass on the default draw at both levels (slice 54 of 270 windows, top 750 of 3,750) | sign-off drc |
| Top channels | at most 12 um | 11.814 to 12.000 um | `make check-routed` |
| SLVT share | at most 28% | slice 9.5% and top 13.5% routed, top 4.3% placed | `make place-timing`, `make check-routed` |
| Port register skew, top | 35.7 ps | **36.8 ps** at FF in lane 5's map port (24 of 1,104 registers over); every other lane and corner within the limit | sign-off clocks, runs/flow_top_r31.rst |
| IR drop at the workload, top | 2.5% | pass | sign-off ir |
| Static IR at 1.25 x peak, slice | 0.5% | 0.33% VDD, 0.31% VSS | `make static-ir`, doc/images/tau_slice_ir_*.png |
| Static IR at 1.25 x peak, top | 2.5% | every slice tile under 1.5%; hub VSS **2.65%**, channel east of the hub VDD **2.66%** | `make static-ir`, doc/images/tau_top_ir_*.png |
| Static IR, both levels added | 3% | at most 1.76% VDD and 1.60% VSS at the slices' supply pins | `make static-ir` |
| Scan | chains flushed, capture shown | per-chain patterns and shift-capture-shift pass on both routed netlists | `make gate` |
| Reset, four-state | no control output unknown | pass on the routed netlists and the RTL; the whole top bench passes in four states | `make gate`, runs/bench_four_state.rst |
| BIST through the TAP, routed | pass, faulty macro reported | pass; the planted fault shows as its status bit | `make gate` |
| Equivalence | netlists equal the RTL | synthesized and routed netlists of both levels proved | `make equiv-final-top` |
| Flat timing of the hierarchy | every mode at SS and FF | hold met in every mode; setup at SS **-33.1 ps** at 415 endpoints in func and mbist | `make flat-timing` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 20 of 20; slice 28 and 18 | sign-off mutants |
| Size | about 225,000 cells with 8 slices (planned size corrected to the first synthesis; first estimate 305,000) | 8 x 21,910 slice cells and 55,960 at the top at synthesis, against ceilings of 43,000 and 100,000 | sign-off size |

## What is closed and what is open

Closed in this pass: the last current stage of every lane keeps the slice's
ready off its clock gates, the port branches' tap wires are repeated and each
direction's branches are aimed per corner, and the lane inputs' hold cells
are SLVT only (runs/flow_top_r31.rst). Setup at the top went from -72.5 ps
at 331 endpoints to -37.8 ps at 131, hold at FF from -10.6 ps at 320 to
-4.5 ps at 63, and flat timing now meets hold in every mode. Closed earlier:
the lane port stages take no input into a clock-gate enable, the crossbar's
boundary compares are split over two registers (8 cycles slice to slice),
test_tdo is launched on the rising edge, the slice's M5 straps keep clear of
the SRAM pin edges and its macro clock buffers are spread, the top grid has
wider M9 groups and doubled M7 and M5, and the benches take their port lists
from includes generated from the RTL.

Open, each with its figure and the attempts made on it in `signoff/pending`:

- Setup at SS, 131 endpoints, worst -37.8 ps. A lane input's budget counts
  from the reference register's late clock with no credit for the common
  tree, and lane 0's map port stands about 165 um of channel from its pins.
  Four attempts are recorded (runs r25, r29, r30a to r30f, r31). Trial run
  r32 (runs/flow_top_r32.rst, branch `trial32`, 4 threads) holds the staged
  map lanes' ports at their pins and moves rst_core_n to the south-west
  corner: sign-off setup -13.0 ps at one endpoint, recovery and func hold
  met, shift hold -7.2 ps at 27 endpoints. It is not in this release,
  because it has not been rebuilt at the pinned thread count nor run
  through the other checks.
- Hold at FF, 63 endpoints, worst -4.5 ps, and port skew of lane 5's map
  branch at FF, 1.1 ps over. The branch comes late at FF alone, where the
  ECO's trim may not take its tap up the tree without taking setup from
  map_ready[5] at SS.
- Recovery of rst_core_n into lane 4's current-lane synchronizer, -2.5 ps.
  Its buffered route runs about 1,150 um from the north edge; run r32 meets
  it with the pin at the south-west corner.
- Static IR at 1.25 times both peaks: the hub's VSS at 2.65% and the
  channel east of the hub on VDD at 2.66%, at clusters of clock buffers,
  against 2.5%. M8 and M9 are already filled.
- The lower slice tile, and with it both die-area goals and the 63%
  utilization: three attempts did not route or lost 141 ps of setup
  (runs lowered, r24, grid).
- Flat timing: setup at SS -33.1 ps at 415 endpoints, the same lane inputs
  as sign-off's setup miss.
- Mutants: three survivors at the top and four in the slice (two of its 30
  general mutants and two of its 20 control mutants), listed in the sign-off
  mutants notes. The slice's mutants pass in a full run with the slice's
  own bench; at a release only the design's bench counts, and it catches 25
  of 30 (83.3% against 85%).
- The slice's deck draws 54 of its 270 windows a run, weighted by signal
  wire. Four runs with different seeds drew 107 windows, on the lowered
  tile (runs/flow_slice_outline.rst); most windows over the macro rows and
  their pin edges were never drawn, so the slice is not shown clean over
  every window. The release runs used the default draw.

## RTL freeze

The RTL was frozen at commit `f2d687f`. Changes since, each with the report
that called for it: the lane port stages rebuilt and the far lanes given
stages (sign-off slack of run r23, cur_valid into a clock-gate enable); every
current lane given a stage behind its FIFO (global-route timing of run r24);
the crossbar compares split over two registers (sign-off slack of run r23,
the ingresses' range compares); test_tdo launched on the rising edge (review
finding R26, sign-off slack of run r23); the last current stage of each lane
built with LATE_READY, so that the slice's cur_ready selects data ahead of
the registers instead of driving the stage's clock-gate enables (sign-off
slack of run r29, slice 3's cur_ready into lane 3's stage clock gate,
-72.5 ps; commit e492897). After each change the RTL, the reference model,
the top bench and the hub bench were rerun.

The outline that the slice and the channels give is: slice tile 171.018 x
149.850 um; top die an L polygon of 281,084 um^2 in a bounding box
of 744.024 x 497.082 um, the notch from (195.006, 335.418) to the north-east
corner; channels 11.814 to 12.000 um.

## Release 1.0

Release 1.0 hands the design over on run r31 with the misses above listed,
not signed off at the top.

- Both levels build from this checkout with `make` to GDS, with the
  hand-off views of `make handoff` (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, SDC by mode, routed databases) and their manifest
  (doc/handoff_manifest.rst).
- The slice's sign-off is OPEN on its die-area goal alone. The top's
  sign-off misses setup by up to 37.8 ps at SS on lane inputs and one
  crossbar flag, hold by up to 4.5 ps at FF, recovery by 2.5 ps, and port
  skew by 1.1 ps at FF. `signoff run --release`, which allows nothing open,
  fails on the slice on its mutants at the release's bar and its die-area
  goal, and on the top on the listed misses, the slice's verdict and the
  stale record of figures (runs/signoff_release.rst).
- The top's figures in runs/signoff.csv are still those of run r23, so its
  record check fails: the run with `--record` on run r31 was ended by the
  host's memory limit and has to be made again on its own.
- The own checks of the exit criteria pass except static IR at the top,
  flat setup timing and the slice's routed utilization, whose figures are
  above; `make signoff` prints one
  verdict for each (runs/signoff_release.rst).
- Since the previous records: the closure changes of run r31 were merged, the
  pending list carries run r31's figures and attempts, and the top's scan
  chain ends in the crossbar's slot registers are listed for the crossing
  check.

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
(runs/signoff_release.rst), because with the rest it would take CI close to
its time limit. A miss that an own check finds counts as listed only where
`signoff/pending` names it. Other targets: `make bench`, `make final-top`,
`make handoff`, `make signoff`.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at both levels signs the design off. It also needs the
OpenROAD flow scripts with the ASAP7 platform, Verilator, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Build results go to `build/`, which starts empty.
