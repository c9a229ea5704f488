det_top_route_mend: the repair stage on the other placement of the top
======================================================================

The failed clean rebuild of release 1.0 placed the top differently
(3_place.odb 9638b77866f1) and its repair stage stopped after round 1 with
1,064 router markers, many of them around pins that the round had not
touched and that the router found without an access point (DRT-1231). The
repair stage (flow/common/route_eco.tcl) now mends what its route leaves:
the signal nets named at each marker, and the nets of pins without an
access point, lose their wires and are routed again, up to three passes a
round, and only markers left after that stop the stage. The first two runs
below show that this is not enough on this placement; the third, with a
round's route handed over to a new session that routes every net, ends
clean and the top passes sign-off.

How the placement was made again
--------------------------------

The placement stage at release 1.0's fixed_env.sh, run with
HOME=/tmp/h_empty_long_name_home, gave 9638b77866f1, the failed rebuild's
database (runs/det_top_place_env.rst). The stages after it were run by
hand in a scratch clone at ``73f8944`` (the new fixed environment and the
marker mending), with the tile's databases equal to release 1.0's
(6_final.odb cfa35fec5a64) and the same thread counts as make (clock tree
and global route 6, detailed route and repair 12).

What it gave
------------

The clock tree and global route repeat the failed rebuild's figures
exactly, so the new environment did not move these stages:

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - failed rebuild
   * - 4_cts_timing.rpt (wns / tns / hold, ps)
     - -5.4 / -8.2 / +2.6
     - -5.4 / -8.2 / +2.6
   * - 5_1_grt_timing.rpt (wns / tns / hold, ps)
     - +15.2 / 0.0 / +10.0
     - +15.2 / 0.0 / +10.0

Excerpt of 5_2_eco_rounds.rpt::

    round 0 setup_ps -66.0 hold_ps -17.7 slew_pins 16 cap_pins 0 added 0 resized 0 markers - seconds 64
    round 1 slew drivers_swapped 11 buffers_beside 1
    round 1 extracted wires: skew buffers 3 setup cells_swapped 4 hold delay_cells 330 setup_ps 0.8 hold_ps 10.0

Round 0 and round 1's repair equal the failed rebuild's (-66.0 ps,
-17.7 ps, 16 slew pins; 330 delay cells, +0.8 / +10.0 ps). Round 1's
detailed route then stopped on::

    [ERROR DRT-1231] Pin g_tile\[2\].u_feeder.consume_position\[11\]$_DFFE_PP_/SE does not have access point

a scan enable pin of a register that the round had not touched, and the
stage removed that net's wires (net7096) and routed again.

Open
----

The first run was stopped before it ended, with round 1's second
route attempt at 1,810 violations after its first passes.

Second run
----------

The run was made again on a new machine. The failed rebuild's placement
came from release 1.0.1's (a0348d62f7be) with two flops turned, the two
that release 1.0's record names (``u_output.gearbox.store_entry[0].data[3]``
to S and ``store_entry[4].data[3]`` to N, each at its old lower left
corner), which gave 9638b77866f1 exactly. The placement stage at release
1.0's fixed_env.sh with HOME=/tmp/h_empty_long_name_home gave 49835c6aa296
on this machine instead. The tile's databases were copied from the release
1.0.1 run (equal to release 1.0's), and make ran the top from the clock
tree on, in a clone of ``d758454``.

The clock tree, global route, detailed route (0 violations after its
passes), round 0 and round 1's repair repeat the first run and the failed
rebuild (-5.4 / -8.2 / +2.6 ps, +15.2 / 0.0 / +10.0 ps, then -66.0 /
-17.7 ps with 16 slew pins, and 330 delay cells to +0.8 / +10.0 ps). Round
1's detailed route then went::

    attempt 1  [ERROR DRT-1231] Pin g_tile\[2\].u_feeder.consume_position\[11\]$_DFFE_PP_/SE does not have access point
               pin ... has no access point, rerouting net7096
    attempt 2  Number of violations = 1918, then 1067
               [ERROR DRT-1231] Pin u_output.collect\[4\].collector.odd_data\[53\]$_DFF_P_/D does not have access point
               pin ... has no access point, rerouting u_output.collect\[4\].collector.odd_data\[59\]
    attempt 3  Number of violations = 2247, 1395, 1392, then 1064 in every later pass (62 passes)

The third attempt held at 1,064 violations, the failed rebuild's count,
for 62 passes, and had not ended when this record was written; the marker
passes had not begun. Each attempt named another pin without an access
point, each on a net that the round had not changed, and rerouting that
one net did not stop the next. So the mending is still not shown to clear
this placement, and destroying the wires of single nets is not enough on
it.

Third run: a new session routes every net
-----------------------------------------

Why the retries held
~~~~~~~~~~~~~~~~~~~~

OpenROAD's detailed router keeps its own copy of the design from one
``detailed_route`` call to the next within a session and, on a later call,
only brings it up to date from the database. The second attempt above
began its first pass at the 736 markers where the stopped attempt had
ended, so a call after a stop does not start from the database alone. The
repair stage therefore no longer runs a stopped route again in its own
session (flow/common/route_eco.tcl, ``eco_request_reroute``): where a
round's route stops on a pin without an access point, or markers outlast
the marker passes, every signal net loses its wires and keeps its
global-route guides, the database and the round's state are written, and
the script exits with status 75. The stage's driver
(flow/common/eco_stage.sh, called by make) then starts a new session of the
same script, which reads that database, routes every net from its guides
(at most 20 passes), checks that no marker and no open net is left, and
goes on with the rounds. The driver allows three such sessions and fails on
any other exit status or on a hand-over without its state (``make
test-eco-stage``).

The run
~~~~~~~

The stage was run at ``99fc64c`` on the same databases as the second run
(tile as release 1.0.1, top placement 9638b77866f1, its 5_route.odb), with
the driver's command line that make uses and 12 threads, from 02:38 to
05:00 UTC. Excerpt of 5_2_eco_rounds.rpt::

    round 0 setup_ps -66.0 hold_ps -17.7 slew_pins 16 cap_pins 0 added 0 resized 0 markers - seconds 37
    round 1 slew drivers_swapped 11 buffers_beside 1
    round 1 extracted wires: skew buffers 3 setup cells_swapped 4 hold delay_cells 330 setup_ps 0.8 hold_ps 10.0
    round 1 access_pins 1: {g_tile\[2\].u_feeder.consume_position\[11\]$_DFFE_PP_/SE}
    round 1 reroute: the route stopped on 1 pins without access point; 45512 nets lose their wires, keep their guides and are routed again in a new session
    round 1 reroute markers 0 seconds 3249
    round 1 setup_ps -47.5 hold_ps 8.7 slew_pins 11 cap_pins 0 added 334 resized 16 markers 0 seconds 4383
    round 2 slew drivers_swapped 3 buffers_beside 1
    round 2 extracted wires: skew buffers 0 setup cells_swapped 7 hold delay_cells 28 setup_ps -10.5 hold_ps 10.1
    round 2 setup_ps -3.7 hold_ps 10.1 slew_pins 9 cap_pins 0 added 29 resized 12 markers 0 seconds 1858
    round 3 slew drivers_swapped 0 buffers_beside 2
    round 3 extracted wires: skew buffers 0 setup cells_swapped 3 hold delay_cells 0 setup_ps 5.1 hold_ps 10.1
    round 3 setup_ps 5.8 hold_ps 10.1 slew_pins 0 cap_pins 0 added 2 resized 3 markers 0 seconds 2151
    clean after round 3

Round 1's route stopped on the same pin as in both earlier runs, after
about 15 minutes. The new session's route of every net went from 14,351
violations after its first pass to 2,090, 1,303, 32, 2, 2 and 0, in 54
minutes (the detailed route stage took 57 on this placement). The
full route moved the wires that round 1's repair had been judged on, so
round 1 measured -47.5 ps where its estimate was +0.8 ps, and two more
rounds were needed. Their routes ran in the resumed session, with its
router's copy read afresh, and each ended with 0 violations and no pin
without an access point. The stage ended clean after round 3 at +5.8 ps
setup (SS) and +10.1 ps hold (FF) on the extracted wires, with no slew or
capacitance miss, 365 cells added and 31 resized over the three rounds.
5_2_eco.odb has the prefix dddf1cf59570; the final stage then ran on it
(6_final.odb 20cd61f12c60, 6_final_timing.rpt: wns +5.8 ps, tns 0, hold
+10.1 ps).

Sign-off on this placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/det_top.toml -j 8`` on that final top (tile as
release 1.0.1, its sign-off run beside it, the lock compared, an empty home
folder) gave::

    SIGNOFF PASS det_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +5.8 ps at SS and hold +10.1 ps at FF in func (+19.9 ps at SS),
shift setup +4,306.6 ps, clock slew 54.3 ps, static IR drop 0.65%
(4.53 mV) at 66.3 mW, 6,405.5 um2 of standard cells and 498,337 um of wire.
The DRC deck ran on 216 of the die's 1080 windows and left 164,080 markers
in the 16 rules that it does not judge. Release 1.0.1's top, on its own
placement, read +5.8 ps and +6.8 ps. The fakeram views are typical only, so
the paths through them are estimates. This run was made with ``--out`` into
a folder of its own and without ``--record``; runs/signoff.csv is not
changed by it. Scan shift through all 17 chains passed on this top (PASS
scan shift: 17 chains) and the own target script's figures passed
(insertion 611.7 / 651.4 / 680.6 ps at SS, every register within 39.7 ps of
the mean at SS and 23.9 ps at FF). Flat timing across both levels, from
this sign-off run's netlist and parasitics (``make flat-timing
FLAT_TOP=`` that folder), read::

    func SS setup: worst +5.8 ps, TNS 0.0 ps, across a tile pin +385.0 ps, 0 loaded drivers without full parasitics
    func FF hold: worst +10.1 ps, across a tile pin +10.6 ps, 0 loaded drivers without full parasitics
    shift SS setup: worst +4306.6 ps, TNS 0.0 ps, across a tile pin +4309.0 ps, 0 loaded drivers without full parasitics
    shift FF hold: worst +10.1 ps, across a tile pin +10.6 ps, 0 loaded drivers without full parasitics

Leakage recovery, its sign-off and the hand-off views were not run on this
placement.

The layout after the repair stage, drawn as the README's picture is
(runs/pictures/det_top_route_other.png):

.. image:: pictures/det_top_route_other.png
   :width: 480

Only the stage was run by hand here, through the driver, because make in
this scratch clone would also have remade the tile's repair stage, whose
script changed; the release placement's check below runs make.

The stage on release 1.0.1's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of release 1.0.1's build, ``make build/det_tile/5_2_eco.odb`` and
``make build/det_top/5_2_eco.odb`` at ``99fc64c`` remade only the two repair
stages (their stamps hold the changed scripts). Neither route stopped, so
neither handed over, and both databases are equal to release 1.0.1's bit
for bit: det_tile 5_2_eco.odb eb6fc16b63fe and det_top 5_2_eco.odb
db85b362940f, with equal round reports (the seconds aside) and equal
timing reports. Every later stage reads only these, so release 1.0.1's
final databases, sign-off and own checks stand for this flow too.
