det_top third full sign-off
===========================

We ran every check of ``signoff/det_top.toml`` on the routed top of
det_top_route_4 (flow at ``3c55fb1``) and the tile of det_tile_signoff_4,
47 min at 6 jobs, ``--record``::

    SIGNOFF FAIL det_top (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical

The ir check passes on the design: 6.6 mV (0.95%) on VDD at 65.7 mW,
against 38.5 mV (5.50%) in det_top_signoff_2, now that the rows under the
lower SRAM row are gone. It fails only because the open item for that drop
was still listed, and the item has been removed since. Without it the
verdict is SIGNOFF OPEN, with the three open checks below.

.. list-table::
   :header-rows: 1

   * - figure
     - det_top_signoff_2
     - this run
   * - setup WNS at SS (ps)
     - -16.0 (7 endpoints)
     - -11.9 (2 endpoints)
   * - hold WNS at FF (ps)
     - -12.9 (47 endpoints)
     - -13.8 (23 endpoints)
   * - pins over the slew limit at SS / TT / FF
     - 138 / 10 / 5
     - 133 / 19 / 12
   * - port registers from the mean arrival, SS (ps)
     - 106.1 (46 of 126 over)
     - 106.5 (47 of 125 over)
   * - clock slew at TT (ps)
     - 203.9 (2 pins)
     - 351.0 (4 pins of one collector's leaf net)
   * - static IR drop, VDD
     - 5.50%
     - 0.95%
   * - power on the workload, TT (mW)
     - 65.5
     - 65.7
   * - router markers, DRC
     - 0, 0
     - 0, 0

Every other check passes, crossings among them with the renamed reset flop.
The misses left are the ones of det_top_signoff_2. Nothing repairs the top
after detailed route, and the clock tree does not balance its gated flops
against the ungated ones.

Own scripts on the final top
----------------------------

``make targets-top``::

    channels between tiles                      <= 10.0 um           9.97 to 9.98 um                                     pass
    det_clk latency at registers, SS            insertion <= 300 ps  404.7 / 484.8 / 621.2 ps, skew 216.6 ps, 7206 pins  FAIL
    SLVT share of standard cells                <= 25.0%             7.4%                                                pass
    RVT share of standard cells                 >= 30.0%             65.9%                                               pass

``make scan-shift-top`` (936 s)::

    PASS scan shift: 17 chains

``make flat-timing`` on both levels' sign-off netlists and parasitics::

    func SS setup: worst -11.9 ps, TNS -12.2 ps, across a tile pin +297.1 ps
    func FF hold: worst -25.1 ps, across a tile pin -25.1 ps
    shift SS setup: worst +4221.1 ps, TNS 0.0 ps, across a tile pin +4221.1 ps
    shift FF hold: worst -25.1 ps, across a tile pin -25.1 ps

The worst hold path again crosses into a tile, from the top's repeater flop
``g_tile[5].cfg_scale_repeat[1]`` into the tile's ``cfg_scale_q[1]``.
