det_top sixth pass: clock stage to final
=========================================

This pass rebuilds det_top through make from the clock stage on, with the
tile views of det_tile_signoff_5 (the views that time the tile's checks over
the det_clk slew) and the placement of det_top_clock_5. The flow is that of
commits ``413dc20`` to ``42a6760``:

- the clock distribution of det_top_clock_5, with its nets named apart from
  their buffers (see below);
- global route repairs with 15 ps of setup margin and 20% of slew margin;
- the post-route repair stage mends slew, setup and, at the top, hold on the
  extracted wires before repair_timing works on placement estimates.

Thread counts: 6 for the clock stage, global route and final stage, 12 for
detailed route and the repair stage (the Makefile's defaults).

Clock net names
---------------

On det_top_route_5 the extracted top was read with more than a thousand
warnings STA-1652 ("pin clkreg_l2_275_1:20 not found"). Each buffer that
clock.tcl adds had a net of the same name, and the SPEF name map then gave
the same string to a cell and a net, so the reader took the net's internal
nodes for pins of the cell and dropped those resistors of the trunk and the
H-trees. The nets are now named ``<buffer>_net`` (and ``eco_hold_net`` for
the repair stage's delay cells, whose numbers insert_buffer draws from one
counter for cells and nets). This pass reads its SPEF without a warning.

Clock stage and global route
----------------------------

The clock stage gives the same arrivals as det_top_clock_5 (registers 609.6
/ 636.4 / 660.3 ps at SS, 374.3 / 391.1 / 405.9 ps at FF; tile pins plus the
tile's 245.6 ps within -18.9 to -6.0 ps of the mean), with 4,035 hold
buffers. Global route, excerpt of 5_1_grt.log and 5_1_grt_timing.rpt::

    [INFO RSZ-0034] Found 231 slew violations.      (20% margin, round 1)
    [INFO RSZ-0039] Resized 67 instances.
    [INFO RSZ-0038] Inserted 320 buffers in 172 nets.
    [INFO RSZ-0032] Inserted 142 hold buffers.
    wns_ps 17.3
    hold_wns_ps 10.0
    M7  844514  26675  3.16%   0 overflow

Detailed route
--------------

In 50 minutes at 12 threads, 14,282 -> 2,002 -> 1,339 -> 57 -> 2 -> 2 -> 0
markers, none at the fakeram pins.

.. image:: pictures/det_top_route.png
   :width: 1000

The target script (scripts/targets.tcl) on the routed top with its first
extraction, before repair, with the clock nets' parasitics read whole::

    det_clk latency at registers, SS    insertion <= 700 ps  609.9 / 648.7 / 675.6 ps, skew 65.6 ps, 7206 pins  pass
    det_clk latency at registers, SS, farthest from the mean  <= 58.8 ps  38.8 ps  pass
    det_clk latency at registers, FF, farthest from the mean  <= 58.8 ps  25.7 ps  pass
    det_clk latency at det_tile det_clk pins, SS   400.2 / 418.9 / 443.3 ps
    SLVT share 7.7%, RVT share 64.6%

The tile pins plus the tile's 245.6 ps come to 645.8 to 688.9 ps, from 2.9 ps
before to 40.2 ps after the registers' mean, later than the clock stage's
estimate put them (6.0 to 18.9 ps before).

Repair after routing
--------------------

Excerpt of 5_2_eco_rounds.rpt::

    round 0 setup_ps -56.1 hold_ps -19.5 slew_pins 7 cap_pins 0 added 0 resized 0 markers -
    round 1 slew drivers_swapped 7 buffers_beside 0
    round 1 extracted wires: setup cells_swapped 15 hold delay_cells 351 setup_ps 8.1 hold_ps 10.0
    round 1 setup_ps -2.9 hold_ps 9.0 slew_pins 8 cap_pins 0 added 353 resized 22 markers 0 seconds 3183
    round 2 slew drivers_swapped 0 buffers_beside 1
    round 2 extracted wires: setup cells_swapped 0 hold delay_cells 18 setup_ps 5.8 hold_ps 10.0

The first extraction read -56.1 ps of setup where global route had read
+17.3 ps. The worst path runs from the head register of tile 5's feeder in
the band (clocked at 705.7 ps at SS) to its store_read register in the
channel between the tile rows (615.6 ps plus 56.1 ps of common path), and
its slow stages are three BUFx3 cells on 44 to 49 fF of routed wire, with
slews of 200 to 222 ps; the OA211x2 behind one of them takes 182 ps.
repair_timing, which works on placement estimates in this stage, does not
see those wires as they are routed. The stage now swaps the path's cells for
stronger twins on the extracted wires first and keeps a swap only where the
endpoint gains: 15 swaps took the worst endpoint from -56.1 to +9.4 ps, and
the whole top from -56.1 to +8.1 ps, in 7 seconds. Hold at FF read -19.5 ps
on the first extraction, on the scan input of a ring station and on repeater
flops of tile 6, because the placement estimates move the long clock tree's
skew; 351 delay cells on the extracted wires brought it to +10.0 ps before
routing.

After the first round's route, setup read -2.9 ps and hold +9.0 ps, with
eight pins over the slew limit, all loads of one net. That net runs from a
BUFx5 in the band up the column channel between tiles 0 and 1 to eight
loads of tile 5's feeder in the channel between the tile rows: 50 fF and
3.8 kohm of routed wire. The stage's second round set a BUFx4f beside its
driver, which left the slew as it was and took setup to -45.1 ps; its third
round swapped that buffer up to a BUFx24, which still left the loads at
103% of the limit, and then set another BUFx4f beside it. That attempt was
stopped during its third round's route (2 h 10 min in all), since it could
not end clean.

The stage now puts the repeater of such a net on its routed wire, at the
point on or beside a cell row and clear of the tiles and SRAMs whose larger
distance to the driver or the farthest load is least; for this net that is
(116.1, 95.2) um, in the column channel at mid-height. Drivers under eight
times the unit drive are still swapped first. The stage was run again from
the routed database with this rule (commit ``d7f1b05``), three rounds in
2 h 8 min. Excerpt of 5_2_eco_rounds.rpt::

    round 0 setup_ps -56.1 hold_ps -19.5 slew_pins 7 cap_pins 0 added 0 resized 0 markers -
    round 1 slew drivers_swapped 7 buffers_beside 0
    round 1 extracted wires: setup cells_swapped 15 hold delay_cells 351 setup_ps 8.1 hold_ps 10.0
    round 1 setup_ps -2.9 hold_ps 9.0 slew_pins 8 cap_pins 0 added 353 resized 22 markers 0 seconds 2756
    round 2 slew drivers_swapped 0 buffers_beside 1
    round 2 extracted wires: setup cells_swapped 0 hold delay_cells 18 setup_ps 5.8 hold_ps 10.0
    round 2 setup_ps -11.0 hold_ps 10.0 slew_pins 0 cap_pins 0 added 19 resized 0 markers 0 seconds 2354
    round 3 slew drivers_swapped 0 buffers_beside 0
    round 3 extracted wires: setup cells_swapped 8 hold delay_cells 0 setup_ps 5.8 hold_ps 10.0
    round 3 setup_ps -16.3 hold_ps 10.0 slew_pins 0 cap_pins 0 added 0 resized 7 markers 0 seconds 2160
    not clean after 3 rounds

The repeater on the route cleared every slew pin (round 2 put a BUFx4f at
(145.7, 72.9) um, in the channel above the strip, where the wire turns
toward the column channel), and hold holds +10.0 ps at FF. Setup does not
converge: each round's own estimate on the extracted wires reads +5.8 to
+8.1 ps, and the next extraction reads -2.9, -11.0 and then -16.3 ps, on
three endpoints (TNS -31.9 ps). The worst path is the same feeder path of
tile 5, from its head register in the band to store_read[1] in the channel
between the tile rows. It climbs the column channel twice: an INVx2 behind a
BUFx3 takes 143 ps and an OA211x2 behind a BUFx12 takes 194 ps on routed
wire, and the path arrives at 1,802 ps against 1,786 ps required. A swapped
cell is rerouted and, if wider, legalized, and its new wires and larger
input pins cost what the estimate on the old wires does not show.

Weaknesses of the stage, seen on this pass:

- The setup swaps are judged on the wires before rerouting; the reroute of a
  swapped cell can give back more than the swap gained (round 3: +5.8 ps
  expected, -16.3 ps extracted).
- The repeater site is chosen by Manhattan distance to the driver and the
  farthest load, not by distance along the wire, so on a wire that runs
  round a tile it can fall short of the middle (round 2's site leaves about
  155 um of the 190 um behind the repeater).
- The path itself is the cause: the feeder of an upper tile keeps logic in
  the band and in the channel between the tile rows and crosses between
  them more than once. Keeping that logic on one side, or routing the
  crossings on M7, is for the next pass.
