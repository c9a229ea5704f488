det_tile fifth sign-off
=======================

Two changes since det_tile_signoff_4, both after detailed routing. The new
post-route repair stage (5_2_eco, flow/common/route_eco.tcl) extracts the
routed tile, repairs at SS and FF and routes its changes, and gives every
path from an input port 8 ps of extra hold margin, the top's own hold
uncertainty at the tile pins. The tile's views are now written so that the
top sees the tile's checks and clock-to-output arcs as flat timing does.

Repair after routing
--------------------

From the stage's round report::

    round 0 setup_ps 121.5 hold_ps -0.0 slew_pins 0 cap_pins 0 added 0 resized 0 markers -
    round 1 setup_ps 97.1 hold_ps 8.6 slew_pins 0 cap_pins 0 added 73 resized 0 markers 0

Round 0 reads the hold slack with the input margin applied. The 73 hold
buffers went onto input paths, and the detailed route that placed them cost
24 ps of setup on the input flop feed_sample_q[0], which has a 0.80 ns input
budget. One round took 31 minutes on a loaded machine, most of it in the
detailed route of the whole block. A trial with the stop rule at the repair
margins ran a second round for 5 cells, so a round now ends the loop once
nothing fails.

Views
-----

write_timing_model times each check from an ideal det_clk edge, without the
derates, and writes it as one number. On det_top_signoff_3's layout the top
drove det_clk into tile 5 with 243 ps of slew at FF, which delays the
tile's tree by 12.4 ps, and the late derate adds 7.8 ps more, so the view
read the hold into cfg_scale_q[1] 20.8 ps kinder than flat timing (-4.3 ps
against -25.1 ps). flow/det_tile/views.tcl now times each check again over a
grid of det_clk and data slews with the tile's derates and writes it as a
table, gives each clock-to-output arc the det_clk slew as an index (the
earliest arrival in the FF view, the latest in the others), drops the SDC's
output load that write_timing_model counted into those arcs, and gives each
input its capacitance range. On the same layout the view and flat timing
then agree within 1.7 ps on all 498 crossings (0.04 ps on the path above),
in a scratch study. A view takes 3 to 5.5 minutes a corner, up from 20 s.
The early views that the top's floorplan and placement read
(flow/det_top/tile_views.tcl) are still written the old way.

Sign-off
--------

``signoff run signoff/det_tile.toml --record`` gives SIGNOFF PASS with 27
checks passing. A first run without ``--record`` failed only ``record``,
since setup moved from 115.9 to 91.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - det_tile_signoff_4
     - this run
   * - setup at SS (ps)
     - +115.9
     - +91.4 (input feed_sample[0])
   * - hold at FF (ps)
     - +5.4
     - +8.6
   * - port registers from the mean at SS (ps)
     - 16.3
     - 16.4
   * - clock slew at TT (ps)
     -
     - 18.0
   * - utilization, sign-off's count (%)
     - 58.96
     - 59.04
   * - IR drop (%)
     - 0.150
     - 0.150
   * - power at TT (mW)
     - 3.04
     - 3.04
   * - mutants, all / control (%)
     - 100 / 95
     - 100 / 95

Own scripts on the final tile
-----------------------------

``make scan-shift-tile`` on the sign-off netlist::

    chain 0: 1726 flops traced, true, every bit out after exactly 1726 cycles
    chain 1: 1727 flops traced, inverted, every bit out after exactly 1727 cycles
    PASS scan shift: 2 chains

The target script (scripts/targets.tcl on 6_final with its SPEF) now judges
utilization as floorplanning counts it and shows the final figure beside it::

    utilization at placement          56% (50 to 62%)      55.9%    pass
    utilization, final                -                    58.7%    -
    det_clk latency at registers, SS  insertion <= 300 ps  230.7 / 252.2 / 268.7 ps, skew 38.0 ps  pass
    SLVT share of standard cells      <= 25.0%             23.0%    pass
    RVT share of standard cells       >= 30.0%             58.8%    pass

Flat timing with the top was not run, since the top's fifth pass has no
final stage yet.
