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

The layout figures come from commit `baa8870`, whose RTL, constraints and
flow built both levels to GDS (later commits change records and documents
only). Timing is at the slow corner (SS, 0.63 V, 100 C) and the fast corner
with extracted parasitics, propagated clocks, 5% derates and 21 ps setup and
8 ps hold uncertainty, as the sign-off command reads it. Figures that pass
through an SRAM rest on its typical-only timing view and are estimates, and
so are power and IR drop.

| Target | Required | Measured | Where |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, every check, mode and corner | runs/signoff_tau_slice.txt |
| Sign-off, top | SIGNOFF PASS | not signed off: the full run had passed 17 checks (structure and crossings after the allowances) and failed slack, electrical and ir (all listed) when the session ended; clocks, sdc, constrained, exceptions, drc, mutants, levels and record were still running | runs/signoff_tau_top.txt |
| Core clock, slice | 714 ps | +20.5 ps setup, +8.8 ps hold (routed, all modes and corners) | sign-off slack |
| Core clock, top | 714 ps | register paths met in every mode and corner; **-112 ps** on test_tdo (SS); hold **-41 ps** at 116 to 414 lane inputs; shift recovery of test_trst_n **-462 ps** | sign-off slack, runs/flow_top_route.rst |
| Placed timing, top | within 5% (-36 ps) | -24.6 ps on clk_core; -104 ps on test_tdo (pending) | runs/runs.csv |
| Frame time, balanced ranges | 7N + M + 400 | 7,377 cycles for N = 1,010, M = 929 (bound 8,399) | bench run workload |
| Crossbar latency, no contention | at most 8 cycles | 7 cycles | hub bench |
| Slice utilization | 63% routed | **61.7%** (pending) | `make check-routed` |
| Top channels | at most 12 um | 11.814 to 12.000 um | `make check-routed` |
| SLVT share | at most 28% | slice 8.9%, top 12.7% (routed) | `make check-routed` |
| Static IR at 1.25 x peak, slice | 0.5% | **0.63%** VDD, 0.42% VSS (pending) | `make static-ir` |
| Static IR at 1.25 x peak, top | 2.5% | **3.7 to 12.0%** at the slices, **17.3%** in the hub (pending) | `make static-ir` |
| Scan | chains flushed on the routed netlists | 2 chains of 2,942 a slice; top 24 chains, longest 2,899 | `make gate` |
| Reset, four-state | no control output unknown | pass on the routed netlists and the RTL | `make gate` |
| BIST through the TAP, routed | pass, faulty macro reported | pass; the planted fault shows as its status bit | `make gate` |
| Equivalence | netlists equal the RTL | synthesized and routed netlists of both levels proved | `make equiv-final-top` |
| Coverage | 90% of lines and branches | lines 100%, branches 99.8% (top) and 99.7% (slice) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 and 18; top 27 and 19 | sign-off mutants |
| Size | about 305,000 cells with 8 slices | 8 x 21,906 slice cells and the top at synthesis | sign-off size |

## What is closed and what is open

Closed: the RTL at full size (SLICES = 8) and its testbench, constraints by
mode, synthesis, scan, floorplan, power grid, placement, clock trees,
routing and GDS of both levels, the slice's views by corner, hand-off views
(`make handoff`), the full sign-off of the slice, and the own checks: flat
timing of the whole hierarchy, scan flush, four-state reset and BIST
simulations on the routed netlists, static IR at 1.25 times both peaks, and
the floorplan and routed-layout checks.

Open, each with its figure in `signoff/pending`:

- The top's static IR at 1.25 times both peaks is far over its 2.5% budget
  (3.7% to 12.0% at the slices' supply terminals, 17.3% in the hub). The M8
  straps, one group a net every 50 um, and VSS bumps 25 um from the nearest
  VSS M8 strap limit the grid; the grid needs denser M8 and bumps over their
  own net's straps.
- The slice's own IR check reads 0.63% on VDD against 0.5%, at a row of clock
  buffers near (78.7, 78.0) um; sign-off's drop check at the workload passes.
- The routed slice fills 61.7% of its core against the 63% target.
- test_tdo changes on the falling edge of test_clk, as the TAP standard
  requires, and the 5 ns output budget counted from the rising edge leaves it
  no time (-112 ps at SS). The limit and the standard disagree for this port.
- The routed top misses hold by up to 41 ps on current-lane inputs into their
  port stages and by 68 ps in shift into the TAP's data register, because
  hold repair at global route is left out to keep the channels routable; an
  ECO on the routed database is the next step. test_trst_n misses recovery
  in shift mode by up to 462 ps, and rst_bus_n removal by 101 ps.
- 84 scan-enable pins in the crossbar see 384 ps of slew against 320 ps, and
  two lane ports meet logic with no buffer.
- Flat timing of the whole hierarchy reads up to -175 ps at SS from the
  current lane 6 inputs into their port stage, where sign-off of the top with
  the slice views meets setup; the cause of the difference is not analysed
  yet (runs/flat_timing.txt).
- The bench has not been rerun in full in the four-state simulator since the
  first pass; the short four-state reset run passes. Repeated port lists and
  instance connections across the RTL are not reduced.

## RTL freeze

The RTL is frozen at commit `f2d687f`. Later RTL changes need a reason from
a report, a review or a failing test. The outline that the slice and the
channels give is: slice tile 171.018 x 149.850 um; top die an L polygon of
281,084 um^2 in a bounding box of 744.024 x 497.082 um, the notch from
(195.006, 335.418) to the north-east corner; channels 11.814 to 12.000 um.
The routed slice fills 61.7% of its core, so a slice tile about 3 um lower
(and a die 9 um lower) would meet the 63% target; that outline is not yet
built.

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
