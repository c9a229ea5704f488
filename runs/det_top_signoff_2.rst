det_top second full sign-off
============================

We ran every check of ``signoff/det_top.toml`` on the routed top of
det_top_route_3 (flow at ``0f44701``), with the bump sources written again
from its final database (unchanged) and the tile of det_tile_signoff_4.
51 min at 6 jobs, ``--record``::

    SIGNOFF FAIL det_top (not signed off): 24 passed; failed: crossings, ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - det_top_signoff_1
     - this run
   * - equiv, rtl
     - FAIL (tile scan_in pins, flop names)
     - PASS (rtl: 627 of 24,330 points on random runs)
   * - routing, drc
     - 633 router markers, 2 V4 cut spacings
     - PASS, no marker
   * - macros
     - FAIL (run-time SRAM abstracts)
     - PASS
   * - setup WNS at SS (ps)
     - -152.9
     - -16.0 (7 endpoints)
   * - hold WNS at FF (ps)
     - -127.2 (83 endpoints)
     - -12.9 (47 endpoints)
   * - pins over the slew limit at SS
     - 7,821
     - 138
   * - port registers from the mean arrival, SS (ps)
     - 139.9 (60 of 125 over 58.8)
     - 106.1 (46 of 126 over)
   * - static IR drop, VDD
     - 1.71% (12.0 mV)
     - 5.50% (38.5 mV)
   * - power on the workload, TT (mW)
     - 65.9
     - 65.5

Passed: lock, size, structure, design, placement, grid, equiv, parasitics,
corners, coverage, power, bench, exceptions, constrained, sdc, lvs, macros,
routing, gatesim, rtl, mutants, drc, levels, goals. Levels passes against
det_tile_signoff_4 (268,339 cells at both levels).

Misses
------

- crossings. The synthesis change renamed the det_clk reset synchronizer's
  output flop from ``u_reset.det_running`` to ``u_reset.u_det_sync.stage2``,
  so the configuration's entry no longer matched it. The entry now names the
  flop, and ``--only crossings`` on this layout passes 5 of 5.
- slack. Setup misses by 16.0 ps at SS from ``g_tile[4].u_feeder.read_address``
  into an SRAM address pin (typical-only fakeram timing), and hold by
  12.9 ps at FF on scan paths from the gearbox into the reorder buffer. These
  are the extracted top's figures, and nothing repairs the top after
  detailed route yet.
- electrical. 138 pins at SS exceed 320 ps of slew, on long routed wires
  into the tiles' repeater flops (484.5 ps at
  ``g_tile[5].prior_data_repeat[28]``) and a few nets of the band.
- clocks. The port registers spread up to 106.1 ps from the mean at SS. On
  the clock tree stage's database the flops behind clock gates come 80 to
  100 ps after the ungated flops at the same place, and the east end of the
  band 40 to 60 ps after the west, which the tree builder balances neither.
  Two ring station flops see 203.9 ps of clock slew at TT.
- ir. Every drop over 17 mV lies in one cell row between the die edge and
  the lower SRAM row (y = 2.97 um, x = 116 to 355 um), 693 cells in all
  below 5 um. Those rows reach the grid only at their ends. Everywhere else
  the drop stays under 3.6 mV (0.5%). The previous layout had fewer cells
  there (1.71%). The next floorplan removes the rows.

Flat timing
-----------

``make flat-timing`` on both levels' sign-off netlists and parasitics::

    func SS setup: worst -18.2 ps, TNS -27.7 ps, across a tile pin +287.4 ps
    func FF hold: worst -36.4 ps, across a tile pin -36.4 ps
    shift SS setup: worst +4211.4 ps, TNS 0.0 ps, across a tile pin +4211.4 ps
    shift FF hold: worst -36.4 ps, across a tile pin -36.4 ps

The worst hold path now crosses into a tile, from the top's repeater flop
``g_tile[6].feed_window0_repeat`` into the tile's ``feed_window0_q``. The
top's own run times the tile by its Liberty view and has the same path
10.7 ps short, so the view is 26 ps kinder than the flat netlist here, and
the top's hold repair needs that much more margin at the tile pins.
