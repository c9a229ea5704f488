det_top fifth sign-off (seventh pass)
=====================================

``signoff run signoff/det_top.toml -j 8 --record`` (``make top-signoff``) on
the final top of det_top_route_7 (flow at ``6f25aa5``), with the tile views
of det_tile_signoff_5, in func and shift at SS, TT and FF, with
signoff/pending holding only the flat_timing row.

Verdict
-------

``SIGNOFF PASS det_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``, in 45 minutes (the tile's repair stage ran beside
it). The run before it, on the first attempt 7a, found no miss either and
failed only on the four open items that it no longer needed (det_top:slack,
routing, lvs and parasitics), which are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - det_top_signoff_4
     - this run
   * - setup at SS, func (ps)
     - -16.3
     - +5.8 (tile 4's feeder read_address to an SRAM address pin)
   * - hold at FF (ps)
     - +10.0
     - +6.8 (tile 5's feeder, feed_sample[0] to feed_previous[2]/SI)
   * - signal nets open
     - 62
     - 0 of 46,213
   * - port registers, largest distance from the mean at SS (ps)
     - 45.7
     - 20.9
   * - clock slew at TT (ps)
     - 54.8
     - 54.8
   * - worst data slew at SS (ps)
     - under 320
     - 319 (limit 320), 0 pins over
   * - static IR drop, VDD
     - 0.60% (4.2 mV)
     - 0.64% (4.5 mV)
   * - power on the workload at TT (mW)
     - 66.3
     - 66.3
   * - leakage at TT, before recovery (mW)
     - 0.852
     - 0.852
   * - cells, buffers and ties aside
     -
     - 36,347 (ceiling 45,000)

Measured by the project's own scripts on the same final top:

- targets (``make targets-top``): det_clk at the registers 610.4 / 649.0 /
  692.5 ps at SS, inside 700 ps, every register within 43.5 ps of the mean
  (35.4 ps at FF); channels 9.97 to 9.98 um and 9.91 um; SLVT 7.6%, RVT
  64.9% before recovery; pass. On attempt 7a the same script failed, with
  716.9 ps and 67.8 ps (runs/det_top_route_7.rst).
- scan shift (``make scan-shift-top``): 17 of 17 chains pass, 1,315 s.
- flat timing (``make flat-timing``), on the sign-off runs' netlists and
  parasitics of both levels, passes in both modes. build/flat/summary.txt::

      func SS setup: worst +5.8 ps, TNS 0.0 ps, across a tile pin +367.4 ps, 0 loaded drivers without full parasitics
      func FF hold: worst +6.8 ps, across a tile pin +13.2 ps, 0 loaded drivers without full parasitics
      shift SS setup: worst +4291.4 ps, TNS 0.0 ps, across a tile pin +4291.4 ps, 0 loaded drivers without full parasitics
      shift FF hold: worst +6.8 ps, across a tile pin +13.2 ps, 0 loaded drivers without full parasitics

  On det_top_signoff_3 it had read -11.9 ps of setup and -25.1 ps of hold
  across tile 5's pin; the row flat_timing is removed, and signoff/pending
  is empty.

Power and IR: both pass, on the bump plan's feed points and the workload's
activity. The SRAM figures rest on typical-only views and are estimates.
