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

<img src="doc/images/tau_top_placed.png" width="420" alt="Placed top level: eight slices around the hub tile, notch at the north-east">

The specification, interface, integration notes and review table are in
`doc/`. The tools that run each step, and their versions, are listed in
`tools/README.rst`.

## Status against the targets

The figures come from commit `dd86665` (RTL, constraints and flow as now;
later commits change documents and records only). Placement figures are at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, scan flops, 5% derates and
21 ps of setup uncertainty. Figures that pass through an SRAM rest on its
typical-only timing view and are estimates.

| Target | Required | Measured | Where |
|---|---|---|---|
| Core clock, slice | 714 ps, placed within 5% (-36 ps) | +22.7 ps setup, +6.5 ps hold | runs/runs.csv, place-4 |
| Core clock, top | 714 ps, placed within 5% (-36 ps) | **-83 ps** (slice map output to lane stage), **-109 ps** on test_tdo, +11.1 ps hold | runs/runs.csv, place-7 |
| Frame time, balanced ranges | 7N + M + 400 | 7,377 cycles for N = 1,010, M = 929 (bound 8,399) | bench run workload |
| Crossbar latency, no contention | at most 8 cycles | 7 cycles | hub bench |
| Slice utilization | 63% routed | 60.5% placed (not routed yet) | runs/runs.csv, place-4 |
| Top channels | at most 12 um | 11.904 to 12.000 um | runs/flow_top_place.rst |
| SLVT share | at most 28% | slice 5.4%, top 9.5% | placement |
| Static IR at 1.25 x peak | 3% per rail (2.5% top, 0.5% slice) | not analysed | open |
| Size | about 305,000 cells with 8 slices | 8 x 21,854 + 49,724 = 224,556 at synthesis | runs/cells_by_unit.rst |
| Testbench | twelve runs pass | 12 of 12 | `make bench` |
| Mutants | 85% of 30, 70% of 20 control | top passes; slice 25 of 30 | sign-off mutant check |
| Sign-off | SIGNOFF PASS at both levels | not run in full; early checks PARTIAL | open |

## What is closed and what is open

Closed: the specification and reference model, the full RTL with SLICES = 8,
the self-checking testbench with its twelve runs, constraints by mode at
both levels, synthesis with equivalence to the RTL, the floorplans, pins,
macro placement, power grid and scan insertion, and placement of both
levels.

Open, each with its figure in `signoff/pending`:

- The top misses the 5% placement target by 47 ps on clk_core, on paths
  that cross the die (slice 0's map output into its lane stage; in the run
  before, a crossbar ingress's boundary compares at -101 ps), and the core
  reset misses its bound into the farthest lane's synchronizer by 49 ps.
- test_tdo changes on the falling edge of test_clk, as the TAP standard
  requires, and its 5 ns output budget counted from the rising edge leaves it
  no time. The limit and the standard disagree for this port.
- The slice's mutant score is 25 of 30 (26 needed).
- The top's seven scan chains hold up to 3,313 flops, more than a slice
  chain (2,942), so the top needs an eighth chain and one more scan port.
- Clock trees, routing, GDS, static IR, the full sign-off run, the scan shift
  simulation, coverage and the equivalence of the placed, scan-stitched
  netlist are not done yet.
- The slice smoke bench's frame with random lane stalls ran 249 cycles over
  7N + M + 400. The bound assumes lanes that never stall, so it is not judged
  there, but no run without stalls has confirmed that stalls are the cause.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs lint, the model and script tests, the unit and hub benches, the
testbench through the sign-off command's design and bench checks, synthesis
and equivalence of both levels, floorplan and placement of both levels, the
placed-timing and floorplan checks, the early sign-off checks and the mutant
check. Other targets: `make bench`, `make synth-slice`, `make place-top`,
`make signoff`.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at both levels signs the design off. It also needs the
OpenROAD flow scripts with the ASAP7 platform, Verilator, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Build results go to `build/`, which starts empty.
