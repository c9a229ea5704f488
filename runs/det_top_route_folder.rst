det_top_route_folder: the top closed from a second folder's placement
======================================================================

Release 1.0.1's record shows that a checkout at a shorter path (10
characters against the release run's 39) places the top differently:
3_place.odb 85c951587933 against a0348d62f7be, with the tile, the top's
synthesis and its floorplan equal. There the top had been taken to global
route only. This run takes that placement through detailed route, the
repair stage at ``99fc64c`` (the hand-over to a new session included, not
needed here), the final stage and sign-off.

How it was run
--------------

``make top-route-eco`` and then ``make top-final`` in that checkout, at
``6853242`` and ``ec65e98``, whose flow files equal ``99fc64c``'s (those
commits add a CI test and records), with the environment cleared to PATH, HOME, FLOW_HOME,
PYTHON_EXE and PDK_ROOT and make's pinned thread counts. The tile's
databases are release 1.0.1's (6_final.odb cfa35fec5a64). The tile's repair
stage was not remade by make here: its database was equal to the one that
the new stage gives on release 1.0.1's build (eb6fc16b63fe,
runs/det_top_route_mend.rst), so its date was moved past the stage's new
stamp. Sign-off ran as ``signoff run signoff/det_top.toml -j 8`` into a
folder of its own, without ``--record``, beside release 1.0.1's sign-off run
of the tile.

What it gave
------------

.. list-table::
   :header-rows: 1

   * - stage
     - this placement (85c951587933)
     - release 1.0.1 (a0348d62f7be)
   * - 4_cts_timing.rpt (wns / tns / hold, ps)
     - -5.4 / -8.2 / +2.6
     - -5.4 / -8.2 / +2.6
   * - 5_1_grt_timing.rpt (wns / tns / hold, ps)
     - +17.3 / 0.0 / +10.0
     - +17.3 / 0.0 / +10.0
   * - 5_route (violations after each pass)
     - 14,339, 2,036, 1,440, 21, 0 in 46 min; no marker, no antenna net
     - 14,282, 2,002, 1,339, 57, 2, 2, 0 in 61 min (beside other jobs)
   * - 5_2_eco round 0 (setup / hold, ps; slew pins)
     - -56.5 / -19.3; 5
     - -56.1 / -19.5; 7
   * - 5_2_eco round 1
     - 6 skew buffers, 10 swaps, 356 delay cells; +7.5 / +6.8, clean after round 1, route without a stop
     - 6 skew buffers, 10 swaps, 361 delay cells; +5.8 / +6.8, clean after round 1

Excerpt of 5_2_eco_rounds.rpt::

    round 0 setup_ps -56.5 hold_ps -19.3 slew_pins 5 cap_pins 0 added 0 resized 0 markers - seconds 45
    round 1 slew drivers_swapped 5 buffers_beside 0
    round 1 extracted wires: skew buffers 6 setup cells_swapped 10 hold delay_cells 356 setup_ps 7.5 hold_ps 10.0
    round 1 setup_ps 7.5 hold_ps 6.8 slew_pins 0 cap_pins 0 added 362 resized 15 markers 0 seconds 2385
    clean after round 1

5_route.odb has the prefix 912867bd35b0 and 5_2_eco.odb f2bcfba1577a.

Sign-off
--------

The first ``signoff run signoff/det_top.toml`` here read release 1.0.1's
sign-off run of the tile, copied in, and gave SIGNOFF FAIL on two checks:
levels (``det_tile: no run of its own has judged this GDS``, since this
build's tile GDS was written apart from the release's and differs in its
dates) and record (power 41.952 mW against the recorded 66.297, because
without a judged tile run the tiles' 3.043 mW each were not counted). The
tile was then signed off in this build (``signoff run
signoff/det_tile.toml -j 8``: SIGNOFF PASS det_tile, 28 passed; setup
+91.4 ps, hold +8.6 ps), and the top's run made again gave::

    SIGNOFF PASS det_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +7.5 ps at SS and hold +6.8 ps at FF in func (+20.5 ps at SS),
shift setup +4,299.4 ps, clock slew 55.0 ps, static IR drop 0.64%
(4.48 mV) at 66.3 mW, 6,406.5 um2 of standard cells and 498,879 um of
wire. The DRC deck ran on 216 of the die's 1080 windows and left 164,146
markers in the 16 rules that it does not judge. Both runs went into
folders of their own without ``--record``; runs/signoff.csv is not changed.
The fakeram views are typical only, so the paths through them are
estimates.

Scan shift passed through all 17 chains (PASS scan shift: 17 chains), and
the target script passed: insertion 610.5 / 648.9 / 692.3 ps at SS, every
register within 43.4 ps of the mean at SS and 35.4 ps at FF, channels 9.97
to 9.98 um and 9.91 um, SLVT 7.6%, RVT 64.9%. Flat timing across both levels, from this sign-off
run's netlist and parasitics (``make flat-timing FLAT_TOP=`` that folder),
read::

    func SS setup: worst +7.5 ps, TNS 0.0 ps, across a tile pin +367.0 ps, 0 loaded drivers without full parasitics
    func FF hold: worst +6.8 ps, across a tile pin +13.5 ps, 0 loaded drivers without full parasitics
    shift SS setup: worst +4291.0 ps, TNS 0.0 ps, across a tile pin +4291.0 ps, 0 loaded drivers without full parasitics
    shift FF hold: worst +6.8 ps, across a tile pin +13.5 ps, 0 loaded drivers without full parasitics

Leakage recovery, its sign-off and the hand-off views were not run on this
placement.

So the checkout's path still moves the top's placement, but on each of the
three placements seen so far (release 1.0.1's, the failed rebuild's and
this one) the flow closes the top and sign-off passes, with setup between
+5.8 and +7.5 ps.

The layout after the repair stage (runs/pictures/det_top_route_folder.png):

.. image:: pictures/det_top_route_folder.png
   :width: 480
