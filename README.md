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

This tree builds the layouts of run r36 (runs/flow_top_r36.rst): the slice
of run r31, unchanged by checksum, and run r35's top (a top laid out again
from synthesis after the BIST controller's result registers changed, with a
last ECO pass that mends the paths that sign-off reads worse than the
flow's timer), followed by a last ECO step that reads the layout with an
extraction equal to sign-off's and takes port branch cells to a faster
threshold voltage where a branch lies too far from the mean clock arrival:
on this layout, one buffer. Every ECO step in the tree runs in this build.
Its figures come from `make signoff` on commit b04e49a in a clean clone on
this host, which ran both levels' full sign-off and every own check on the
layouts that a first attempt on 150001f had built in the same folder (runs/flow_top_r36.rst, section 3; runs/signoff_tau_top.txt),
and from sign-off's clocks, slack and electrical checks and the routed
equivalence and hand-off views on an equal build (checksum of the final
DEF). The slice's figures are from its full and release runs on 3127de3
with its own testbench as its design bench (runs/signoff_tau_slice.txt,
runs/signoff_slice_bench.rst), on the same slice layout; its full run in
that `make signoff` gave the same verdict. Timing is at the slow corner (SS,
0.63 V, 100 C) and the fast corner with extracted parasitics, propagated
clocks, 5% derates and 21 ps setup and 8 ps hold uncertainty. Figures that
pass through an SRAM rest on its typical-only timing view and are
estimates, and so are power and IR drop.

| Target | Required | Measured (run r36) | Where |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF OPEN**: every check, mode and corner passes; the die-area goal is open. `--release` fails on that goal alone | runs/signoff_tau_slice.txt, runs/signoff_slice_bench.rst |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF OPEN**: every miss is on the pending list (the die-area goal, and through levels the slice's own open goal); every other check passes | runs/signoff_tau_top.txt |
| Core clock, slice | 714 ps | +21.9 ps setup, +9.2 ps hold | sign-off slack |
| Core clock, top | 714 ps | setup +2.2 ps at SS (a lane 6 input); hold met in every mode and corner (worst +3.0 ps, shift at TT); recovery met; every output budget met | sign-off slack |
| test_tdo output budget | 5 ns | met: test_tdo is launched on the rising edge (embedded TAP) | sign-off slack |
| Placed timing, top | within 5% (-36 ps) | +43.4 ps setup, +4.0 ps hold | `make place-timing` |
| Frame time, balanced ranges | 7N + M + 400 | 7,378 cycles for N = 1,010, M = 929 (bound 8,399) | sign-off bench |
| Crossbar latency, no contention | at most 8 cycles | 8 cycles | hub bench |
| Slice utilization | 63% routed | **61.7%**; a tile 12 rows lower routed at 63.2%, and the top on it routed clean only with setup 141 ps worse (runs r24, grid) | `make check-routed`, runs/flow_top_outline.rst |
| Die area goals | slice 25,150, top 363,500 um^2 | **25,627** and **369,841** um^2 (open) | sign-off goals |
| Layout rules | no class beyond a stock block's | pass at both levels on the draws run (top 750 of 3,750 windows; slice 112 of 270 over 18 runs, none over the SRAM rows, which the own stand-in covers weakly) | sign-off drc, runs/drc_windows_slice.rst |
| Top channels | at most 12 um | 11.814 to 12.000 um | `make check-routed` |
| SLVT share | at most 28% | slice 9.5% and top 17.3% routed, top 4.3% placed | `make place-timing`, `make check-routed` |
| Port register skew, top | 35.7 ps | 34.8 ps at SS (lane 5's current port), 18.8 ps at TT and 29.6 ps at FF in func and mbist; none of the 1,104 registers over | sign-off clocks, runs/flow_top_r36.rst |
| IR drop at the workload, top | 2.5% | pass (2.24% VDD, 1.96% VSS), block power 584.0 mW with each slice at its own run's 69.68 mW | sign-off ir and power |
| Static IR at 1.25 x peak, slice | 0.5% | 0.33% VDD, 0.31% VSS | `make static-ir`, doc/images/tau_slice_ir_*.png |
| Static IR at 1.25 x peak, top | 2.5% | VDD passes everywhere (at most 2.32%); VSS **3.07%** at the west edge near (10, 189) um and **2.60%** in the hub (2.65% and 2.60% under BIST); every slice tile under 1.40% | `make static-ir`, runs/static_ir.txt, doc/images/tau_top_ir_*.png |
| Static IR, both levels added | 3% | at most 1.69% VDD and 1.68% VSS at the slices' supply pins | `make static-ir` |
| Scan | chains flushed, capture shown | per-chain patterns and shift-capture-shift pass on both routed netlists | `make gate` |
| Reset, four-state | no control output unknown | pass on the routed netlists and the RTL; the whole top bench passes in four states | `make gate`, runs/bench_four_state.rst, runs/bist_status_reset.rst |
| BIST through the TAP, routed | pass, faulty macro reported | pass; the planted fault shows as its status bit | `make gate` |
| Equivalence | netlists equal the RTL | synthesized and routed netlists of both levels proved | `make equiv-final-top` |
| Flat timing of the hierarchy | every mode at SS and FF | setup at SS **-6.9 ps** at 61 endpoints in func and mbist (lane 2's current inputs into their port registers, which sign-off passes at +8.7 ps); hold met in every mode (shift at FF +0.8 ps); FF meets | `make flat-timing`, runs/flat_timing.txt |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 20 of 20; slice 28 and 18 | sign-off mutants |
| Size | about 225,000 cells with 8 slices (planned size corrected to the first synthesis; first estimate 305,000) | 8 x 21,910 slice cells and 55,804 at the top at synthesis, against ceilings of 43,000 and 100,000 | sign-off size |

## What is closed and what is open

Closed in this pass (run r36): the port register skew at SS. The ECO's
trim of the port branches reads the router's extraction, which put lane
2's current branch 17 ps earlier at SS than sign-off's extraction of the
same layout, so 69 of its registers lay up to 41.8 ps from the mean. A last
ECO step now extracts the layout as sign-off does (OpenROAD, the same SPEF)
and takes branch cells to a faster threshold voltage while the branch's
paths keep their slack; it swapped one buffer, and sign-off's clocks check
passes in every mode and corner (runs/flow_top_r36.rst). `make signoff` ran
on this tree. Closed in run r35: a capture of MBIST_STATUS across a core
reset read a failed run with no failing macro; the BIST controller now
writes pass and the fail map only at the end of a run and never clears
them (runs/bist_status_reset.rst), and a last ECO pass mends the paths that
sign-off reads worse than the flow's timer. Closed earlier (run r34
and before): the test clock's short path to the core clock multiplexer, the
SLVT swap of near-critical launch flops, the staged map lanes' port stages
at their pins, rst_core_n at the south-west corner, no lane input into a
clock-gate enable, the crossbar's boundary compares over two registers
(8 cycles slice to slice), test_tdo on the rising edge, the slice's M5
straps clear of the SRAM pin edges, the top grid's wider M9 groups and
doubled M7 and M5, and bench port lists generated from the RTL.

Open, each with its figure and the attempts made on it in `signoff/pending`:

- Static IR at 1.25 times both peaks on VSS: 3.07% at the west edge, where
  lane 2's current-lane port stage, FIFO and repeater and hold cells crowd,
  and 2.60% in the hub, against 2.5%. M8 and M9 are already filled, and the
  padding of the hub's clock buffers in run r33 did not lower the hub's
  drop.
- Setup at SS has 2.2 ps left at lane 6's cur_data[385], and lane 5's
  current port registers lie 34.8 ps from the mean at SS against 35.7 ps.
  The own flat timing reads -6.9 ps at 61 lane 2 current inputs, which
  sign-off's slack check passes at +8.7 ps; the flat check counts the port
  budgets from the mean of the top's own registers, and the port branch
  step took 7.2 ps of those inputs' setup in sign-off to bring lane 2 within
  the port skew bound. Hold has 3.0 ps left (shift at TT).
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
  (a 'tool:' row; tried again on this tree with the same version, it drew
  the full run's 54 windows). The own stand-in runs the flow's deck on
  clips of those windows and finds only rules that sign-off counts as stock
  or that the same deck marks in windows that sign-off passed; since the
  two decks differ in 12 rules, it is weak for those
  (runs/drc_windows_slice.rst).
- `make signoff` ran on this tree and ends `EXIT CRITERIA FAIL: 5 of 14
  not met`, each miss listed above or in `signoff/pending`
  (runs/flow_top_r36.rst, section 3). `signoff run --release` was not run
  on this tree; both levels would fail it on their open goals.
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
on both levels. This tree is later than the release: it builds run r36,
whose figures are above, and has not been released.

- Both levels build from this checkout with `make` to GDS, with the
  hand-off views of `make handoff` (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, SDC by mode, routed databases) and their manifest
  (doc/handoff_manifest.rst, built on run r36).
- The top's figures in runs/signoff.csv come from its full sign-off run
  with `--record` on run r35; run r36's full run passed its record check
  against them (runs/signoff_tau_top.txt).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in this order: lint; the model and script tests; the unit and hub
benches; synthesis and equivalence of both levels; the flow of the slice to
GDS with its views and `signoff run --early` on its placed DEF; the same for
the top; the placed-timing, floorplan and routed-layout checks; the
equivalence of the routed netlists; the gate-level simulations, flat timing
and the hand-off views; then the static IR check, the top-level testbench's
status-reset run at 8 and at 5 slices (`make bench-status-reset`) and the
slice's full sign-off run side by side; and last the top's sign-off run with
the checks lock, design, bench, coverage, mutants, the logic, layout and
timing groups (sdc, constrained, exceptions, clocks and slack among them),
goals and levels. Each step runs only once the one before has passed. The
top's gatesim, drc and lvs checks run only in its full run, which is made and
recorded outside CI (runs/signoff_tau_top.txt), because with them CI would
come close to its time limit; the top's gate-level simulations of `make gate`
run in CI. A run of commit 3865ca9 on a clean clone took 95 minutes on this
host (runs/ci.rst); no CI run was made on this host since, and the top's flow
now also runs the port branch step (about 2 minutes). A miss that an own check
finds counts as listed only where `signoff/pending` names it. Other targets:
`make bench`, `make final-top`, `make handoff`, `make signoff`.

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS at both levels signs the design off. It also needs the OpenROAD
flow scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Build results go to `build/`, which starts empty.
