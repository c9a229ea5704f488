det_top third pass to routing
=============================

This pass takes the fixes listed after det_top_route_2 and the synthesis
change from det_top_signoff_1, and places the top again with the 0.1 ns func
budget on scan_out. The tile is det_tile_signoff_4's, unchanged.

Changes
-------

- scan_en gets its buffer tree at placement. Repair skips a net under case
  analysis, so the case is lifted around ``repair_design``, as the tile
  already does. The tree has 136 buffers, and no net of it has more than 78
  pins (det_top_route_2: one BUFx2 for 7,689 pins).
- The column channels between the lower tiles carry partial blockages of
  25% while global placement runs. The feeders of the upper tiles then sit
  in the band and in the channel between the rows, and the lower channels
  are left to wires. Detailed placement takes any blockage as hard, and the
  repair buffers that land in the channels could not leave them (DPL-0036
  on seven buffers in a first try), so the blockages are removed after
  global placement.
- A first try also cut the global router's M3 and M5 capacity in those
  channels with ``set_global_routing_region_adjustment``. The router's
  resource table then gave M3 9,223,427 and M5 26,628,307 tracks, twenty
  times the real count, so the adjustment was dropped and that global route
  was stopped.
- The run-time fakeram abstracts are opened 0.2 um around each pin instead
  of 0.1 um. Their make rule now has a stamp with its options.
- The top's synthesis maps the register arrays word by word and names every
  flop after its own register (det_top_signoff_1). The netlist grows by 0.4%
  in area (4,923.5 um2).

The pictures below are kept up to date with the latest top pass
(det_top_route_4), whose layout differs from this one only in the rows under
the SRAM strip and the repair at global route.

.. image:: pictures/det_top_place.png

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - det_top_route_2
     - this run
   * - setup WNS at placement, SS (ps)
     - +15.7
     - -20.9 (u_scheduler.outstanding to u_prior.prior_first, two long wires)
   * - setup / hold after the clock tree (ps)
     - -5.3 / -6.3
     - +3.2 / +2.3
   * - hold buffers at the clock tree
     - 4,835
     - 4,710
   * - extra global route rounds to clear overflow
     - 25
     - 8
   * - global route runtime
     - 8 min 36 s
     - 1 min 28 s
   * - global route wire (um)
     - 622,194
     - 601,792
   * - setup / hold after global route repair (ps)
     - -80.4 / -98.6
     - -3.6 / -1.1
   * - hold buffers at global route
     - 71
     - 805

The whole pass from synthesis to global route took 28 min. The placed top
shows the column channels of the lower row almost empty, and global route
no longer detours through them. M7 still carries little (5.5% of its
tracks), and the routed top below shows the buses to the upper tiles
still climbing the column channels, which now have room for them.

The clock tree is as before. Its latency at the top's registers spans 242
to 649 ps at SS. Measured on the placed tree, the flops behind clock gates
come 80 to 100 ps after the ungated flops at the same place, and the east
end of the band about 40 ps after the west. The builder balances neither,
and ``-balance_levels`` changed nothing in a scratch build (identical
latencies).

Detailed route and final stage
------------------------------

With the wider pin holes the router cleared every marker in its sixth pass
(12 threads)::

    15,303 -> 1,582 -> 42 -> 5 -> 5 -> 0

Route, fill, GDS merge and extraction took 54 min
(``make top-final TOP_ROUTE_ALLOWED_MARKERS=10``; nothing needed the
allowance, so the default of 0 rebuilds the same database). The final
stage's own reports on the extracted top:

.. list-table::
   :header-rows: 1

   * - figure
     - det_top_route_2
     - this run
   * - router markers
     - 633
     - 0
   * - setup WNS / TNS at SS (ps)
     - -152.9 / -
     - -16.0 / -22.8
   * - hold WNS at FF (ps)
     - -127.2
     - -12.9
   * - pins over the slew limit at SS
     - 7,821
     - 138
   * - det_clk latency at the registers, SS (ps)
     - 238.5 to 760.8
     - 274.1 to 674.7

.. image:: pictures/det_top_route.png

The remaining slew misses are long routed wires into the repeater flops
of the tiles' buses (``g_tile[5].prior_data_repeat[28]``, 484 ps) and a
few nets of the band. Nothing repairs the design after detailed route yet.

Own scripts on the final top
----------------------------

``make targets-top``::

    channels between tiles                      <= 10.0 um           9.97 to 9.98 um                                     pass
    channel above the SRAM strip                <= 10.0 um           9.91 um                                             pass
    det_clk latency at registers, SS            insertion <= 300 ps  442.1 / 519.7 / 628.9 ps, skew 186.8 ps, 7206 pins  FAIL
    det_clk latency at det_tile det_clk pins, SS  -                  253.8 / 319.0 / 380.5 ps, skew 126.8 ps, 8 pins     -
    SLVT share of standard cells                <= 25.0%             7.5%                                                pass
    RVT share of standard cells                 >= 30.0%             66.0%                                               pass

``make scan-shift-top`` on the final netlists of both levels (1,151 s)::

    chain 16: 400 flops traced, true, every bit out after exactly 400 cycles
    PASS scan shift: 17 chains
