det_top seventh pass: repair stage again on the sixth pass's routing
======================================================================

This pass keeps det_top_route_6's routed database (clock stage, global route
and detailed route unchanged, so its routed picture stands) and runs the
post-route repair stage and the final stage again with two changes to the
repair stage (flow/common/route_eco.tcl). Thread counts are the Makefile's:
12 for the repair stage, 6 for the final stage.

Open nets
---------

det_top_signoff_4 found 62 nets without any wire. Read back from the
repaired database, none of the 62 has a routing guide, while each of the 307
routed delay-cell nets has one::

    OPEN eco_hold_net11969 guides 0 : {eco_hold12270 BUFx2_ASAP7_75t_R ...} {eco_hold11970 BUFx2_ASAP7_75t_R ...}
    open 62 with_guides 0 ; routed 307 with_guides 307

The global router hears of a new net only through the database's callbacks
while it is in incremental mode. The delay cells and repeaters set on the
extracted wires came before ``global_route -start_incremental``, so their
nets were unknown to it, and the detailed router skips a net without a
guide and reports no marker. det_top_signoff_4's record put the cause on
the legalizer's abutting rows, which described where the cells sat, not why
their nets had no wire. Incremental mode now starts before the round's
first edit. A second check stops the stage before detailed route on any
changed net with two or more pins and no guide; on det_top_route_6's
repaired database it counts the same 62 nets.

Setup across the tile rows
--------------------------

The misses of det_top_route_6 end at store registers of tile 5's feeder in
the channel between the tile rows, launched from its head register in the
band. Without derates both taps clock their registers within a few ps of
the mean, but only the trunk and the register H-tree down to the column are
common to the two, so 5% OCV on the rest costs about 90 ps. Every path that
these registers launch had more than 390 ps to spare (436.6 ps from
store_read[0]), so they can be clocked later, which leaves the data wires
alone. The repair stage now gives such a register a BUFx4 of its own on its
leaf net, where every path it launches keeps 100 ps (-skew_reserve).

A first run (7a) allowed two buffers a group and ended clean after one
round, setup +5.2 ps and hold +4.2 ps, and sign-off found no miss
(SIGNOFF FAIL only on four stale open items). The target script then read
the latest register at 716.9 ps and one 67.8 ps after the mean, past its
700 and 58.8 ps. The buffers now stop where a register of the group would
pass 690 ps or 48.8 ps after the mean (-skew_ceiling, -skew_spread), which
keeps 10 ps for the reroute, and the setup swaps take the rest.

Excerpt of 5_2_eco.log and 5_2_eco_rounds.rpt of the final run (7b)::

    useful skew 1 on clknet_2_2__leaf_clkreg_tap_2_north_net (1 registers): worst -56.1 -> -35.5 ps, clock 23.5 ps later
    useful skew on clknet_2_2__leaf_clkreg_tap_2_north_net: 7.5 ps of clock budget left, the registers stay as they are
    useful skew 1 on clknet_3_2_0_clkreg_tap_3_north_net (5 registers): worst -51.4 -> -28.6 ps, clock 26.1 ps later
    useful skew 1 on clknet_2_3__leaf_clkreg_tap_2_north_net (7 registers): worst -35.1 -> -9.9 ps, clock 27.1 ps later
    setup -24.1 -> 15.9 ps at g_tile[5].u_feeder.store_read[1]$_SDFFE_PN0P_/D: place4910 BUFx3_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L
    round 0 setup_ps -56.1 hold_ps -19.5 slew_pins 7 cap_pins 0 added 0 resized 0 markers -
    round 1 slew drivers_swapped 7 buffers_beside 0
    round 1 extracted wires: skew buffers 6 setup cells_swapped 10 hold delay_cells 361 setup_ps 8.1 hold_ps 10.0
    round 1 setup_ps 5.8 hold_ps 6.8 slew_pins 0 cap_pins 0 added 367 resized 17 markers 0 seconds 3401
    clean after round 1

.. list-table::
   :header-rows: 1

   * - figure (after repair, extracted)
     - det_top_route_6
     - 7a (two skew buffers)
     - 7b (inside the clock budget)
   * - repair rounds
     - 3, not clean
     - 1, clean
     - 1, clean
   * - setup at SS (ps)
     - -16.3
     - +5.2
     - +5.8
   * - hold at FF (ps)
     - +10.0
     - +4.2
     - +6.8
   * - pins over the slew limit
     - 0
     - 0
     - 0
   * - skew buffers / setup swaps / delay cells on the extracted wires
     - 0 / 23 / 369
     - 11 / 10 / 374
     - 6 / 10 / 361
   * - nets without wire
     - 62
     - 0
     - 0
   * - latest register at SS, farthest from the mean (target script)
     - 675.1 ps, 38.7 ps
     - 716.9 ps, 67.8 ps
     - see det_top_signoff_5
