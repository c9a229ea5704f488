det_top ninth pass: repeaters along the routed wire (mend stage)
================================================================

This pass starts from det_top_route_8's repaired database (5_2_eco.odb,
RTL at ``492f82a``), whose top gave SIGNOFF FAIL det_top on setup (-38.5 ps)
and two pins over the slew limit. Every stage up to the repair stage is
unchanged, and make kept them (their stamps are unchanged). A new stage,
5_3_mend (flow/det_top/mend.tcl, flow/common/route_mend.tcl), runs between
the repair stage and the final stage. Runs on 15 cores, the route at 12
threads.

Cause
-----

The tiles obstruct M1 to M6 (their abstract), so a top net from the SRAM
strip's band to the channel between the tile rows climbs a 10 um column
channel between two tiles on M2 and M3. Its route is two to three times the
straight-line distance between its pins. The miss of det_top_route_8::

    _54046_/Y (OA21x2, band, 274.2, 70.7)      112.3 ps
    eco_slew11702/Y (BUFx4f, channel, 274.3, 151.7)  194.2 ps
    eco_slew11683, eco_slew11381 (BUFx4f, channel)    51.0 ps
    g_tile[6].u_feeder.feed_sample[4]/D               slack -38.5 ps

The net from _54046_ to eco_slew11702 is 175 um of wire (M2 72 um, M3
82 um, M4 21 um) for 81 um between its pins. Both slew pins sat at the far
end of such routes: _42192_/A behind 202 um (M2 110 um, M3 93 um) from a
repeater in the channel. The repair stage places a repeater where the
straight-line distance to the driver and to the farthest load is least,
which on such a net is one end of the route.

Mend stage
----------

route_mend.tcl reads a net's routed wire as a graph (every segment end a
node, so vias join layers; segments split at inner nodes) and measures
distance along it from the driver. A repeater for a set of loads goes to
the legal point (on or beside a cell row, off the tiles and SRAMs) of their
common path whose larger distance to the driver or to the farthest of the
loads is least. Each round splits the nets of the pins over the slew limit
(one repeater for the pins of a net) and, for each setup endpoint under
5 ps, the stage of its worst path with the longest wire if that is over
100 um; hold is mended on the extracted wires below 3 ps. The repeater is
the repair stage's slew buffer, BUFx4f_ASAP7_75t_R. Only new cells are
legalized; then global and detailed route, extraction and measurement, as
in the repair stage.

Attempt 1 (``2444485``, two rounds, incremental route first)
--------------------------------------------------------------

The rounds (5_3_mend_rounds.rpt)::

    round 0 setup_ps -38.5 hold_ps 9.8 slew_pins 2 cap_pins 0
    split of net6450 for slew: BUFx4f_ASAP7_75t_R at (107.3, 107.7), 100.6 um of wire to the driver, 101.2 um to the loads _42192_/A
    split of eco_slew_net11701 for slew: BUFx4f_ASAP7_75t_R at (228.0, 110.6), 87.0 um of wire to the driver, 87.7 um to the loads eco_slew11702/A
    round 1 access_pins 1: {g_tile\[6\].u_feeder.g_store\[2\].word\[14\]$_DFF_P_/D}
    round 1 reroute markers 0 seconds 2751
    round 1 setup_ps 7.5 hold_ps 9.3 slew_pins 19 cap_pins 0 added 2
    round 2 splits slew 12 setup 0 hold delay_cells 0
    round 2 setup_ps 7.5 hold_ps 9.3 slew_pins 2 cap_pins 0 added 12 markers 0 seconds 1760
    not clean after 2 rounds

Round 1's incremental route stopped on a pin without an access point, in a
band cell far from both changes, and the round's full reroute in a new
session moved the crossing wires: 19 pins came over the slew limit, every
one at the far end of a column-channel climb. Round 2 split 12 nets in the
same session, and its incremental route ended with no marker. Setup is
+7.5 ps. Two pins stay over the limit, both loads of net5846 (a BUFx5 in
the band at 48.1, 58.6 to two AO21x2 in the channel at y = 152), 334.4 ps
against 320; an SLVT driver in place gave 326.5 ps, so the net needs a
split too.

Sign-off of attempt 1's final database (det_top_m1, ``signoff run
signoff/det_top.toml --out build/signoff/det_top_m1``, not recorded):

::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst _42440_/A1 0.3344 ns (at most 0.32), _42861_/A1 0.3343 ns (at most 0.32)
        fail slew/shift/SS: the same 2 pins
    FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row det_top:slack: remove the row
    PASS  drc          3 of 3 items passed, 3801 s
    FAIL  record       18 of 19 items passed
        fail setup_slack_ns: 0.007496, recorded as -0.038465 (within 0.0235)
    SIGNOFF FAIL det_top (not signed off): 27 passed; failed: slack, record; open: electrical

Setup +7.5 ps and hold +9.3 ps at sign-off, equal to the stage's own
figures; 66.0 mW; 491,420 um of wire. Every check but the two slew pins
passes; slack and record fail only on the pending row and the recorded
figure of det_top_route_8. The run took 63 min at -j 4 beside the route.

Attempt 2 (not kept): a route in a session of its own
-------------------------------------------------------

A second stage split net5846 (at 4.3, 106.4, 92.6 and 92.5 um of wire either
side), routed the two changed nets globally, wrote the database and ran the
detailed route in a new session that read every other net's wire from it.
The router met 462 violations on the read wires in its first pass and
stopped in its second::

    [ERROR DRT-1231] Pin u_scheduler.go_line\[1\]\[6\]$_SDFF_PN0_/SI does not have access point
    [ERROR DRT-1231] Pin u_output.collect\[6\].collector.odd_data\[35\]$_DFF_P_/SI does not have access point

Every route of a session that read its wires from the database has now
stopped so (the repair stage's round 1 on det_top_route_8, the mend's
round 1, this one), and every route of a session whose router had routed
every net itself ended with no marker (the repair stage's rounds 2 and 3,
the mend's round 2). The cause inside the router has not been found.

Attempt 3 (``12b2935``): full reroute first, four rounds
-------------------------------------------------------

A round in a session that read its wires hands over to the full reroute at
once, and the stage has four rounds, so that the rounds after the reroute
can clear what it leaves.

``make top-mend`` from the repair stage's database::

    round 0 setup_ps -38.5 hold_ps 9.8 slew_pins 2 cap_pins 0
    round 1 reroute: this session read its wires from the database; 45479 nets lose their wires, keep their guides and are routed again in a new session
    round 1 reroute markers 0 seconds 3184
    round 1 setup_ps 7.5 hold_ps 9.3 slew_pins 19 cap_pins 0 added 2
    round 2 setup_ps 7.5 hold_ps 9.3 slew_pins 2 cap_pins 0 added 12 markers 0 seconds 1809
    split of net5846 for slew: BUFx4f_ASAP7_75t_R at (4.3, 106.4), 92.6 um of wire to the driver, 92.5 um to the loads _42440_/A1 _42861_/A1
    round 3 setup_ps 7.5 hold_ps 9.3 slew_pins 0 cap_pins 0 added 1 markers 0 seconds 1647
    clean after round 3

Rounds 1 and 2 gave attempt 1's figures exactly (the full reroute of the
same database at the same thread count repeats), and round 3 split net5846
with no marker and no new pin over the limit. 15 repeaters in all, 14 of
them on column-channel climbs. The stage took 1 h 55 min; the final stage
(fill, GDS) 2 min.

.. image:: pictures/det_top_route_9.png
   :width: 600

The final top (6_final.def). The repeaters sit in the column channels
between the lower tiles, halfway up the climbs.

Own checks on this final top:

- ``make scan-shift-top``: PASS, 17 chains, every bit out after exactly the
  traced length (2,178 to 2,180 flops a tile chain, 401 in the ring's).
- ``make targets-top``: channels 9.97 to 9.98 um and 9.91 um; det_clk at
  registers 598.5 / 639.9 / 676.7 ps at SS, 41.4 ps at most from the mean;
  SLVT 8.5%, RVT 64.2% of standard cells before recovery.
- ``make four-state``: PASS (3,053 det_clk and 359 ring_clk edges, no
  unknown control output).

``make top-signoff`` (``signoff run signoff/det_top.toml -j 8 --record``,
with signoff/pending emptied) on this final top, named det_top_signoff_6::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 1856 s
    SIGNOFF PASS det_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.5 ps at SS (func), hold +9.3 ps at FF, worst data slew 318.9 ps at
SS, clock slew 38.4 ps at TT, port registers within 38.1 ps of the mean at
SS, IR drop 0.57% (VDD) and 0.51% (VSS), 66.0 mW, 491,420 um of wire; the
fakeram views are typical only, so the paths and power that touch them are
estimates. runs/signoff.csv holds the recorded figures.

``make flat-timing`` on the two sign-off folders (det_tile_signoff_5's tile
run of the same build and this one)::

    func SS setup PASS: worst +7.5 ps, TNS 0.0 ps, across a tile pin +403.7 ps
    func FF hold PASS: worst +9.3 ps, across a tile pin +10.1 ps
    shift SS setup PASS: worst +4272.7 ps, TNS 0.0 ps, across a tile pin +4327.7 ps
    shift FF hold PASS: worst +9.3 ps, across a tile pin +10.1 ps

Not run on this top: the leakage recovery (det_top-eco), its sign-off and
own checks, and ``make views``, which writes the hand-off views from the
recovered databases.
