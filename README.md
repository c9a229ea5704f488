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

<img src="runs/pictures/det_top_route.png" width="480" alt="det_top routed: eight tiles over the SRAM strip, with the clock trunk and H-trees in black">

## Targets and results

The current det_top RTL (`492f82a`, design review D3 and D4) is signed off
before and after leakage recovery. Its top (runs/det_top_route_9.rst, flow
at `12b2935`) gives SIGNOFF PASS det_top (det_top_signoff_6, 29 checks;
setup +7.5 ps at SS, hold +9.3 ps at FF, no slew pin over the limit), and
its recovery (runs/det_top_eco_2.rst) gives SIGNOFF PASS det_top-eco (30
checks; +7.5 / +10.1 ps, 0.7925 mW leakage at TT, an estimate on the
typical-only SRAM views). Flat timing across both levels, scan shift
through all 17 chains and the targets pass before and after recovery, the
four-state reset simulation passes, and `make views` wrote the hand-off
views from the recovered databases. The top is det_top_route_8's layout
with a mend stage after the repair stage, which puts repeaters on the nets
that climb the column channels between the tiles. These runs are separate
make steps in one build, not one `make signoff` from a clean checkout.
det_tile is unchanged, rebuilt bit for bit and signed off before and after
recovery. Rows that name det_top_signoff_6, det_top_route_9 or
det_top_eco_2 are the current top's; the other top figures below are those
of the earlier top RTL, as follows.

Figures come from the run named beside each. The tile's figures come from
the flow at commit `5f49dbf`, its recovered figures from `413dc20` (the
tile's repair stage was rebuilt at `6f25aa5` and gave the same database bit
for bit). The top's figures come from its seventh pass (det_top_route_7,
flow at `6f25aa5`) and its sign-off det_top_signoff_5, unless another run is
named. The fakeram views are typical only, so every figure that rests on
them is an estimate. Both levels are signed off, before and after leakage
recovery (the top's recovery, det_top_eco_1, at `ee3defe`). Release 1.0 is
one `make signoff` from a clean checkout of `c45d9c8`, recorded at `b0aff1b`
(runs/release_1_0.rst): it rebuilt both levels and both recoveries equal to the closed
databases, gave SIGNOFF PASS for det_tile, det_top, det_tile-eco and
det_top-eco with every sign-off figure equal to the runs named here (the
RTL simulation's run time aside), and every own script passed with the
figures in this table. Release 1.0.1 is one `make signoff` from a clean checkout of
`d758454` in a new folder with an empty home folder, recorded at `419889c`
(runs/release_1_0_1.rst): the flow with a fixed environment for every
OpenROAD stage and marker mending in the repair stage. It gave SIGNOFF PASS
for the same four configurations, now with the lock compared, and every own
script passed, with every sign-off figure equal to release 1.0's. The tile's
databases and the top's up to its clock tree are equal to release 1.0's; the
top's repaired and final databases are not, with equal figures. The flow
at `99fc64c` changes only the repair stage: a round whose route stops on a
pin without an access point hands over to a new session that routes every
net. On release 1.0.1's placement it gives release 1.0.1's repaired
databases of both levels bit for bit, so release 1.0.1's figures stand for
it; on the failed rebuild's placement it ends clean and the top gives
SIGNOFF PASS (runs/det_top_route_mend.rst).

| target | specification | measured | run |
|---|---|---|---|
| det_clk setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | 1.176 ns, WNS >= 0 | tile +91.4 ps (recovered +91.4 ps); top +7.5 ps; flat across both levels +7.5 ps, +403.7 ps across a tile pin (recovered +7.5 ps) | det_tile_signoff_5, det_tile_eco_1, det_top_signoff_6, det_top_route_9, det_top_eco_2 |
| hold at FF, 8 ps uncertainty | >= 0 | tile +8.6 ps (recovered +11.9 ps); top +9.3 ps (recovered +10.1 ps); flat +9.3 ps, +10.1 ps across a tile pin, in func and shift (recovered +10.1 / +13.0 ps) | det_tile_signoff_5, det_tile_eco_1, det_top_signoff_6, det_top_route_9, det_top_eco_2 |
| throughput | >= 6000 LLRs per 1000 det_clk cycles | 6000 (also in every sign-off run) | rtl_freeze, det_tile_signoff_5 |
| latency, sample to LLR | <= 160 det_clk cycles | 143 (every run) | rtl_freeze |
| tile size | about 28,000 cells | 28,999 logic cells at L = 3 (31,360 placed) | det_tile_signoff_5 |
| top size, own cells | about 15,000; planned size corrected to 38,609 at synthesis | 38,609 at synthesis (breakdown by unit in the specification) | det_top_signoff_3 |
| tile utilization | 56%, synthesized and scan cells over the core at placement | 55.9% at placement; 58.7% final with the clock tree and repair (own script), 59.04% (sign-off's count) | det_tile_place_2, det_tile_signoff_5 |
| die area | at most 7,600 um2 tile, 108,000 um2 top | 7,540.5 um2 (101.92 x 73.99 um); 106,770 um2 (sign-off's goal check) | det_tile_signoff_5, det_top_signoff_5 |
| channels between tiles | <= 10 um | 9.97 to 9.98 um between tiles, 9.91 um above the SRAM strip | det_top_signoff_5 (own script) |
| routing layers | tile M1-M6, top M1-M7, power M7-M9 | tile routed on M2-M6; top routed on M2-M7, no router marker and no open net | det_tile_signoff_5, det_top_signoff_5 |
| static IR drop | 0.6% tile, 2.4% top | tile 0.150% at 3.04 mW (recovered 0.149% at 2.90 mW); top 0.57% (3.98 mV) at 66.0 mW on the bump plan | det_tile_signoff_5, det_tile_eco_1, det_top_signoff_6 |
| clock insertion and skew | top registers at about 640 ps at SS (tile pins leading by the tile's 245 ps), at most 700 ps, every register within 58.8 ps of the mean | tile: 252.1 ps mean, port registers within 16.4 ps. Top: 598.5 / 639.9 / 676.7 ps at SS, every register within 41.4 ps of the mean (own script), port registers within 38.1 ps (sign-off), clock slew 38.4 ps at TT | det_tile_signoff_5, det_top_signoff_6, det_top_route_9 |
| slew | <= 320 ps data, 60 ps clock | tile passes (clock 18.0 ps at TT); top passes (0 pins over, worst 318.9 ps at SS; clock 38.4 ps at TT) | det_tile_signoff_5, det_top_signoff_6 |
| Vt mix after recovery | SLVT <= 25%, RVT >= 30% of cells | tile recovered: SLVT 0.2%, RVT 90.7% (23.0% and 58.8% before); top recovered: SLVT 1.5%, RVT 90.7% (8.5% and 64.2% before) | det_tile_eco_1, det_top_eco_2 (own script) |
| leakage at TT after recovery | tile at most 0.015 mW, top at most 0.80 mW (planned, typical-only SRAMs) | tile 0.0115 mW (0.109 mW before, det_tile_signoff_4's layout); top 0.7925 mW by the recovery's report_power (0.8370 mW before; the earlier top RTL's recovery read 0.796 mW by sign-off), which rests mostly on the SRAMs' typical-only views and is an estimate | det_tile_eco_1, det_top_eco_2, det_top_eco_1 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (top draw); 30 of 30, 19 of 20 (tile draw, with the tile testbench) | det_top_signoff_3, det_tile_signoff_5 |
| coverage | 90% lines and branches | 99.28% lines, 99.22% branches | det_top_signoff_3 |
| scan shift, every chain | passes | tile 2 of 2 chains (recovered 2 of 2); top 17 of 17 chains (recovered 17 of 17) | det_tile_signoff_5, det_tile_eco_1, det_top_route_9, det_top_eco_2 |
| four-state reset | no control output unknown after reset | passes | rtl_freeze, release_1_0, det_top_route_9 |
| sign-off | SIGNOFF PASS at both levels | det_tile SIGNOFF PASS, recovered det_tile-eco SIGNOFF PASS; det_top SIGNOFF PASS (29 checks), recovered det_top-eco SIGNOFF PASS (30 checks, 24 frozen items kept) | det_tile_signoff_5, det_tile_eco_1, det_top_signoff_6, det_top_eco_2 |

## What is closed and what is open

The RTL is frozen at commit `a92731e` (runs/rtl_freeze.rst). From there on
an RTL change needs a reason from a report, a review finding or a failing
test, and its run record names it. det_top's RTL changed once since, at
`492f82a`, for design review D3 and D4: a window's first three words are
served before every other read, and a det_clk reset stays announced to the
ring stations until the ring side has echoed it (runs/det_top_route_8.rst,
runs/det_top_route_9.rst).
det_tile's RTL is unchanged.

Closed:

- The top of the current RTL (runs/det_top_route_9.rst): det_top_route_8's
  repaired top with the mend stage (5_3_mend), which splits nets at the
  point balanced along their routed wire; clean after round 3 with 15
  repeaters, SIGNOFF PASS det_top (det_top_signoff_6), and flat timing,
  scan shift, the targets and the four-state simulation pass on it. Its
  leakage recovery (runs/det_top_eco_2.rst): 13,256 Vt swaps, SLVT 8.5% ->
  1.5%, RVT 64.2% -> 90.7%, SIGNOFF PASS det_top-eco, flat timing, scan
  shift and targets pass, and `make views` wrote the hand-off views.
- The specification, interface, design review and integration notes (doc/),
  the bit-exact model, the full RTL at L = 3 and the system testbench, whose
  twelve runs pass on the RTL (the ten runs of release 1.0.1 also passed on
  both levels' synthesized and final netlists from all-ones and random
  starts).
- Flat timing fails on a worst slack, or a worst slack across a tile pin,
  below zero, and `make test-flat-timing` shows it on violating paths.
- det_tile through scan, clock tree, routing, the post-route repair stage,
  fill, GDS and its views for the top, and a full `signoff run
  signoff/det_tile.toml` with SIGNOFF PASS in func and shift at every
  corner (det_tile_signoff_5). Its views time the checks over the det_clk
  slew with the tile's derates and agree with flat timing within 1.7 ps.
- det_tile's leakage recovery (det_tile_eco_1): 11,746 Vt swaps on a copy of
  the closed tile, SLVT 23.0% -> 0.2%, RVT 58.8% -> 90.7%, leakage
  0.0115 mW at TT against the planned 0.015 mW, with the closed setup slack
  kept (+91.4 ps) and hold at +11.9 ps; `signoff run
  signoff/det_tile-eco.toml` gives SIGNOFF PASS (28 checks, 18 frozen items
  kept), and targets and scan shift pass on the recovered tile. Its views
  for the top and its hand-off views are written.
- det_top's clock distribution, built from the floorplan as the
  specification describes it and reviewed (design review C1 to C6). On the
  final top every register is within 43.5 ps of the mean at SS and the
  latest at 692.5 ps, against 181.4 ps and 666.2 ps on det_top_route_4.
- det_top through scan, clock tree, routing, the post-route repair stage
  (one round, with six groups of registers clocked later inside the clock
  budget), fill and GDS, and a full `signoff run signoff/det_top.toml` with
  SIGNOFF PASS in func and shift at every corner (det_top_signoff_5). Flat
  timing across both levels, scan shift through all 17 chains and the
  targets pass on it.
- The project's own check scripts, each seen to fail on a bad input: scan
  shift through every chain, the four-state reset simulation, flat timing
  across both levels, the target figures that sign-off does not measure, the
  top's unit sizes, the top's bump feed points and the pin tables.
- det_top's leakage recovery (det_top_eco_1): 13,233 Vt swaps on a copy of
  the closed top, with the recovered tile's views, SLVT 7.6% -> 1.3%, RVT
  64.9% -> 91.5%, own cells' leakage 0.0615 -> 0.0185 mW by report_power,
  the closed setup and hold slack kept (+5.8 / +9.2 ps); `signoff run
  signoff/det_top-eco.toml` gives SIGNOFF PASS (30 checks, 24 frozen items kept), and flat timing, targets and scan
  shift pass on the recovered levels.
- `make views` writes every hand-off view of both levels from the recovered
  databases (build/views, with MANIFEST.sha256), and the integration notes'
  pin order table is generated from the placed floorplan.
- Release 1.0.1 (runs/release_1_0_1.rst): one `make signoff` from a clean
  checkout of `d758454` in a new folder with an empty home folder, 5 hours 16 minutes on
  15 cores, with SIGNOFF PASS at both levels before and after recovery and
  every own script passing.
- The repair stage on the failed rebuild's placement (9638b77866f1, two
  turned flops from release 1.0's), at `99fc64c`: round 1's route stopped on
  a pin without an access point as before, a new OpenROAD session routed every net
  from its guides with no marker, and the stage ended clean after round 3 at
  +5.8 ps setup and +10.1 ps hold on the extracted wires. `signoff run
  signoff/det_top.toml` on that final top gave SIGNOFF PASS (30 checks;
  setup +5.8 ps at SS, hold +10.1 ps at FF), and scan shift through all 17
  chains, the targets and flat timing across both levels (+5.8 ps setup,
  +10.1 ps hold) passed on it; its recovery was not run
  (runs/det_top_route_mend.rst).
- The top on the placement that a checkout at a shorter path gives
  (85c951587933), with the flow of `99fc64c`: routed with no marker, repaired clean in
  one round without a hand-over, and `signoff run signoff/det_top.toml`
  gave SIGNOFF PASS (30 checks; setup +7.5 ps at SS, hold +6.8 ps at FF),
  with scan shift through all 17 chains, the targets and flat timing
  (+7.5 / +6.8 ps) passing; its recovery was not run
  (runs/det_top_route_folder.rst).
- Release 1.0 (runs/release_1_0.rst): one `make signoff` from a clean
  checkout, 4 hours on 15 cores, with SIGNOFF PASS at both levels before and
  after recovery and every own script passing. Of 79 compared files, 74 are
  equal to the closed build's by scripts/compare_builds.py; the other five
  differ only in run times and in the order of two lines of the top's
  resolved SDC views.

Open:

- The current top's results come from separate make steps in one build
  (runs/det_top_route_9.rst, runs/det_top_eco_2.rst); a `make signoff`
  from a clean checkout of the current flow has not run, and its top
  placement has differed between folders before.
- Every detailed route in a session that read its wires from the database
  has stopped on a pin without an access point, in cells far from any
  change (runs/det_top_route_9.rst). The repair and mend stages therefore
  route every net again in a new session, which moves the long wires; the
  cause inside the router is not known.
- The top's setup margin at sign-off is +5.8 ps, resting on six register
  groups clocked later by the repair stage; the aim of about +20 ps with no
  useful skew after detailed route is not reached. The worst paths run from
  an upper tile's feeder in the band to its store registers between the tile
  rows, across clock taps that share only the trunk and the register
  H-tree. Three attempts at the feeders' placement failed: fences in the
  band (runs/det_top_place_fence_1.rst, not legal), partial blockages over
  the channel between the rows (global placement diverged), and the escaped
  feeder cells held in the strip's channel (+6.2 ps after the clock tree,
  but 16% more global-route wire and a stop in the router)
  (runs/det_top_place_feeders_2.rst). The flow is unchanged.
- The buses to the upper tiles still climb the lower row's column channels
  on M5 and M6, and M7 carries 3.16% of its tracks. A region adjustment on
  M3 and M5 in those channels left global route in its resource table for
  45 minutes, with capacity underflow warnings (GRT-0114), and was not
  judged.
- The top's placement still depends on the checkout's absolute path. Release
  1.0.1 (39 characters) placed it as release 1.0 did, and checkouts at 10
  and 11 characters gave another database; the tile and the top's floorplan
  were equal in both folders (runs/release_1_0_1.rst). Only
  optimize_mirroring differs: without it, folders of 11 and 68 characters
  gave one placement (runs/det_top_place_env.rst). That placement, and the
  placement with the feeders held (attempt 3), stopped global route's first
  repair pass inside the router (GRT-0183, heap underflow) on a scan net
  that climbs from the strip's channel to the channel between the tile rows,
  so the flow still runs the pass. The top's closure has been shown on
  release 1.0's placement, on the failed rebuild's, which differs from it
  by two turned flops (runs/det_top_route_mend.rst), and on the shorter
  checkout's (runs/det_top_route_folder.rst), each with SIGNOFF PASS.
- The repair stage chooses a repeater's site by Manhattan distance, not by
  distance along the wire, and judges a setup swap on the wires before the
  swapped cell is rerouted (runs/det_top_route_6.rst). The top's mend stage
  after it places its repeaters along the wire (runs/det_top_route_9.rst);
  the repair stage itself is unchanged, since the tile's databases rest on
  it.
- The top reads fakeram LEFs with the supply rail ends cut back and the
  obstructions opened 0.2 um around the pins, which a real SRAM would have
  to allow (Integration Notes, SRAM macros).
- Mutants that survive (four of the top's draw, among them 92, the
  stations' armed flag reset to 1, which no input allowed by the Interface
  shows; one of the tile's) are listed with their arguments in
  tests/cases/README.md.
- The start budget of a window is derived in the specification (Feeders)
  for the first three words, but three requests with less slack than a
  steady one have no proof: the previous window's last request, the fourth
  word of a window whose first step takes lane 4, and a word fetched as soon
  as it is written after an input gap (design review E1 to E3). They rest on
  the bench, whose R2 assertion never fires in the twelve runs, and on the
  review's cycle model (about 200,000 cases, at least 1 cycle to spare).
- Global route's first repair round stops inside the router (GRT-0183) on
  some placements, always on a scan hop between the strip and the channel
  between the tile rows. The stage then repairs on placement parasitics and
  routes again in full (flow/det_top/global_route.tcl), which the current
  top needed; the cause inside the router is not known.

Not checked by sign-off, as its notes on the top say (det_top_signoff_5,
release_1_0):

- The top's DRC deck runs on 216 of the die's 1080 windows, not on the
  whole die. 163,951 markers in 16 rules that stock blocks break too are not
  judged.
- The top's RTL check compares with scan_en low and the scan inputs at zero,
  and 625 of its 24,330 compare points rest on 20,000 random cycles, not on
  a proof.

signoff/pending lists every miss that sign-off or the project's scripts
still find on a level's database with its figure: setup, slew and flat
timing of the current top.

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
bad-input tests of the flat timing, target and build comparison scripts
and of the repair stage's session driver.

`python3 scripts/compare_builds.py REBUILD BUILD FILE...` compares a
rebuild's files with those of the build that a result came from: equal
bytes, or, where only dates or the database's own byte layout differ, equal
DEF, SPEF without its date, or GDS without its dates. The release record uses
it.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
`signoff` on each (`make tile-signoff`, `make top-signoff`, both with
`--record`) and the project's own scripts (`make scan-shift-tile
scan-shift-top four-state flat-timing targets-tile targets-top`). Then it
recovers leakage on copies of both closed levels (`make tile-eco`, `make
top-eco`), signs the recovered levels off (`make tile-eco-signoff
top-eco-signoff`), runs the own scripts on them (`make scan-shift-tile-eco
scan-shift-top-eco flat-timing-eco targets-tile-eco targets-top-eco`) and
writes the hand-off views (`make views`, into build/views, described in the
integration notes). It runs these as one graph, `RELEASE_JOBS` (3) steps at
a time with `-k`: the tile's sign-off, recovery and checks run beside the
top's layout, and each step waits for the files and sign-off folders it
reads. The longest chain (tile layout, top layout, top sign-off, top
recovery, its sign-off, flat timing on the recovered levels) took 4 hours
on 15 cores in the release run. Stages are
redone when the content of their inputs changes, not their dates. The top's
global route stage repairs on global-route parasitics; where the router stops
in a repair round (GRT-0183), the stage exits with status 76 and make runs it
again with the repair on placement parasitics and one full global route after
it (5_1_grt_stopped.log keeps the stopped run's log). After
detailed routing, each level passes a repair stage (`make tile-route-eco`,
`make top-route-eco`) that extracts the routed database, mends slew, setup
and (at the top) hold on the extracted wires, clocks a register that misses
setup later where its own paths have room (at the top), repairs at SS and FF and
routes its changes, round by round until nothing fails. Where a round's
route leaves markers, or names pins without an access point, the nets at
those markers and pins lose their wires and are routed again, up to three
times a round. Where the route stops on a pin without an access point
(DRT-1231), or markers outlast those passes, every signal net loses its
wires and keeps its global-route guides, and a new OpenROAD session routes
them all and goes on with the rounds, because the router keeps its own copy
of the design from one call to the next within a session
(flow/common/eco_stage.sh starts up to three such sessions; `make
test-eco-stage` shows it stopping on bad hand-overs). Markers left after
that route stop the stage. At the top a mend stage follows (`make
top-mend`, flow/det_top/mend.tcl): up to four rounds that split nets over
the slew limit, and setup paths under 5 ps with a stage over 100 um of
wire, by a repeater at the point balanced along the routed wire; its first
round hands over to a new session that routes every net, since routes in a
session that read its wires have stopped on DRT-1231. `make pin-table`
writes the top's pin order for the integration notes from the placed
floorplan (`make test-pin-table` shows it failing on a pin off the edges). `make top-unit-sizes` counts the top's cells by
unit. Detailed routing runs at 12 threads
(`ROUTE_THREADS`, `TOP_ROUTE_THREADS`), the recovery and view stages at 4
(`ECO_THREADS`) and the other stages at 6. Every OpenROAD stage runs through
flow/common/fixed_env.sh, which gives the tool a search path, home folder and
temporary folder of its own, equal for every caller on a machine, and passes
only the kit's location and the flow's own variables: some of OpenROAD's
choices between equal candidates follow heap addresses, which the
environment's strings move. The top's placement gave another database under
`make -j3`, under another HOME and under another PATH, and, through the
fixed environment, still from a checkout at a shorter path, where
optimize_mirroring flips other flops (runs/det_top_place_env.rst). In one
folder results repeat exactly at the pinned thread counts; written SPEF
and GDS differ only in their date. A second folder gave the same tile and
top floorplan but another top placement (runs/release_1_0_1.rst).

The top's detailed route stops after eight passes. Router markers at the
turned fakeram pins are counted apart, and any other marker stops the stage
unless `TOP_ROUTE_ALLOWED_MARKERS` lets a counted few through. The current
top leaves none.

The top reads run-time copies of the fakeram LEFs whose supply rails end
0.12 um short of the pins and whose obstructions are opened 0.2 um around
them (flow/common/lef_pin_holes.py), because a turned fakeram pin cannot
otherwise be reached (runs/det_top_route_1.rst, det_top_route_3.rst).
Sign-off holds the layout to those copies. The fakerams have no layout.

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
