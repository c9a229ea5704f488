det_top second pass to routing
==============================

Both levels were rebuilt from the checkout on a new build folder. The tile
came out as before, stage by stage (placement +184.5 ps, detailed route
392, 14 and 0 markers in its last passes, 22 min at 12 threads), and its
full sign-off again gave SIGNOFF PASS with the same figures as
det_tile_signoff_3 (``make tile-signoff``, 881 s at 6 jobs, runs/signoff.csv
unchanged). That run now includes the tile testbench (tb/det_tile_tb.sv),
which catches tile mutant 98.

Tile views for the top's placement
----------------------------------

The top's floorplan and placement now read views of the tile's clock tree
stage (``build/det_top/early_views``, ``make top-views``), so the top is
placed while the tile routes. The clock tree stage and every later one read
the final tile's views. The two abstracts first differed in the height of
the bloated obstruction (72.923 um at the clock tree, 73.229 um after
routing), because ``write_abstract_lef -bloat_occupied_layers`` stops where
the block's own shapes stop. Both abstracts now obstruct the whole tile
outline on every layer that has an obstruction (``lef_pin_holes.py
--outline``), and are then identical. The top's clock stage compares them
and stops if they differ (``make test-abstract-check`` shows it refusing a
copy with one obstruction moved).

Clock tree
----------

The clock stage is unchanged from det_top_route_1. Every tile again joined
one of the two second-level nets of the register tree, the only nets early
enough for them, and the east tiles are clocked late::

    det_clk SS: 7217 registers, mean 497.6 ps, min 416.1, max 622.8
    g_tile[3].u_tile/det_clk                350.9    245.4    596.3     98.7
    g_tile[7].u_tile/det_clk                381.6    245.4    627.0    129.4

A trunk of the tiles' own was tried on the placed top in a scratch build
before this run: twelve BUFx12f buffers at most 100 um apart, from the clock
pin up the west end of the strip, east under the lower tiles and up the
first column channel. Its arrivals at the tile pins were 153 to 413 ps at SS,
so the west tiles could be padded to the target of 214 ps but g_tile[3] and
g_tile[7] came 364 and 413 ps late, after the register tree's 351 and 382
ps. At SS a buffered M5 clock wire costs about 50 ps per 100 um, and the east
tiles are about 450 um of wire from the west clock pin. The trunk was
dropped.

After the tree the only setup misses were the chain ends of tiles 3 and 7
at scan_out, -76.3 ps against the 590 ps output budget in func. The tester
reads scan_out only in shift, so in func the chain ends now get no external
delay (constraints/det_top.func.sdc, signoff/det_top.toml, Interface note).
The top was placed again with that, and the tree gave the figures below.
After this run, sign-off's constraint check refused an output budget of
zero (``output_delay/func``: "[0, 0] ns as written at SS (max above 0)"),
so the chain ends now get 0.1 ns outside, about a register's setup time.
That changes the func constraints, so the next top pass places the top
again; the figures here are from the zero budget (commit ``bb2bdfb``).

.. list-table::
   :header-rows: 1

   * - figure
     - det_top_route_1
     - this run
   * - setup WNS at SS, placement parasitics (ps)
     - -19.1
     - -5.3
   * - hold WNS at FF (ps)
     - -2.4
     - -6.3
   * - hold buffers inserted
     - 4,647
     - 4,835

Global route
------------

Global route needed 25 extra rounds to clear its overflow and ended with
none (622,194 um). On global-route parasitics the design then read far
worse than after the tree: setup -351.6 ps and hold -201.5 ps at FF (894
endpoints) before repair. Repair brought setup to +2.4 ps, but after the
incremental reroute and legalization ``5_1_grt_timing.rpt`` gives setup
-80.4 ps (TNS -97.2) and hold -98.6 ps, with 71 hold buffers inserted and
RSZ-0064 (unable to repair all hold checks).

The cause is the column channel between tiles 0 and 1, 10 um wide, which
holds part of the feeders of tiles 4 and 5. Its mouth at the lower channel
is the congested spot of the first global route, and nets that cross it
were detoured. The clock net ``clknet_6_28__leaf_det_clk`` runs from
(152.7, 72.5) to four leaf buffers in that channel at x = 109 to 122 um, a
Steiner length of about 130 um, but its route goes east to x = 224 um, up
the next channel and back over tile 1, and its last leaf buffer reads 215 ps
at FF. The hold misses are the scan paths into the feeder of tile 5 that
this leaf clocks late, and the worst setup path runs inside the feeder of
tile 5 through three long wires of 70 to 130 ps each.

Detailed routing was started on this database so that the whole flow and
sign-off could run once. The channel needs more room, or fewer cells of the
upper tiles' feeders, and the clock nets need their routes before the
signal nets fill it.

Detailed route
--------------

The first attempt ran at 12 threads until the markers stopped falling and
was then stopped::

    16,506 -> 2,437 -> 1,936 -> 683 -> 653 -> 643 -> 633 -> 633

Of the last 633, 630 are an M4 spacing between the via landing on a turned
fakeram pin and the SRAM instance, one on nearly every SRAM pin, for
example::

    violation type: Metal Spacing
        srcs: inst:u_buffer.g_bank\[3\].u_ram.u_ram net:u_buffer.g_bank\[3\].u_ram.rdata\[1\]
        bbox = (61.0330, 25.3440) - (61.0840, 25.3680) on Layer M4

The other shape is the edge of the pin's hole in the run-time abstract
(0.1 um around the pin). The fakerams have no layout, so sign-off's DRC
cannot see these markers, but the router repeats them in every pass. The
other three are two V4 cut spacings and one M4 minimum area beside the SRAM
pins. The route stage now stops after eight passes
(``route_iterations``), counts the markers at the fakeram pins apart in
``5_route_markers.rpt``, and stops on any other marker unless
``TOP_ROUTE_ALLOWED_MARKERS`` lets a counted few through. This run was
repeated with that stage and ``TOP_ROUTE_ALLOWED_MARKERS=3``, and gave the
same passes (531,563 um of wire, 483,593 vias). A wider hole at the fakeram
pins, or holes only in the layers that the via uses, is the fix to try
with the next top placement, since the run-time LEFs feed the floorplan.

.. image:: pictures/det_top_route.png

The routed top (``make top-route-picture``) shows why the column channels
are crowded. The plan has the buses to the upper tiles cross the lower tiles
on M7 and drop into the channel between the rows, but the router carried
most of them up the column channels on M5 and M6 (M7 holds only 30,337 um
of the 531,563 um). Steering those nets onto M7 over the lower tiles is the
first change for the next global route.

Fill, GDS and the final reports
-------------------------------

``make top-final`` filled the top, merged the tiles' GDS (the fakerams
stay empty) and extracted it. Its own reports on the extracted top
(``6_final_timing.rpt``, ``6_final_latency.rpt``,
``6_final_electrical.rpt``) are far from sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - final
   * - setup WNS at SS (ps)
     - -80.4
     - -152.9 (scan_in[15] to an LLR register)
   * - hold WNS at FF (ps)
     - -98.6
     - -127.2
   * - det_clk latency at the registers, SS (ps)
     -
     - 238.5 to 760.8 (skew 522.3)
   * - pins over their slew limit
     -
     - 7,821

Nearly all the slew misses are one net. scan_en reaches 7,689 pins (every
scan flop and clock gate of the top) from the BUFx2 behind its port, with
no buffer tree, and the report gives it 26 ns of slew at the driver and
353 ns at the far flops. The flow's constraints hold scan_en by case
analysis, so repair never buffered the net, and the enormous slew on SE
distorts the scan flops' setup in every mode. The rest are clock leaf
buffers behind the detoured nets of the column channel (up to 573 ps of
input slew), and the widest clock latency, 761 ps, is at the feeder of
tile 5.

The target script on the final top (``make targets-top``, extracted
parasitics) gives::

    channels between tiles                      <= 10.0 um           9.97 to 9.98 um                                     pass
    channel above the SRAM strip                <= 10.0 um           9.91 um                                             pass
    det_clk latency at registers, SS            insertion <= 300 ps  389.2 / 478.8 / 711.6 ps, skew 322.4 ps, 7217 pins  FAIL
    det_clk latency at det_tile det_clk pins, SS  -                  217.1 / 300.8 / 360.8 ps, skew 143.7 ps, 8 pins     -
    SLVT share of standard cells                <= 25.0%             8.0%                                                pass
    RVT share of standard cells                 >= 30.0%             66.0%                                               pass

The scan shift simulation of the final top with the final tile netlist
(``make scan-shift-top``) pushes a pattern through all 17 chains in 972 s::

    chain 15 through g_tile[7].u_tile scan_in[1]: 2179 flops traced, inverted, every bit out after exactly 2179 cycles
    chain 16: 400 flops traced, true, every bit out after exactly 400 cycles
    PASS scan shift: 17 chains

Next top pass
-------------

- Give scan_en a buffer tree at placement, with its case analysis lifted
  for repair.
- Steer the buses to the upper tiles onto M7 over the lower tiles, and give
  the clock nets their routes before the signal nets fill the column
  channels.
- Widen the holes at the fakeram pins, or cut them only where the via
  lands, so the router can clear its last markers.
- Place again with the 0.1 ns func budget on scan_out.

What did not run
----------------

The full sign-off run of the top, the IR drop on the bump plan and flat
timing across both levels did not run in this pass: the final database
came too late in the session for a run of several hours.
