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

<img src="runs/pictures/det_top_route_9.png" width="480" alt="det_top routed: eight tiles over the SRAM strip, with the clock trunk and H-trees in black">

## Status

**Not signed off.** The design is signed off when one `make signoff` from a
clean checkout gives SIGNOFF PASS at every level and the project's own
scripts pass. No such run of the current flow has completed.

The layout described here was built with the flow of `12b2935`, unchanged
since (det_top's RTL at `492f82a`), by separate make steps in one build
folder. On it `signoff` gives SIGNOFF PASS for det_tile, det_top,
det_tile-eco and det_top-eco, and every own script passes: scan shift
through every chain, flat timing across both levels, the targets, the
four-state reset simulation, and `make views`.
The top's placement depends on the checkout's path (see Open), so a
`make signoff` in another folder builds another top, which has not been
shown to close.

Every figure below comes from this layout and names its run record in
runs/. The tile's repaired and final databases in this build equal
det_tile_signoff_5's bit for bit, and its sign-off and recovery gave that
run's and det_tile_eco_1's figures again (runs/det_top_route_8.rst). The
fakeram timing and power views are typical only, so every figure that rests
on them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| det_clk setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | 1.176 ns, WNS >= 0 | tile +91.4 ps (recovered +91.4 ps); top +7.5 ps (recovered +7.5 ps); flat across both levels +7.5 ps, +403.7 ps across a tile pin (recovered +7.5 / +260.9 ps) | det_tile_signoff_5, det_tile_eco_1, det_top_signoff_6, det_top_route_9, det_top_eco_2 |
| hold at FF, 8 ps uncertainty | >= 0 | tile +8.6 ps (recovered +11.9 ps); top +9.3 ps (recovered +10.1 ps); flat +9.3 ps, +10.1 ps across a tile pin (recovered +10.1 / +13.0 ps) | det_tile_signoff_5, det_tile_eco_1, det_top_signoff_6, det_top_route_9, det_top_eco_2 |
| throughput | >= 6000 LLRs per 1000 det_clk cycles | 6000 | det_top_signoff_6 |
| latency, sample to LLR | <= 160 det_clk cycles | 143 | det_top_signoff_6 |
| tile size | about 28,000 cells | 28,999 logic cells at L = 3 (31,360 placed) | det_tile_signoff_5 |
| top size, own cells | about 15,000; planned size corrected to 38,609 at synthesis | 38,635 at synthesis (36,386 logic cells, 7,635 registers), 45,628 placed | det_top_signoff_6 |
| tile utilization | 56%, synthesized and scan cells over the core at placement | 55.9% at placement; 59.0% final (sign-off's count) | det_tile_place_2, det_tile_signoff_5 |
| die area | at most 7,600 um2 tile, 108,000 um2 top | 7,540.5 um2 (101.92 x 73.99 um); 106,770 um2 (447.34 x 238.68 um) | det_tile_signoff_5, det_top_signoff_6 |
| channels between tiles | <= 10 um | 9.97 to 9.98 um between tiles, 9.91 um above the SRAM strip (own script) | det_top_route_9 |
| routing layers | tile M1-M6, top M1-M7, power M7-M9 | tile routed on M2-M6; top on M2-M7 (491,420 um of wire, 15,675 um on M7), no router marker | det_tile_signoff_5, det_top_signoff_6 |
| static IR drop | 0.6% tile, 2.4% top | tile 0.150% at 3.04 mW (recovered 0.149% at 2.90 mW); top 0.57% (3.98 mV) at 66.0 mW (recovered 0.57% at 64.6 mW), estimates on the bump plan | det_tile_signoff_5, det_tile_eco_1, det_top_signoff_6, det_top_eco_2 |
| clock insertion and skew | top registers at about 640 ps at SS (tile pins leading by the tile's 245 ps), at most 700 ps, every register within 58.8 ps of the mean | tile: 252.1 ps mean, port registers within 16.4 ps. Top: 598.5 / 639.9 / 676.7 ps at SS, every register within 41.4 ps of the mean (own script), port registers within 38.1 ps (sign-off) | det_tile_signoff_5, det_top_signoff_6, det_top_route_9 |
| slew | <= 320 ps data, 60 ps clock | tile: 0 pins over, clock 18.0 ps at TT; top: 0 pins over, worst 318.9 ps at SS, clock 38.4 ps at TT | det_tile_signoff_5, det_top_signoff_6 |
| Vt mix after recovery | SLVT <= 25%, RVT >= 30% of cells | tile: SLVT 0.2%, RVT 90.7% (23.0% and 58.8% before); top: SLVT 1.5%, RVT 90.7% (8.5% and 64.2% before), own script | det_tile_eco_1, det_top_eco_2 |
| leakage at TT after recovery | tile at most 0.015 mW, top at most 0.80 mW (planned, typical-only SRAMs) | tile 0.0115 mW (0.109 mW before); top 0.7976 mW by sign-off (0.8556 mW before), an estimate resting mostly on the SRAMs' typical-only views | det_tile_eco_1, det_top_signoff_6, det_top_eco_2 |
| mutants | 26 of 30, 14 of 20 | top draw 27 of 30, control 19 of 20; tile draw 30 of 30, control 19 of 20 (with the tile testbench) | det_top_signoff_6, det_tile_signoff_5 |
| coverage | 90% lines and branches | 99.30% lines, 99.24% branches | det_top_signoff_6 |
| scan shift, every chain | passes | tile 2 of 2 chains (recovered 2 of 2); top 17 of 17 (recovered 17 of 17) | det_tile_signoff_5, det_tile_eco_1, det_top_route_9, det_top_eco_2 |
| four-state reset | no control output unknown after reset | passes | det_top_route_9 |
| sign-off | one `make signoff` from a clean checkout with SIGNOFF PASS at every level | not run to completion for this flow. Separate steps: det_tile SIGNOFF PASS (27 checks), det_tile-eco (28), det_top (29), det_top-eco (30, 24 frozen items kept) | det_tile_signoff_5, det_tile_eco_1, det_top_signoff_6, det_top_eco_2 |

## What is closed and what is open

The RTL is frozen at commit `a92731e` (runs/rtl_freeze.rst); an RTL change
since needs a reason from a report, a review finding or a failing test, and
its run record names it. det_top's RTL changed once, at `492f82a`, for
design review D3 and D4 (runs/det_top_route_8.rst). det_tile's RTL is
unchanged.

Closed, on the layout above:

- The specification, interface, design review and integration notes
  (doc/), the bit-exact model, the full RTL at L = 3 and the system
  testbench, whose twelve runs pass on the RTL.
- det_tile through scan, clock tree, routing, the post-route repair stage,
  fill, GDS and its views for the top, with SIGNOFF PASS in func and shift
  at every corner; its views agree with flat timing within 1.7 ps. Its
  leakage recovery (11,746 Vt swaps on a copy) keeps the setup slack and
  gives SIGNOFF PASS det_tile-eco.
- det_top's clock distribution, built from the floorplan as the
  specification describes it (design review C1 to C6).
- det_top through scan, clock tree, routing, the post-route repair stage
  (five register groups clocked later inside the clock budget), the mend
  stage (15 repeaters placed along the routed wire), fill and GDS, with
  SIGNOFF PASS in func and shift at every corner. Its leakage recovery
  (13,256 Vt swaps on a copy) keeps setup and hold and gives SIGNOFF PASS
  det_top-eco.
- The project's own check scripts, each seen to fail on a bad input: scan
  shift through every chain, the four-state reset simulation, flat timing
  across both levels, the target figures that sign-off does not measure, the
  top's unit sizes, the top's bump feed points and the pin tables.
- `make views` writes every hand-off view of both levels from the recovered
  databases (build/views, with MANIFEST.sha256), and the integration notes'
  pin order table is generated from the placed floorplan.

Open:

- The sign-off that the specification defines: no `make signoff` from a
  clean checkout of the current flow has completed, so the design is not
  signed off.
- The top's placement depends on the checkout's absolute path: its
  detailed placement's optimize_mirroring pass follows heap addresses,
  which the path moves (runs/det_top_place_env.rst). Without that pass the
  placement does not depend on the folder, but global route's first repair
  pass then stopped inside the router, so the flow runs it. A top built in
  another folder has another placement, repair and mend.
- Every detailed route in a session that read its wires from the database
  has stopped on a pin without an access point (DRT-1231), in cells far
  from any change (runs/det_top_route_9.rst). The repair and mend stages
  therefore route every net again in a new session, which moves the long
  wires; the cause inside the router is not known.
- Global route's first repair round stops inside the router (GRT-0183) on
  some placements, on a scan hop between the strip and the channel between
  the tile rows. The stage then repairs on placement parasitics and routes
  again in full (flow/det_top/global_route.tcl); the cause inside the
  router is not known.
- The top's setup margin at sign-off is +7.5 ps, on a feeder path of tile
  5 (started to consume_offset), with five register groups clocked later
  by the repair stage; the aim of about +20 ps with no useful skew after
  detailed route is not reached. Buses to the upper tiles climb the lower
  row's 10 um column channels, two to three times their pin distance.
- The mend stage's setup split reads a path's pins in the order that
  OpenSTA lists them, from the endpoint back to the start, so it pairs each
  gate's output net with the gate's own input pin; it has split no setup
  stage in any run. The current top closed without one.
- The tile's repair stage chooses a repeater's site by Manhattan distance,
  not by distance along the wire; only the top's mend stage places
  repeaters along the wire.
- The top reads fakeram LEFs with the supply rail ends cut back and the
  obstructions opened 0.2 um around the pins, which a real SRAM would have
  to allow (Integration Notes, SRAM macros). The fakerams have no layout.
- Mutants that survive: 6, 17, 21 and 92 of the top's draw and 103 of the
  tile's, with their arguments and proofs in tests/cases/README.md.
- The start budget of a window is derived in the specification (Feeders)
  for the first three words, but three requests with less slack than a
  steady one have no proof: the previous window's last request, the fourth
  word of a window whose first step takes lane 4, and a word fetched as soon
  as it is written after an input gap (design review E1 to E3). They rest on
  the bench, whose R2 assertion never fires in the twelve runs, and on the
  review's cycle model (about 200,000 cases, at least 1 cycle to spare).

Not checked by sign-off, as its notes on the top say (det_top_signoff_6):

- The top's DRC deck runs on 216 of the die's 1080 windows, not on the
  whole die. 164,074 markers in 16 rules that stock blocks break too are not
  judged.
- The top's RTL check compares with scan_en low and the scan inputs at zero,
  and 625 of its 24,417 compare points rest on 20,000 random cycles, not on
  a proof.
- The kit has no LVS deck and no antenna rules: sign-off traces the GDS's
  metal and vias to the cells' pins.

signoff/pending lists every miss that sign-off or the project's scripts
find on a level's database, with its figure; it is empty.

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
reads. The longest chain is the tile's layout, the top's layout, the top's
sign-off, its recovery, the recovered top's sign-off and flat timing on the
recovered levels. Stages are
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
the slew limit by a repeater at the point balanced along the routed wire
(its split of setup paths under 5 ps with a stage over 100 um of wire has
never acted, see Open); its first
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
environment's strings move. In one folder results repeat exactly at the
pinned thread counts; written SPEF and GDS differ only in their date.
Another folder gives the same tile and top floorplan, but the checkout's
path still moves the top's optimize_mirroring and so its placement
(runs/det_top_place_env.rst).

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
