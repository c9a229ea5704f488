det_top fourth sign-off (sixth pass)
====================================

``signoff run signoff/det_top.toml -j 8 --record`` (``make top-signoff``) on
the final top of det_top_route_6 (flow at ``d7f1b05``), with the tile views
of det_tile_signoff_5, in func and shift at SS, TT and FF.

Verdict
-------

``SIGNOFF FAIL det_top (not signed off): 23 passed; failed: routing, lvs,
parasitics, clocks, electrical; open: slack``, in 38 minutes. The 23 that
pass: lock, size, design, structure, crossings, equiv, bench, placement,
coverage, grid, corners, gatesim, power, macros, constrained, exceptions,
sdc, ir, mutants, rtl, drc, levels and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - det_top_signoff_3
     - this run
   * - setup at SS (ps)
     - -11.9
     - -16.3
   * - hold at FF (ps)
     - -13.8
     - +10.0
   * - port registers, largest distance from the mean (ps)
     - 106.5
     - 45.7
   * - clock slew at TT (ps)
     - 351.0
     - 54.8
   * - pins over the slew limit
     - 133
     - 0
   * - static IR drop
     - 0.95% (6.6 mV)
     - 0.60% (4.2 mV)
   * - power on the workload at TT (mW)
     - 65.7
     - 66.3
   * - leakage at TT, before recovery (mW)
     -
     - 0.852
   * - wire length (um)
     - 530,014
     - 498,850

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - open: setup -16.3 ps at SS in func on 3 of 16,231 endpoints (TNS
       -31.9 ps), tile 5's feeder, head to store_read[0]; hold passes
     - the feeder path that crosses between the band and the channel between
       the tile rows (runs/det_top_route_6.rst)
   * - routing, lvs, parasitics
     - fail: 62 signal nets open, each between two hold delay cells
       (eco_hold_net...), so extraction has no parasitics for them
     - the repair stage chained two delay cells in front of one endpoint, the
       legalizer set them in abutting rows, and the router left the net
       without any wire and reported no marker; the repair stage now stops
       on such a net (commit ``02552af``), and this layout would not pass it
   * - electrical
     - fail only on the open item: no pin over the slew or capacitance limit,
       so the row det_top:electrical is removed
     -
   * - clocks
     - fail only on the open item: every port register within the limit and
       clock slew within 60 ps, so the row det_top:clocks is removed
     -

Measured by the project's own scripts on the same final top:

- targets (``make targets-top``): det_clk at the registers 609.4 / 648.1 /
  675.1 ps at SS, inside 700 ps, every register within 38.7 ps of the mean
  (25.9 ps at FF); channels 9.97 to 9.98 um and 9.91 um; SLVT 7.6%, RVT
  64.9% before recovery; pass. The row top_clock_insertion is removed.
- scan shift (``make scan-shift-top``): 17 of 17 chains pass on the final
  netlist, 1,197 s.
- flat timing was not run on this pass.

Power and IR: both pass, on the bump plan's feed points and the workload's
activity; the SRAM figures rest on typical-only views and are estimates.
