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

The top's figures come from run r23, the layout that commit `5c75225` builds
(later commits change records and documents only), and its full sign-off
run with every check, mode and corner. The slice's figures come from its
full run at commit `a394898`, whose layout has not changed since; CI runs the
slice's full sign-off again on every build. Timing is at the slow corner (SS,
0.63 V, 100 C) and the fast corner with extracted parasitics, propagated
clocks, 5% derates and 21 ps setup and 8 ps hold uncertainty, as the
sign-off command reads it. Figures that pass through an SRAM rest on its
typical-only timing view and are estimates, and so are power and IR drop.

| Target | Required | Measured | Where |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, every check, mode and corner | runs/signoff_tau_slice.txt |
| Sign-off, top | SIGNOFF PASS | **not signed off** (r23): 23 checks pass, electrical and levels failed only on pending rows since corrected, and slack, ir, drc and clocks miss, every miss listed | runs/signoff_tau_top.txt |
| Core clock, slice | 714 ps | +20.5 ps setup, +8.8 ps hold (routed, all modes and corners) | sign-off slack |
| Core clock, top | 714 ps | setup **-38.7 ps** at 127 of 48,303 endpoints at SS (current-lane inputs and the crossbar ingresses); TT and FF met; hold **-4.5 ps** at 10 current-lane inputs at FF (11 in shift) | sign-off slack |
| test_tdo output budget | 5 ns from the rising edge | **-117 ps** at SS; TDO changes on the falling edge as the TAP standard requires (pending) | sign-off slack |
| Placed timing, top | within 5% (-36 ps) | clk_core met; -106.9 ps on test_tdo (pending) | `make place-timing` |
| Frame time, balanced ranges | 7N + M + 400 | 7,377 cycles for N = 1,010, M = 929 (bound 8,399) | bench run workload |
| Crossbar latency, no contention | at most 8 cycles | 7 cycles | hub bench |
| Slice utilization | 63% routed | **61.7%** (pending) | `make check-routed` |
| Top channels | at most 12 um | 11.814 to 12.000 um | `make check-routed` |
| SLVT share | at most 28% | slice 8.9%, top 12.6% (routed) | `make check-routed` |
| Slew at SS | 320 ps | met at both levels (r23) | sign-off electrical |
| Port register skew, top | 35.7 ps | **49.2 ps** at FF (388 of 1,624 port registers over), 40.4 ps at SS (pending) | sign-off clocks |
| Layout rules, top | no marker | **10** M4.S.2 markers in 750 of 3,750 windows, inside two slices at the same point of the slice (pending) | sign-off drc |
| IR drop at the workload, top | 2.5% | **3.33%** VDD at slice 7, **2.88%** VSS at slice 6 (pending) | sign-off ir |
| Static IR at 1.25 x peak, slice | 0.5% | **0.63%** VDD, 0.42% VSS (pending) | `make static-ir` |
| Static IR at 1.25 x peak, top | 2.5% | **2.13 to 3.12%** VDD and 1.67 to 2.66% VSS at the slices under BIST, **3.22% / 3.81%** in the hub (pending) | `make static-ir` |
| Scan | chains flushed on the routed netlists | 2 chains of 2,942 a slice; top 24 chains | `make gate` |
| Reset, four-state | no control output unknown | pass on the routed netlists and the RTL | `make gate` |
| BIST through the TAP, routed | pass, faulty macro reported | pass; the planted fault shows as its status bit | `make gate` |
| Equivalence | netlists equal the RTL | synthesized and routed netlists of both levels proved | `make equiv-final-top` |
| Coverage | 90% of lines and branches | lines 100%, branches 99.8% (top) and 99.7% (slice) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 and 18; top 27 and 19 | sign-off mutants |
| Size | about 225,000 cells with 8 slices (planned size corrected to the first synthesis; first estimate 305,000) | 8 x 21,910 slice cells and 49,857 at the top at synthesis, against ceilings of 43,000 and 100,000 | sign-off size |

## What is closed and what is open

Closed: the RTL at full size (SLICES = 8) and its testbench, constraints by
mode, synthesis, scan, floorplan, the bump-fed power grid, placement, clock
trees, routing, the ECO stage and GDS of both levels, the slice's views by
corner with its routed parasitics, hand-off views (`make handoff`), the full
sign-off runs of both levels, and the own checks: flat timing of the whole
hierarchy, scan flush, four-state reset and BIST simulations on the routed
netlists, static IR at 1.25 times both peaks, and the floorplan and
routed-layout checks.

Open, each with its figure in `signoff/pending`:

- IR drop at the top: with each slice drawing the power of its own run,
  sign-off reads 3.33% on VDD and 2.88% on VSS at the workload against 2.5%,
  and the own check at 1.25 times both peaks misses 2.5% at four slices
  under BIST (up to 3.12%), in the hub (3.81% VSS) and in the channels. The
  grid above the slices needs more metal; an earlier record of 0.55% came
  from a run in which the slices drew no power (runs/flow_top_eco.rst). The
  slice's own check reads 0.63% against 0.5%.
- Setup at the top: 127 endpoints miss at SS by up to 38.7 ps, on the
  current lanes' inputs, the crossbar ingresses' range compares and lane 6's
  slice stage. Hold misses by up to 4.5 ps at FF at 10 current-lane inputs,
  whose setup is tight at SS; the port stages' clock arrivals stray from the
  mean arrival that their budgets count from.
- test_tdo changes on the falling edge of test_clk, as the TAP standard
  requires, and the specification's 5 ns output budget counted from the
  rising edge leaves it no time (-117 ps at SS). The limit and the standard
  disagree for this port.
- clk_core reaches 388 of the 1,624 port registers more than 35.7 ps from
  their mean arrival at FF (49.2 ps at worst), 26 at TT and 5 at SS.
- Ten M4.S.2 markers (M4 end spacing 37 nm against 40 nm) that the router
  did not report, inside slices 1 and 7 at the same point of the slice's
  layout: a supply via of the macro grid at the pin edge of one SRAM beside
  a signal wire's end. The other slices hold the same point; the slice's own
  run samples windows that miss it.
- The routed slice fills 61.7% of its core against the 63% target.
- Flat timing of the whole hierarchy reads -31.5 ps of setup at SS and
  -29.2 ps of hold at FF at 421 current-lane inputs, where sign-off of the
  top with the slice views reads -4.5 ps at 10; the difference is not
  analysed (runs/flat_timing.txt).
- Four mutants survive in the top's run (in the run buffers, the AXI4-Lite
  slave, the BIST controller and the slice's BIST engine), within the
  required counts; none has a better test yet. The bench has not been
  rerun in full in the four-state simulator since the first pass; the short
  four-state reset run passes. Repeated port lists and instance connections
  across the RTL are not reduced.

## RTL freeze

The RTL is frozen at commit `f2d687f`; no run since has called for an RTL
change. Later RTL changes need a reason from a report, a review or a failing
test. The outline that the slice and the channels give is: slice tile
171.018 x 149.850 um; top die an L polygon of 281,084 um^2 in a bounding box
of 744.024 x 497.082 um, the notch from (195.006, 335.418) to the north-east
corner; channels 11.814 to 12.000 um. The routed slice fills 61.7% of its
core, so a slice tile about 3 um lower (and a die 9 um lower) would meet the
63% target; that outline is not yet built.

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
