Runs
====

Every run that decided something, in the order it was made. Timing is at SS
with 5% OCV and 35 ps of setup uncertainty. Before the clock tree the clocks
are ideal, so hold figures there are only a sanity check.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 10 10 10 8 14

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `det_tile_list_size <det_tile_list_size.rst>`_
     - synthesis
     -
     -
     -
     -
     -
     - 4,361 (L = 4)
   * - `det_tile_place_1 <det_tile_place_1.rst>`_
     - placement
     - +201.9
     - 0
     - +11.2
     - 0.0998
     - not routed
     - 4,618.6 in 8,244.1
   * - `det_tile_cts_1 <det_tile_cts_1.rst>`_ (chains by location)
     - clock tree
     - +90.2
     - 0
     - +7.0
     -
     - not routed
     - 4,962.8 in 8,244.1
   * - `det_tile_cts_1 <det_tile_cts_1.rst>`_ (chains by clock net)
     - clock tree
     - +87.8
     - 0
     - +9.9
     -
     - not routed
     - 4,861.7 in 8,244.1
   * - `det_top_early_1 <det_top_early_1.rst>`_
     - synthesis, early sign-off
     -
     -
     -
     -
     -
     - 5,096 (cells only)
   * - `det_top_place <det_top_place.rst>`_
     - placement, global route
     - +15.7
     - 0
     - +11.2
     - 0
     - not routed
     - 81,078.8 in 105,344.1 (macros 75,276.4)
   * - `det_tile_place_2 <det_tile_place_2.rst>`_ (L = 3)
     - placement
     - +184.5
     - 0
     - +11.2
     -
     - not routed
     - 4,002.2 in 7,163.2
   * - `det_tile_cts_2 <det_tile_cts_2.rst>`_ (L = 3)
     - clock tree
     - +112.4
     - 0
     - +9.0
     -
     - not routed
     - 4,222.7 in 7,163.2
   * - `det_tile_route_1 <det_tile_route_1.rst>`_ (flat 0.25)
     - global route, detailed route stopped in its second pass
     - +113.2
     - 0
     - +10.0
     - 0
     - 7,372 after the first pass
     - not measured
   * - `det_tile_route_1 <det_tile_route_1.rst>`_ (M2 0.6, M3 0.45)
     - global route, detailed route
     - +113.0
     - 0
     - +10.0
     - 0
     - 5,830 after the first pass
     - 4,223.7 in 7,163.2
   * - `det_tile_signoff_1 <det_tile_signoff_1.rst>`_
     - partial sign-off (function, logic, early)
     -
     -
     -
     -
     - not routed
     -
   * - `rtl_freeze <rtl_freeze.rst>`_
     - RTL checks (bench, mutants, coverage)
     -
     -
     -
     -
     -
     -
   * - `det_tile_route_2 <det_tile_route_2.rst>`_
     - detailed route, fill, GDS, views
     - +121.1
     - 0
     - +5.7
     - 0
     - 0 router markers
     - 4,196.3 in 7,163.2
   * - `det_tile_signoff_2 <det_tile_signoff_2.rst>`_
     - full sign-off (FAIL: drc, record)
     - +115.0
     - 0
     - +5.7
     - 0
     - 84 (M5.W.3 at the pins)
     - 4,196.3 in 7,163.2
   * - `det_tile_signoff_3 <det_tile_signoff_3.rst>`_
     - full sign-off, SIGNOFF PASS
     - +115.9
     - 0
     - +5.4
     - 0
     - 0
     - 4,196.3 in 7,163.2
   * - `det_top_route_1 <det_top_route_1.rst>`_
     - clock tree, global route, detailed route stopped after its first pass
     - -42.7 (scan_out[15], func)
     - -42.7
     - -31.9
     - 0
     - 15,464 after the first pass
     - 81,870.9 in 105,293.0 (macros included)
   * - `det_tile_signoff_4 <det_tile_signoff_4.rst>`_
     - full sign-off with the tile testbench, SIGNOFF PASS
     - +115.9
     - 0
     - +5.4
     - 0
     - 0
     - 4,196.3 in 7,163.2
   * - `det_top_route_2 <det_top_route_2.rst>`_
     - clock tree, global route, detailed route of eight passes
     - -80.4 (feeder of tile 5)
     - -97.2
     - -98.6
     - 0
     - 633 (630 at the fakeram pins)
     - 82,042.8 in 105,293.0 (macros included)
   * - `det_top_signoff_1 <det_top_signoff_1.rst>`_
     - full sign-off of det_top_route_2's layout (FAIL: equiv, rtl, crossings, macros, routing, drc, slack, clocks, electrical) and flat timing
     - -152.9 (feeder of tile 5)
     - -247.0 (flat)
     - -127.2
     - 0
     - 633 router markers, 2 DRC (V4.S.1-2-3)
     - 6,532.9 cells in 105,293.0
   * - `det_top_route_3 <det_top_route_3.rst>`_
     - synthesis to GDS with the scan_en tree, emptied lower column channels, 0.2 um fakeram pin holes and flops named after their registers
     - -16.0 (final stage's report)
     - -22.8
     - -12.9
     - 0
     - 0 router markers
     - 6,425.4 cells in 105,293.0
   * - `det_top_signoff_2 <det_top_signoff_2.rst>`_
     - full sign-off of det_top_route_3 (FAIL: crossings, ir, slack, clocks, electrical) and flat timing
     - -16.0 (flat -18.2)
     - -27.7 (flat)
     - -12.9 (flat -36.4)
     - 0
     - 0
     - 6,425.4 cells in 105,293.0
   * - `det_top_route_4 <det_top_route_4.rst>`_
     - synthesis to GDS without the rows under the SRAM strip, global route repaired in two rounds
     - -11.9 (final stage's report; +2.8 at global route)
     - -12.2
     - -13.8
     - 0
     - 0 router markers
     - 6,466.1 cells in 105,293.0
   * - `det_top_signoff_3 <det_top_signoff_3.rst>`_
     - full sign-off of det_top_route_4 (FAIL on a stale open item for IR, which passes at 0.95%; open: slack, clocks, electrical) and flat timing
     - -11.9 (flat -11.9)
     - -12.2 (flat)
     - -13.8 (flat -25.1)
     - 0
     - 0
     - 6,466.1 cells in 105,293.0
   * - `det_tile_signoff_5 <det_tile_signoff_5.rst>`_
     - post-route repair with 8 ps of input hold margin, views timed over the det_clk slew, full sign-off (SIGNOFF PASS)
     - +91.4
     - 0
     - +8.6
     - 0
     - 0
     - 4,201.6 in 7,163.2
   * - `det_top_clock_5 <det_top_clock_5.rst>`_
     - new placement with nearest-neighbour scan order, clock distribution from the floorplan, global route
     - +0.5 (global route)
     - 0
     - +10.0
     - 0
     - not routed
     - 6,528.7 cells in 105,293.0
   * - `det_top_route_5 <det_top_route_5.rst>`_
     - detailed route of det_top_clock_5; post-route repair started, not finished
     - -74.4 (first extraction, before repair)
     -
     - +2.2
     - 0
     - 0 router markers
     - 6,572.9 cells in 105,293.0
   * - `det_tile_eco_1 <det_tile_eco_1.rst>`_
     - leakage recovery of det_tile_signoff_5's tile, full sign-off of det_tile-eco (SIGNOFF PASS)
     - +91.4
     - 0
     - +11.9
     - 0
     - 0
     - 4,201.6 in 7,163.2
   * - `det_top_route_6 <det_top_route_6.rst>`_
     - clock stage to final through make with the tile views of det_tile_signoff_5; clock nets named apart from their buffers; post-route repair on the extracted wires, three rounds, not clean
     - -16.3 (after repair; -56.1 on the first extraction, +17.3 at global route)
     - -31.9
     - +10.0
     - 0
     - 0 router markers
     - 81,915.7 with tiles and SRAMs, in 105,293.0
   * - `det_top_signoff_4 <det_top_signoff_4.rst>`_
     - full sign-off of det_top_route_6 (FAIL: slack open; routing, LVS and parasitics on 62 unrouted nets; electrical and clocks only on stale open items) and the own scripts
     - -16.3
     - -31.9
     - +10.0
     - 0
     - 0 (DRC); 62 open nets
     - 6,408.4 cells in 105,293.0
   * - `det_top_route_7 <det_top_route_7.rst>`_
     - post-route repair and final stage again on det_top_route_6's routing: incremental global route from the first edit, guide check, useful skew inside the clock budget; clean after one round
     - +5.8 (+5.2 with two skew buffers a group, which broke the clock targets)
     - 0
     - +6.8
     - 0
     - 0 router markers, 0 open nets
     - 81,914.3 with tiles and SRAMs, in 105,293.0
   * - `det_top_signoff_5 <det_top_signoff_5.rst>`_
     - full sign-off of det_top_route_7 (SIGNOFF PASS, 29 checks) and the own scripts
     - +5.8
     - 0
     - +6.8
     - 0
     - 0
     - 6,407.0 cells in 105,293.0
   * - `det_top_eco_1 <det_top_eco_1.rst>`_
     - leakage recovery of det_top_signoff_5's top with the recovered tile's views, full sign-off of det_top-eco (SIGNOFF PASS) and the hand-off views
     - +5.8
     - 0
     - +9.2
     - 0
     - 0
     - 6,407.0 cells in 105,293.0
   * - `release_1_0 <release_1_0.rst>`_
     - make signoff from a clean checkout at c45d9c8, 4 h 1 min: both levels and both recoveries equal to the closed databases, SIGNOFF PASS for det_tile, det_top, det_tile-eco and det_top-eco, every own script passes, hand-off views written
     - +5.8
     - 0
     - +6.8
     - 0
     - 0
     - 6,407.0 cells in 105,293.0
   * - `det_top_place_env <det_top_place_env.rst>`_
     - placement stage on one floorplan under changed HOME, PATH and folder: HOME or PATH alone gave other databases; through the new fixed environment both callers give release 1.0's placement; later, checkouts at 10 and 11 characters gave 85c951587933 against a0348d62f7be at 39, and without optimize_mirroring folders of 11 and 68 characters gave one database
     -
     -
     -
     -
     - not routed
     -
   * - `det_top_place_fence_1 <det_top_place_fence_1.rst>`_
     - placement with each column's feeders fenced in the band: as regions global placement diverged; moved after it, legalization left 1,317 cells outside the region rules and the wire length grew from 406,075 to 767,694 um; not used
     -
     -
     -
     -
     - not routed
     -
   * - `det_top_route_mend <det_top_route_mend.rst>`_
     - the repair stage on the failed rebuild's top placement, three times: with marker mending, round 1's route stopped on a new pin without access point in each attempt and the third held at 1,064 violations; with the hand-over to a new session (99fc64c), that session routed every net clean and the stage ended clean after round 3; on release 1.0.1's placement the new stage gives release 1.0.1's databases bit for bit
     - +5.8 (round 3)
     - 0
     - +10.1
     -
     - 0
     -
   * - `det_top_place_feeders_2 <det_top_place_feeders_2.rst>`_
     - feeders of the upper tiles kept out of the channel between the tile rows: blockages there made global placement diverge; escaped feeder cells held in the strip's channel gave a legal placement (+6.4% HPWL), +0.8 ps after the clock tree against -5.4, but +16% global-route wire and a router stop (GRT-0183); M7 region adjustment did not get past the resource table; flow unchanged
     - +0.8 (clock tree, 3a)
     - 0
     - +3.9
     - 0 (3a)
     - not routed
     -
   * - `release_1_0_1 <release_1_0_1.rst>`_
     - make signoff from a clean checkout of d758454 in a new folder with an empty home folder, 5 h 16 min: SIGNOFF PASS for det_tile, det_top, det_tile-eco and det_top-eco with the lock compared, every own script passes, every sign-off figure equal to release 1.0's; the tile's databases and the top's to its clock tree equal to release 1.0's; a second folder at a shorter path gave another top placement
     - +5.8
     - 0
     - +6.8
     - 0
     - 0
     - 6,407.0 cells in 105,293.0
   * - `det_top_route_folder <det_top_route_folder.rst>`_
     - the top on the placement of a checkout at a shorter path (85c951587933), at ec65e98: detailed route with no marker, repair stage clean after round 1 without a hand-over, SIGNOFF PASS det_top (after the tile was signed off in the same build), scan shift, targets and flat timing pass
     - +7.5
     - 0
     - +6.8
     - 0
     - 0
     - 6,406.5 cells in 105,293.0
   * - `det_top_route_8 <det_top_route_8.rst>`_
     - the top of the current RTL (start requests, announced det_clk reset) from synthesis with make signoff: global route's first repair round stopped in the router (GRT-0183) and the stage repaired on placement parasitics; detailed route 0 markers in 45 min; repair stage handed round 1 over to a full reroute and ended not clean after 3 rounds; SIGNOFF FAIL det_top on setup (-38.5 ps, one feeder path of tile 6) and 2 slew pins; the tile repeats release 1.0 bit for bit and signs off, recovered too
     - -38.5
     - -38.5
     - +9.8
     - 0
     - 0
     -
   * - `det_top_route_9 <det_top_route_9.rst>`_
     - a mend stage on det_top_route_8's repaired top: repeaters placed by distance along the routed wire on nets that climb the column channels; a session that read its wires reroutes every net at once; clean after round 3 with 15 repeaters; SIGNOFF PASS det_top (det_top_signoff_6), flat timing, scan shift and targets pass; recovery not run
     - +7.5
     - 0
     - +9.3
     - 0
     - 0
     -
   * - `det_top_eco_2 <det_top_eco_2.rst>`_
     - leakage recovery of det_top_route_9's top: 13,256 Vt swaps, SLVT 8.5% -> 1.5%, RVT 64.2% -> 90.7%, standard-cell leakage 0.0636 -> 0.0191 mW (total 0.7925 mW, an estimate on typical-only SRAM views); SIGNOFF PASS det_top-eco (30 checks, 24 frozen items kept); flat timing, scan shift, targets and make views pass
     - +7.5
     - 0
     - +10.1
     - 0
     - 0
     -
