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

This tree builds the layouts of run r33 (runs/flow_top_r33.rst): the slice
of run r31, unchanged by checksum, and a top whose staged map lanes hold
their ports at the pins, with rst_core_n taken in at the south-west corner.
Its figures come from runs on one build, whose top matched trial run r32
by checksum: the run of `.ci/run` on a clean clone of 2035a1e (own checks,
the slice's full sign-off, the top's sign-off checks), the top's full
sign-off run with `--record` on 9181e61 (runs/signoff_tau_top.txt), and the
slice's full and release runs on 3127de3 with its own testbench as its
design bench (runs/signoff_tau_slice.txt, runs/signoff_slice_bench.rst).
`make signoff` has not been run on this tree; its last run, on release 1.0
(run r31), is in runs/signoff_release.rst. Timing is at the slow corner (SS, 0.63 V, 100 C)
and the fast corner with extracted parasitics, propagated clocks, 5%
derates and 21 ps setup and 8 ps hold uncertainty. Figures that pass
through an SRAM rest on its typical-only timing view and are estimates, and
so are power and IR drop.

| Target | Required | Measured (run r33) | Where |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF OPEN**: every check, mode and corner passes; the die-area goal is open. `--release` fails on that goal alone | runs/signoff_tau_slice.txt, runs/signoff_slice_bench.rst |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF OPEN**: every miss is on the pending list (setup, shift hold, port skew, the die-area goal, and the slice's open verdict); every other check passes | runs/signoff_tau_top.txt |
| Core clock, slice | 714 ps | +21.9 ps setup, +9.2 ps hold | sign-off slack |
| Core clock, top | 714 ps | setup **-13.0 ps** at one endpoint at SS (lane 3's first current stage into slice 3's cur_last); hold met in func and mbist at every corner, in shift **-7.2 ps** at 27 endpoints at SS (map_ready[3] into lane 3's map port), -0.8 ps at 7 at TT, -1.4 ps at 1 at FF; recovery met; every output budget met | sign-off slack |
| test_tdo output budget | 5 ns | met: test_tdo is launched on the rising edge (embedded TAP) | sign-off slack |
| Placed timing, top | within 5% (-36 ps) | +24.1 ps setup, +4.0 ps hold | `make place-timing` |
| Frame time, balanced ranges | 7N + M + 400 | 7,378 cycles for N = 1,010, M = 929 (bound 8,399) | sign-off bench |
| Crossbar latency, no contention | at most 8 cycles | 8 cycles | hub bench |
| Slice utilization | 63% routed | **61.7%**; a tile 12 rows lower routed at 63.2%, and the top on it routed clean only with setup 141 ps worse (runs r24, grid) | `make check-routed`, runs/flow_top_outline.rst |
| Die area goals | slice 25,150, top 363,500 um^2 | **25,627** and **369,841** um^2 (open) | sign-off goals |
| Layout rules | no class beyond a stock block's | pass on the default draw at both levels (slice 54 of 270 windows, top 750 of 3,750) | sign-off drc |
| Top channels | at most 12 um | 11.814 to 12.000 um | `make check-routed` |
| SLVT share | at most 28% | slice 9.5% and top 14.6% routed, top 3.5% placed | `make place-timing`, `make check-routed` |
| Port register skew, top | 35.7 ps | **41.4 ps** at SS in func and mbist (365 of 1,104 registers over, worst lane 0's current-lane reset synchronizer); TT 22.1 ps and FF 16.7 ps | sign-off clocks, runs/flow_top_r33.rst |
| IR drop at the workload, top | 2.5% | pass (2.23% VDD, 1.95% VSS) | sign-off ir |
| Static IR at 1.25 x peak, slice | 0.5% | 0.33% VDD, 0.31% VSS | `make static-ir`, doc/images/tau_slice_ir_*.png |
| Static IR at 1.25 x peak, top | 2.5% | VDD passes everywhere (at most 2.33%); VSS **3.07%** at the west edge near (10, 187) um and **2.74%** in the hub; every slice tile under 1.45% | `make static-ir`, runs/static_ir.txt, doc/images/tau_top_ir_*.png |
| Static IR, both levels added | 3% | at most 1.64% VDD and 1.75% VSS at the slices' supply pins | `make static-ir` |
| Scan | chains flushed, capture shown | per-chain patterns and shift-capture-shift pass on both routed netlists | `make gate` |
| Reset, four-state | no control output unknown | pass on the routed netlists and the RTL; the whole top bench passes in four states | `make gate`, runs/bench_four_state.rst |
| BIST through the TAP, routed | pass, faulty macro reported | pass; the planted fault shows as its status bit | `make gate` |
| Equivalence | netlists equal the RTL | synthesized and routed netlists of both levels proved | `make equiv-final-top` |
| Flat timing of the hierarchy | every mode at SS and FF | setup at SS **-6.8 ps** at 45 endpoints in func and mbist; hold at SS in shift **-10.9 ps** at 33 endpoints; FF meets hold in every mode | `make flat-timing`, runs/flat_timing.txt |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 20 of 20; slice 28 and 18 | sign-off mutants |
| Size | about 225,000 cells with 8 slices (planned size corrected to the first synthesis; first estimate 305,000) | 8 x 21,910 slice cells and 55,960 at the top at synthesis, against ceilings of 43,000 and 100,000 | sign-off size |

## What is closed and what is open

Closed in this pass (run r33): the staged map lanes hold their port stages
in bands along their pins, rst_core_n enters at the south-west corner where
the lanes of both edges begin, and the hub's clock buffers are padded.
Setup at the top went from -37.8 ps at 131 endpoints to -13.0 ps at one,
recovery and func and mbist hold now pass, and flat setup from -33.1 ps at
415 endpoints to -6.8 ps at 45. Closed earlier: the lane port stages take
no input into a clock-gate enable, the last current stage keeps the slice's
ready off its clock gates, the crossbar's boundary compares are split over
two registers (8 cycles slice to slice), test_tdo is launched on the rising
edge, the slice's M5 straps keep clear of the SRAM pin edges and its macro
clock buffers are spread, the top grid has wider M9 groups and doubled M7
and M5, and the benches take their port lists from includes generated from
the RTL.

Open, each with its figure and the attempts made on it in `signoff/pending`:

- Setup at SS, one endpoint, -13.0 ps: lane 3's first current stage into
  slice 3's cur_last pin, 347 ps of data path through six repeaters. Five
  attempts are recorded (runs r25, r29, r30a to r30f, r31, r33).
- Hold in shift mode, 27 endpoints at SS, worst -7.2 ps, and a few at TT
  and FF: the mission inputs count from test_clk's mean arrival, whose path
  through the test clock's own tree to the clock multiplexer takes about
  19 ps more of the window than in func, and map_ready[3] meets setup in
  func by only 3.5 ps, so no delay on it meets both. Three attempts (runs
  r29, r31, r33).
- Port skew at SS, 41.4 ps against 35.7 ps: the ECO aims each port branch
  per corner, and what centres a branch at FF leaves the branches spread
  over 42 ps at SS. Three attempts (runs r29, r31, r33); run r31 met it at
  SS and missed at FF by 1.1 ps.
- Static IR at 1.25 times both peaks on VSS: 3.07% at the west edge, where
  lane 2's current-lane FIFO and its repeater and hold cells crowd, and
  2.74% in the hub, against 2.5%. The padding of the hub's clock buffers in
  run r33 did not lower the hub's drop (2.65% in run r31). M8 and M9 are
  already filled.
- The lower slice tile, and with it both die-area goals and the 63%
  utilization: three attempts did not route or lost 141 ps of setup
  (runs lowered, r24, grid).
- Flat timing: setup at SS -6.8 ps at 45 endpoints and shift hold at SS
  -10.9 ps at 33, the same classes as sign-off's misses.
- Mutants: three survivors at the top, and four in the slice, where the
  slice's own testbench is now the design's bench (28 of 30 and 18 of 20 in
  control, which a release counts too). The slice's four change no output
  under any input that the interface allows, as tb/slice/README.rst sets
  out; the top's are listed in the sign-off mutants notes.
- The slice's deck draws 54 of its 270 windows a run, weighted by signal
  wire. Four runs with different seeds drew 107 windows, on the lowered
  tile (runs/flow_slice_outline.rst); most windows over the macro rows and
  their pin edges were never drawn, so the slice is not shown clean over
  every window. The sign-off runs used the default draw.
- `make signoff` and the top's `signoff run --release` have not been run on
  this tree; both ran on release 1.0 (runs/signoff_release.rst). The
  slice's release run on this tree fails on its die-area goal alone.
- The last CI run on the CI machine, of c116d42, failed in the top's ir check
  on a cut solver file, most likely a full disk (runs/ci.rst).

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

Release 1.0 (tag `v1.0`) handed the design over on run r31, not signed off
at the top; its records are runs/signoff_release.rst, the release run of
`make signoff` from a clean checkout (10,378 s) and `signoff run --release`
on both levels. This tree is later than the release: it builds run r33,
whose figures are above, and has not been released.

- Both levels build from this checkout with `make` to GDS, with the
  hand-off views of `make handoff` (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, SDC by mode, routed databases) and their manifest
  (doc/handoff_manifest.rst, built on run r33).
- The top's figures in runs/signoff.csv come from its full sign-off run
  with `--record` on run r33 (runs/signoff_tau_top.txt).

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
