# Nemophila-DET

Nemophila-DET is the soft detector of an HDD read channel. It takes six
equalized 7-bit samples per cycle from the front-end equalizer and gives the
LDPC decoder a 6-bit LLR per bit, and it can rerun the most recent sector
with a-priori values from the decoder. Inside, a pattern-dependent
noise-predictive list Viterbi detector (8 states, L sorted survivors per
state, 16 one-tap predictors) runs over overlapping windows of 128 steps on
eight identical tiles (det_tile) under a top (det_top) that holds the sample
buffer (four fakeram7_2048x39), the reorder buffer (two fakeram_256x64), the
window scheduler and a configuration ring. The target is ASAP7 at 850 MHz
(det_clk 1.176 ns), 5.1 Gb/s.

<img src="runs/pictures/det_tile_route.png" width="360" alt="det_tile routed: M5 and M6 power straps over the placed and routed cells">

## Targets and results

Figures come from the run named beside each. The scripts that made the
tile's figures are at commit `75baab0`, and those of the top's at `bb2bdfb`.
The fakeram views are typical only, so every figure that rests on them is an
estimate. det_tile is signed off. det_top is through its clock tree,
routing, fill and GDS, and has not been signed off.

| target | specification | measured | run |
|---|---|---|---|
| det_clk setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | 1.176 ns, WNS >= 0 | tile +115.9 ps (sign-off); top -5.3 ps after the clock tree, -80.4 ps at global route, -152.9 ps in the final stage's report (unbuffered scan_en, detoured clock nets) | det_tile_signoff_4, det_top_route_2 |
| hold at FF, 8 ps uncertainty | >= 0 | tile +5.4 ps (sign-off); top -6.3 ps after the clock tree, -98.6 ps at global route, -127.2 ps in the final stage's report | det_tile_signoff_4, det_top_route_2 |
| throughput | >= 6000 LLRs per 1000 det_clk cycles | 6000 | rtl_freeze (workload run) |
| latency, sample to LLR | <= 160 det_clk cycles | 143 (every run) | rtl_freeze |
| tile size | about 28,000 cells | 28,999 logic cells at L = 3 (31,287 placed) | det_tile_signoff_3 |
| top size, own cells | about 15,000 (planned count 30,000) | 38,265 at synthesis | det_top_place |
| tile utilization | 56% | 58.6% of the core (own script), 58.96% (sign-off's count) | det_tile_signoff_3 |
| channels between tiles | <= 10 um | 9.97 to 9.98 um between tiles, 9.91 um above the SRAM strip | det_top_route_2 (own script) |
| die | about 2:1 | 447.34 x 238.68 um (1.87:1) | det_top_route_1 |
| routing layers | tile M1-M6, top M1-M7, power M7-M9 | tile routed on M2-M6 with M6 pins; top routed on M2-M7 (531,563 um), 633 router markers left, 630 of them at the turned fakeram pins | det_tile_signoff_4, det_top_route_2 |
| static IR drop | 0.6% tile, 2.4% top | tile 0.150% at 3.04 mW; top not judged (no sign-off run yet) | det_tile_signoff_4, det_top_route_2 |
| clock skew, insertion | insertion of about 300 ps, as the port budgets assume | tile: 38.2 ps skew, 252.1 ps mean insertion at SS, port registers within 16.3 ps; top 478.8 ps mean (389.2 to 711.6, skew 322.4 ps) at SS on the final top, tile pins 217.1 to 360.8 ps (own script) | det_tile_signoff_4, det_top_route_2 |
| Vt mix after recovery | SLVT <= 25%, RVT >= 30% of cells | before recovery: tile SLVT 23.0%, RVT 58.7%; top SLVT 8.0%, RVT 66.0% | det_tile_signoff_4, det_top_route_2 (own script) |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (top draw); 30 of 30, 19 of 20 (tile draw, with the tile testbench) | rtl_freeze, det_tile_signoff_4 |
| coverage | 90% lines and branches | 99.29% lines, 99.22% branches | rtl_freeze |
| scan shift, every chain | passes | tile 2 of 2 chains on the final netlist; top 17 of 17 chains on the final netlists of both levels | det_tile_signoff_4, det_top_route_2 |
| four-state reset | no control output unknown after reset | passes | rtl_freeze |
| sign-off | SIGNOFF PASS at both levels | det_tile SIGNOFF PASS; det_top not run | det_tile_signoff_4, det_top_route_2 |

## What is closed and what is open

The RTL is frozen at commit `a92731e` (runs/rtl_freeze.rst). From there on
an RTL change needs a reason from a report, a review finding or a failing
test, and its run record names it.

Closed:

- The specification, interface, design review and integration notes (doc/),
  the bit-exact model, the full RTL at L = 3 and the system testbench, whose
  ten runs pass on the RTL and on the tile's synthesized and final netlists
  from all-ones and random starts.
- det_tile through scan, clock tree, routing, fill, GDS and its views for
  the top (LEF obstructing the whole outline with holes at the pins,
  Liberty for SS, TT and FF, each from its own session), and a full
  `signoff run signoff/det_tile.toml` with SIGNOFF PASS in func and shift at
  every corner, rebuilt from a clean build folder with identical figures.
- The tile's own testbench at its pins (tb/det_tile_tb.sv), which catches
  tile mutant 98.
- The project's own check scripts: scan shift through every chain, the
  four-state reset simulation, flat timing across both levels, the target
  figures that sign-off does not measure, and the top's bump feed points.
  Each is seen to fail on a bad input. Scan shift, four-state and the target
  figures have run on the tile's final database; flat timing waits for the
  top's sign-off run.

Open:

- det_top is not signed off. It was placed, given its clock tree, routed
  globally and in detail (531,563 um, 633 router markers after eight passes,
  630 of them an M4 spacing between a via on a turned fakeram pin and the
  pin's hole in the run-time abstract), filled and merged to GDS, but its
  full `signoff run`, IR drop on the bump plan and flat timing across both
  levels have not run (runs/det_top_route_2.rst).
- scan_en reaches 7,689 pins of the top from one BUFx2 with no buffer tree
  (353 ns of slew at the far flops in the final report), because the flow's
  constraints hold it by case analysis and repair skips it.
- The top's timing at global route: setup -80.4 ps and hold -98.6 ps at FF.
  The buses to the upper tiles ride the column channels on M5 and M6
  instead of crossing the lower tiles on M7.
  The column channel between tiles 0 and 1 is crowded, so global route
  detours nets through it, a clock net among them (215 ps on one leaf
  buffer at FF). The channel and the clock routes need work before the next
  top run.
- The top's clock is long: 498 ps of mean insertion at SS against about
  300 ps in the port budgets, and the east tiles' flops up to 129 ps after
  the top's mean, since they sit about 450 um of wire from the west clock
  pin.
- The top reads fakeram LEFs with the supply rail ends cut back and holes at
  the pins, which a real SRAM would not allow (runs/det_top_route_1.rst).
- The tile's hold slack at FF is 5.4 ps, thin for the flat timing to come,
  and its utilization grew from 55.9% when placed to 58.6% after the clock
  tree and repair, against the 56% target.
- The leakage-recovery ECO has not started.
- Mutants that survive (three of the top's draw, one of the tile's) are
  listed with their arguments in tests/cases/README.md.
- The locked planned cell counts are twice the requirements' estimates, and
  the top's own 38,265 cells are above both (signoff/pending).

Every open item with its figure is in signoff/pending.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off
tool, and OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), as laid out
on the project's machines.

The test command, which CI runs, is:

    .ci/run

It runs `make ci`: lock, design, bench, mutants and coverage on the RTL
(`signoff run signoff/det_top.toml --only lock,design,bench,mutants,coverage`),
the tile testbench under the tile's configuration (`--only bench`),
the det_tile flow through placement with the flow's own checks, the floorplan
and scan check (also seen to fail on bad inputs), `signoff run --early` on the
placed tile and the synthesized top, the four-state reset simulation, and the
bad-input tests of the flat timing and target scripts.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
`signoff` on each (`make tile-signoff`, `make top-signoff`, both with
`--record`) and the project's own scripts (`make scan-shift-tile
scan-shift-top four-state flat-timing targets-tile targets-top`). It takes
about four hours on 15 cores. Stages are redone when the content of their
inputs changes, not their dates. Detailed routing runs at 12 threads
(`ROUTE_THREADS`, `TOP_ROUTE_THREADS`) and the other stages at 6; results
repeat exactly at those counts.

The top's detailed route stops after eight passes. Router markers at the
turned fakeram pins are counted apart, and any other marker stops the stage
unless `TOP_ROUTE_ALLOWED_MARKERS` lets a counted few through. The current
top leaves three (two V4 cut spacings and one M4 minimum area beside the
SRAM pins), so it is rebuilt with `make signoff TOP_ROUTE_ALLOWED_MARKERS=3`.

The top reads run-time copies of the fakeram LEFs whose supply rails end
0.12 um short of the pins (flow/common/lef_pin_holes.py), because a turned
fakeram pin cannot otherwise be reached (runs/det_top_route_1.rst). The
fakerams have no layout, and sign-off reads the kit's own views.

`python3 model/test_model.py` runs the reference model's self-test, and
`python3 tests/cases/make_cases.py` regenerates the testbench vectors.

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | Verilog: rtl/tile (det_tile), rtl/top (det_top), rtl/common (wrappers) |
| model/ | bit-exact reference model and its self-test |
| tb/, tests/cases/ | system testbench, its generated vectors and the checks' bad inputs |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library by level and stage, driven by the Makefile |
| scripts/ | the project's own checks (scan shift, four-state, flat timing, targets, floorplan) |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table, run records, sign-off figures and layout pictures |
