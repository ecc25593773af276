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

This tree builds the layouts of run r35 (runs/flow_top_r35.rst): the slice
of run r31, unchanged by checksum, and a top laid out again from synthesis
after the BIST controller's result registers changed (section RTL freeze),
with the flow of run r34 and a last ECO pass that mends the paths that
sign-off reads worse than the flow's timer, two delay cells in front of one
lane input register among them. Every ECO step in the tree runs in this
build. Its figures come from the top's full sign-off run with `--record` on
commit 3865ca9, with the slice's own full run in the same build folder
(runs/signoff_tau_top.txt), and from the own checks on that build (flat
timing, gate-level runs, routed equivalence, routed-layout check, hand-off
views) and on a CI run of the same commit, whose layout is equal by
checksum (static IR). The slice's figures are from its full and release
runs on 3127de3 with its own testbench as its design bench
(runs/signoff_tau_slice.txt, runs/signoff_slice_bench.rst), on the same
slice layout; its full run on this tree gave the same verdict. `make
signoff` has not been run on this tree; its last run, on release 1.0 (run
r31), is in runs/signoff_release.rst. Timing is at the slow corner (SS,
0.63 V, 100 C) and the fast corner with extracted parasitics, propagated
clocks, 5% derates and 21 ps setup and 8 ps hold uncertainty. Figures that
pass through an SRAM rest on its typical-only timing view and are
estimates, and so are power and IR drop.

| Target | Required | Measured (run r35) | Where |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF OPEN**: every check, mode and corner passes; the die-area goal is open. `--release` fails on that goal alone | runs/signoff_tau_slice.txt, runs/signoff_slice_bench.rst |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF OPEN**: every miss is on the pending list (port skew at SS, the die-area goal, and through levels the slice's own open goal); every other check passes | runs/signoff_tau_top.txt |
| Core clock, slice | 714 ps | +21.9 ps setup, +9.2 ps hold | sign-off slack |
| Core clock, top | 714 ps | setup +0.13 ps at SS (a lane 6 input); hold met in every mode and corner (worst +1.0 ps, shift at FF); recovery met; every output budget met | sign-off slack |
| test_tdo output budget | 5 ns | met: test_tdo is launched on the rising edge (embedded TAP) | sign-off slack |
| Placed timing, top | within 5% (-36 ps) | +43.4 ps setup, +4.0 ps hold | `make place-timing` |
| Frame time, balanced ranges | 7N + M + 400 | 7,378 cycles for N = 1,010, M = 929 (bound 8,399) | sign-off bench |
| Crossbar latency, no contention | at most 8 cycles | 8 cycles | hub bench |
| Slice utilization | 63% routed | **61.7%**; a tile 12 rows lower routed at 63.2%, and the top on it routed clean only with setup 141 ps worse (runs r24, grid) | `make check-routed`, runs/flow_top_outline.rst |
| Die area goals | slice 25,150, top 363,500 um^2 | **25,627** and **369,841** um^2 (open) | sign-off goals |
| Layout rules | no class beyond a stock block's | pass at both levels on the draws run (top 750 of 3,750 windows; slice 112 of 270 over 18 runs, none over the SRAM rows, which the own stand-in covers weakly) | sign-off drc, runs/drc_windows_slice.rst |
| Top channels | at most 12 um | 11.814 to 12.000 um | `make check-routed` |
| SLVT share | at most 28% | slice 9.5% and top 17.3% routed, top 4.3% placed | `make place-timing`, `make check-routed` |
| Port register skew, top | 35.7 ps | **41.8 ps** at SS in func and mbist (69 of 1,104 registers over, worst lane 2's current-lane reset synchronizer); TT 25.2 ps and FF 29.7 ps | sign-off clocks, runs/flow_top_r35.rst |
| IR drop at the workload, top | 2.5% | pass (2.24% VDD, 1.96% VSS), block power 584.0 mW with each slice at its own run's 69.68 mW | sign-off ir and power |
| Static IR at 1.25 x peak, slice | 0.5% | 0.33% VDD, 0.31% VSS | `make static-ir`, doc/images/tau_slice_ir_*.png |
| Static IR at 1.25 x peak, top | 2.5% | VDD passes everywhere (at most 2.32%); VSS **3.07%** at the west edge near (10, 189) um and **2.60%** in the hub (2.65% and 2.60% under BIST); every slice tile under 1.40% | `make static-ir`, runs/static_ir.txt, doc/images/tau_top_ir_*.png |
| Static IR, both levels added | 3% | at most 1.69% VDD and 1.68% VSS at the slices' supply pins | `make static-ir` |
| Scan | chains flushed, capture shown | per-chain patterns and shift-capture-shift pass on both routed netlists | `make gate` |
| Reset, four-state | no control output unknown | pass on the routed netlists and the RTL; the whole top bench passes in four states | `make gate`, runs/bench_four_state.rst, runs/bist_status_reset.rst |
| BIST through the TAP, routed | pass, faulty macro reported | pass; the planted fault shows as its status bit | `make gate` |
| Equivalence | netlists equal the RTL | synthesized and routed netlists of both levels proved | `make equiv-final-top` |
| Flat timing of the hierarchy | every mode at SS and FF | setup at SS **-0.1 ps** at 1 endpoint in func and mbist (a lane 7 input into its current port, which sign-off passes); hold met in every mode (shift at FF +0.9 ps); FF meets | `make flat-timing`, runs/flat_timing.txt |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20; slice 28 and 18 | sign-off mutants |
| Size | about 225,000 cells with 8 slices (planned size corrected to the first synthesis; first estimate 305,000) | 8 x 21,910 slice cells and 55,804 at the top at synthesis, against ceilings of 43,000 and 100,000 | sign-off size |

## What is closed and what is open

Closed in this pass (run r35): a capture of MBIST_STATUS across a core
reset read a failed run with no failing macro. The BIST controller now
writes pass and the fail map only at the end of a run and never clears
them, so the TAP, which reads them only while its synchronized done is
high, sees either the finished result or the cleared one; the top-level
testbench sweeps the core reset across the capture edge at 8 and 5 slices
and failed before the change (runs/bist_status_reset.rst). The top was laid
out again for it, and its full sign-off ends SIGNOFF OPEN with both levels'
runs in one build folder; sign-off's setup and hold misses on the new
layout, on paths that the flow's timer read as met, are mended by a last
ECO pass. CI again runs the top's bench, mutants, coverage and constraint
checks and both levels' early runs (section Use). Closed earlier (run r34
and before): the test clock's short path to the core clock multiplexer, the
SLVT swap of near-critical launch flops, the staged map lanes' port stages
at their pins, rst_core_n at the south-west corner, no lane input into a
clock-gate enable, the crossbar's boundary compares over two registers
(8 cycles slice to slice), test_tdo on the rising edge, the slice's M5
straps clear of the SRAM pin edges, the top grid's wider M9 groups and
doubled M7 and M5, and bench port lists generated from the RTL.

Open, each with its figure and the attempts made on it in `signoff/pending`:

- Port skew at SS, 41.8 ps against 35.7 ps (69 of 1,104 registers over).
  The router's extraction reads the port branches 8 to 10 ps earlier at SS
  than sign-off's extraction of the same layout, so the ECO's trim aims the
  late branches late (runs/flow_top_r34.rst, section 3). A probe on run
  r34's layout that swapped the threshold voltage of branch buffers on
  sign-off's parasitics brought 13 of 16 branches within 35.0 ps, and three
  stayed over because the flow's timer reads their input budgets about 3 ps
  tighter than sign-off; the probe is not part of the flow. Attempts: runs
  r29, r31, r33, that probe, and run r35's new placement.
- Static IR at 1.25 times both peaks on VSS: 3.07% at the west edge, where
  lane 2's current-lane port stage, FIFO and repeater and hold cells crowd,
  and 2.60% in the hub, against 2.5%. M8 and M9 are already filled, and the
  padding of the hub's clock buffers in run r33 did not lower the hub's
  drop.
- Setup at SS has 0.13 ps left at lane 6's cur_data[385], and the own flat
  timing reads -0.1 ps at one lane 7 input, which sign-off's slack check
  passes; the flat check counts the port budgets from the mean of the top's
  own registers. Hold at FF in shift has 1.0 ps left.
- The lower slice tile, and with it both die-area goals and the 63%
  utilization: three attempts did not route or lost 141 ps of setup
  (runs lowered, r24, grid).
- Mutants: two survivors at the top, and four in the slice, where the
  slice's own testbench is the design's bench (28 of 30 and 18 of 20 in
  control, which a release counts too). The slice's four change no output
  under any input that the interface allows, as tb/slice/README.rst sets
  out; the top's are listed in the sign-off mutants notes. The status-reset
  sweep is not one of the design description's runs (sign-off allows
  twelve), so sign-off's mutants see only its three short forms in bist and
  bist_fault.
- The slice's deck draws 54 of its 270 windows a run, weighted by signal
  wire. The full run and 17 seeded runs drew 112 windows and never one of
  the 158 over the SRAM rows, so sign-off can't show the slice clean there
  (a 'tool:' row). The own stand-in runs the flow's deck on clips of those
  windows and finds only rules that sign-off counts as stock or that the
  same deck marks in windows that sign-off passed; since the two decks
  differ in 12 rules, it is weak for those (runs/drc_windows_slice.rst).
- `make signoff` and the top's `signoff run --release` have not been run on
  this tree; both ran on release 1.0 (runs/signoff_release.rst). The
  slice's release run on this tree fails on its die-area goal alone.
- The flow's own timer picks another reference register for the port
  budgets than sign-off does, and reads some paths better than sign-off
  (up to 10 ps in hold and 9 ps in setup on run r35); the last ECO pass
  names the registers where that left misses, so a new placement needs that
  list made again from its sign-off report.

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
-72.5 ps; commit e492897); the BIST controller's pass and fail map written
only at the end of a run and never cleared (a capture of MBIST_STATUS
across a core reset, runs/bist_status_reset.rst; commit 1506848). After
each change the RTL, the reference model, the top bench and the hub bench
were rerun.

The outline that the slice and the channels give is: slice tile 171.018 x
149.850 um; top die an L polygon of 281,084 um^2 in a bounding box
of 744.024 x 497.082 um, the notch from (195.006, 335.418) to the north-east
corner; channels 11.814 to 12.000 um.

## Release 1.0

Release 1.0 (tag `v1.0`) handed the design over on run r31, not signed off
at the top; its records are runs/signoff_release.rst, the release run of
`make signoff` from a clean checkout (10,378 s) and `signoff run --release`
on both levels. This tree is later than the release: it builds run r35,
whose figures are above, and has not been released.

- Both levels build from this checkout with `make` to GDS, with the
  hand-off views of `make handoff` (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, SDC by mode, routed databases) and their manifest
  (doc/handoff_manifest.rst, built on run r35).
- The top's figures in runs/signoff.csv come from its full sign-off run
  with `--record` on run r35 (runs/signoff_tau_top.txt).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in this order: lint; the model and script tests; the unit and hub
benches; synthesis and equivalence of both levels; the flow of the slice to
GDS with its views and `signoff run --early` on its placed DEF; the same for
the top; the placed-timing, floorplan and routed-layout checks; the
equivalence of the routed netlists; the gate-level simulations, flat timing
and the hand-off views; then the static IR check, the top-level
testbench's status-reset run at 8 and at 5 slices (`make
bench-status-reset`) and the slice's full sign-off run side by side; and
last the top's sign-off run with the checks lock, design, bench, coverage,
mutants, the logic, layout and timing groups (sdc, constrained, exceptions,
clocks and slack among them), goals and levels. Each step runs only once
the one before has passed. The top's gatesim, drc and lvs checks run only in
its full run, which is made and recorded outside CI
(runs/signoff_tau_top.txt), because with them CI would come close to its
time limit; the top's gate-level simulations of `make gate` run in CI. A
run of commit 3865ca9 on a clean clone took 95 minutes on this host
(runs/ci.rst). A miss that an own check finds counts as listed only where
`signoff/pending` names it. Other targets: `make bench`, `make final-top`, `make handoff`,
`make signoff`.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at both levels signs the design off. It also needs the
OpenROAD flow scripts with the ASAP7 platform, Verilator, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Build results go to `build/`, which starts empty.
