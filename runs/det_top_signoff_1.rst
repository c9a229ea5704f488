det_top first full sign-off
===========================

We ran every check of ``signoff/det_top.toml`` once on the routed top of
det_top_route_2 (layout from the flow at ``bb2bdfb``, constraints with the
0.1 ns func budget on scan_out) and on the signed-off tile of
det_tile_signoff_4. The bump sources were written again from the final
database (``make top-bumps BUMP_ODB=build/det_top/6_final.odb``, 264 feed
points a rail, as before) and the configuration gives the top
``patience = 4``. The run took 44 min at 6 jobs (``--record``)::

    SIGNOFF FAIL det_top (not signed off): 20 passed; failed: equiv, rtl, crossings, macros, routing, drc, slack, clocks, electrical

Passed: lock, size, structure, design, placement, grid, bench, parasitics,
corners, constrained, exceptions, sdc, lvs, coverage, power, gatesim, ir,
mutants, levels, goals. Power on the workload at TT is 65.9 mW, 54.9 mW of
it in the tiles (3.04 mW each, from their own run) and the SRAMs, and the
static drop is 12.0 mV (1.71%) with the supplies fed only at the bump
points. Levels passes against det_tile_signoff_4, 268,013 cells at both
levels.

Misses
------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - check
     - report
     - cause and fix
   * - slack
     - setup -152.9 ps func SS (feeder of tile 5, 2 endpoints); hold
       -127.2 ps at FF (scan paths into the feeder of tile 6, 83
       endpoints), -74.0 ps at SS
     - clock and signal detours in the column channel between tiles 0 and 1
       (det_top_route_2); the next pass keeps the feeders out of it
   * - electrical
     - 7,821 pins over the slew limit at SS, worst 328.6 ns on SE
     - scan_en had no buffer tree; the next pass builds it at placement
   * - clocks
     - port registers up to 139.9 ps from the mean arrival at SS (limit
       58.8 ps, 60 of 125 over); 85.3 ps of clock slew at TT on two ring_clk
       reset synchronizer flops
     - the top's tree spreads 177 ps across the die at SS, east late; open
   * - routing, drc
     - 630 M4 spacings at the fakeram pins, 2 V4 cut spacings (also in DRC,
       V4.S.1-2-3), 1 M4 minimum area
     - pin holes of 0.1 um in the run-time fakeram abstracts; opened to
       0.2 um in the next pass
   * - macros
     - the fakeram LEFs differ from those the layout was made with (M3 and
       M4 obstructions, VDD and VSS pins)
     - the configuration now names the run-time copies
   * - crossings
     - the shift-mode entry for det_rst_n and ring_rst_n matches nothing,
       since shift is not searched
     - entry removed
   * - equiv
     - 16 tile scan_in pins differ from the synthesized netlist
     - stitching moves them from the scan_in ports to the chains; they are
       now held at 0 with scan_en ([[inserted]])
   * - rtl
     - 958 of 7,651 registers differ, 302 RTL and 136 netlist registers
       without a partner
     - flop naming in the top's synthesis, below

Register names
--------------

The rtl check pairs registers by name. In the top's synthesis the purge in
``map_cells`` left each flop the first alias of its net in the alphabet,
often an input port of another instance, so ``u_scheduler.step_line[1][80]``
came out as ``g_tile[0].u_feeder.step_tag[0]``. Synth's memory passes also
widened the small register arrays (``step_line`` into two 84-bit words) and
folded the address register of ``entry_last`` into its read port, which left
eight flops with no name. flow/det_top/synth.tcl now maps the arrays word by
word before synth and names the flops after synth. Against the RTL as
written, the flops without a name of the RTL went from 267 to 0. The four
low bits of ``u_scheduler.next_position`` are constant (reset to 79, stepped
by 96) and synthesis removes them, which no setting keeps, so they are
listed under [[retimed]]. On a floorplan of the new netlist the rtl check
passes, 7 of 7 items, 625 of 24,330 points resting on its random runs. The
tile's synthesis is unchanged.

The other configuration changes were tried on this layout with
``--only``: crossings passes, and equiv passes 6 of 6 with the tile scan_in
pins held. The macros check then reports only the M3 and M4 obstructions,
since this layout was made with the 0.1 um holes.

Flat timing
-----------

``make flat-timing`` on both levels' sign-off netlists and parasitics
(8 min)::

    func SS setup: worst -152.9 ps, TNS -247.0 ps, across a tile pin +245.3 ps
    func FF hold: worst -127.2 ps, across a tile pin -29.5 ps
    shift SS setup: worst +4169.3 ps, TNS 0.0 ps, across a tile pin +4169.3 ps
    shift FF hold: worst -127.2 ps, across a tile pin -29.5 ps

The worst paths are the top's own, as in the sign-off run. Across the tile
boundary setup has 245 ps to spare, but hold misses by up to 29.5 ps at FF
from the top's repeater flops ``g_tile[7].prior_data_repeat`` into the
tile's ``prior_data_q``, because tile 7 is clocked late and the path is one
short wire.
