===============================
Nemophila-DET Integration Notes
===============================

Nemophila-DET is a hard macro of 447.34 x 238.68 um that sits between the
front-end equalizer and the LDPC decoder. All three wide buses are on its
south edge, where the equalizer and the decoder abut. Clocks, resets, the
register ring and scan are on the west edge. The port timing, the beat
formats, the ring protocol and the registers are given in the Nemophila-DET
Interface note.


Pin order
=========

The south edge follows the order of the equalizer and the decoder. The
equalizer's sample bus is at the west end, and the decoder's prior and LLR
buses follow toward the east. Each bus has lane 0 first, and its valid pin,
and for the LLR bus the sector end pin, sits just west of its data. Lane i
of the sample, prior and LLR buses is bits [7i+6:7i], [5i+4:5i] and
[6i+5:6i]. The west edge carries the clocks and resets nearest the south
strip, where the clock entry and the reset synchronizers sit, then the
register ring and scan, from the south end of the edge to the top of the
lower tile row.

The floorplan stage (flow/det_top/floorplan.tcl) places the pins from the
groups in flow/det_top/setup.tcl. The tables below are generated from the
placed floorplan by scripts/pin_table.tcl (make pin-table), one row a run of
pins at an even pitch; coordinates are pin centres from the macro's origin.
The hand-off LEF gives every pin's shape.

.. include:: generated/det_top_pins.rst

South pins are one M5 wire (24 nm) wide on M5 tracks, so the macro must be
placed with its origin on a multiple of 0.048 um in x. West pins are on M6
tracks, 32 nm wide.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - What the SoC provides
   * - det_clk
     - the media rate divided by six, 100 to 850 MHz in func
   * - ring_clk
     - 100 MHz, asynchronous to det_clk
   * - det_rst_n
     - reset of the det_clk domain, asynchronous, active low
   * - ring_rst_n
     - reset of the ring_clk domain, asynchronous, active low

ring_clk may stop while no packet is in the ring. det_clk may stop while no
pass runs and no beat comes, and a ring access to a register of stations
0 to 8 then waits until it runs again.

Both clocks must run while a reset is low. Each reset pin is synchronized
inside by two flops of its own domain, so it needs no timing relation to
either clock. The first transfer after a reset is taken two edges after the
pin is first sampled high. The exact edge rule, the shortest reset pulse and
the outcome of each reset alone are in the Interface note, section Resets.

The two resets are independent. A det_clk reset alone clears the detector and
its registers but not the ring, and a ring_clk reset alone leaves the
detector's traffic running.

The port budgets count from the mean det_clk arrival at det_top's registers,
so the equalizer's and the decoder's clocks should arrive with it. The tile
pins are clocked earlier by each tile's own insertion (Nemophila-DET
Specification, section Top clock distribution).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Planned det_clk arrival from the det_clk pin
     - SS (ps)
     - FF (ps)
   * - det_top's registers, mean
     - 640
     - 395
   * - det_top's registers, largest distance from the mean
     - 58.8 at most
     - 58.8 at most
   * - tile det_clk pins
     - 395
     - 248


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - scan_en
     - det_clk
     - ring_clk
   * - func
     - 0
     - 100 to 850 MHz
     - 100 MHz
   * - shift
     - 1
     - 100 MHz
     - 100 MHz

Every flop is a scan flop and every clock gate passes the clock in shift.
There are 17 chains. Chains 0 to 15 are on det_clk. Chains 2t and 2t+1 carry
top flops and pass through tile t. Chain 16 is on ring_clk. The chain lengths
are known after scan insertion and come with the netlist.


Power
=====

We estimate about 300 mW for the macro: 30 mW per tile, 3 mW per
fakeram7_2048x39, 2 mW per fakeram_256x64 and the top's own logic. The static
IR drop stays within 3% per rail from the bumps to the cells, with 2.4% in
the top grid and 0.6% in the tiles. The SoC's package and bump drop come on
top of that.

Our IR analysis assumes this bump plan, and the SoC must provide it or the
analysis is repeated:

- VDD and VSS bumps each on a 40 um grid over the macro, with 16 um pads.
- The VSS grid is offset from the VDD grid by 20 um in both directions.
- Each pad feeds the macro's M9 mesh over its whole footprint.

The pads of both rails form one array at a 20 um pitch that is centred on the
die, with a VDD pad in its south-west corner. Only pads that lie wholly on the
die are used, which gives 66 pads of each rail on the current die.

The macro's grid over the whole die is on M7 to M9. M7 has straps of
0.544 um at a 10.8 um pitch, and M8 and M9 have straps of 1.6 um at an 8 um
pitch. Our first estimate of the drop in this grid was about 0.2% of the
supply, by hand.

Sign-off feeds each rail only under its own pads. The feed points are the M8
to M9 vias of the rail under each of its pads, four a pad on the current die,
because the M9 straps reach the grid below only through those vias.
``make top-bumps`` writes them from the final database into the power section
of the top's sign-off configuration, and stops if a pad holds no M9 strap of
its rail.

The sign-off IR check needs extracted wiring, so it judges the drop only on
the routed top, with the workload's power. On this bump plan the routed top
drops 1.71% at 65.9 mW (run det_top_signoff_1). The next layout dropped
5.50%, all of it in the cell rows between the die edge and the lower SRAM
row, which reach the grid only at their ends, and under 0.5% everywhere
else (run det_top_signoff_2); the floorplan now leaves those rows out. The
routed tile drops 0.150% on its own grid at 3.04 mW (run
det_tile_signoff_3), well inside its 0.6% share, and draws a tenth of the
30 mW budget that the grid was sized for.


Hand-off views
==============

``make views`` writes both levels' views from their databases after leakage
recovery, into build/views/det_tile and build/views/det_top, with a list of
their SHA-256 sums (build/views/MANIFEST.sha256). ``make signoff`` ends with
it. None of the views is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - det_tile
     - det_top
   * - GDS
     - the recovered tile's layout
     - the recovered top's layout, with the recovered tile's GDS merged and
       the SRAMs as the kit's fakeram abstracts
   * - LEF
     - abstract with the whole outline obstructed on the routing layers and a
       hole at each signal pin in its layer and the layers next to it
       (flow/det_tile/views.tcl)
     - the same kind of abstract, written by flow/common/handoff.tcl
   * - Liberty
     - SS, TT and FF, each from a session of its own on the extracted
       tile; each check is timed again over a table of det_clk slew and data
       slew with the tile's derates, and clock to output is indexed by
       det_clk slew (flow/det_tile/views.tcl)
     - SS, TT and FF, each from a session of its own on the extracted top
       with the recovered tile's views, by write_timing_model, whose checks
       are single numbers from an ideal clock edge without derates
   * - netlist
     - Verilog of det_tile with scan stitched
     - Verilog of det_top; the tile's netlist goes with it
   * - SPEF
     - one extraction; the RC rules serve every corner
     - the same, for the top's own wiring
   * - SDC
     - func and shift, each read on the recovered tile and written out
       resolved, so that it needs none of the project's Tcl procedures
     - func and shift, made the same way

The timing models leave out the driving cells, the output loads, the port
delays and the scan_en case analysis of the constraints, so that the SoC's
own constraints apply and both modes' arcs are present. The written SDC
gives times in ps, the unit of the kit's Liberty, and refers each port delay
to the clock pin of the register that the budgets count from
(``-reference_pin``), as the project's constraints do.


SRAM macros
===========

The SRAMs lie turned a quarter, with their pins toward the logic band. The
fakeram views end their M4 supply rails 24 nm from the pins, which leaves a
via no room, so the flow routes against copies with the rail ends cut back
0.12 um, and with the obstructions on M3 to M5 opened 0.2 um around each
pin (0.1 um left the via's M4 landing 51 nm from the
obstruction on almost every pin). An SRAM that replaces a fakeram must keep
its M4 supply shapes and its own M3 to M5 metal that far from its pins, or
be placed unturned in a floorplan of its own.

The SRAM figures rest on the kit's abstract fakeram models, so timing and
power that include the macros are estimates.
