det_top clock distribution and scan order
==========================================

The first passes built det_clk's tree with the stock tree builder on the
top's flops and clock gates, and hung the tiles and SRAMs on it afterwards.
On det_top_route_4 the registers were clocked from 240.8 to 666.2 ps at SS,
flops behind clock gates 80 to 100 ps after free ones and the east end of
the band 40 to 60 ps after the west, and sign-off found port registers up to
106.5 ps from the mean against 58.8 ps. This run replaces the tree with the
distribution of the specification's section Top clock distribution
(flow/det_top/clock.tcl) and orders the top's scan chains by nearest
neighbour (flow/det_top/scan.tcl). It was made on a new placement of the
same netlist, with the tile views of det_tile_signoff_4, and was taken to
global route.

Clock stage
-----------

Arrivals at SS with placement parasitics, from the stage's latency report::

    det_clk SS: 7206 registers, mean 636.4 ps, min 609.6, max 660.3
    det_clk FF: 7206 registers, mean 391.1 ps, min 374.3, max 405.9
    g_tile[0].u_tile/det_clk    385.1 + 245.4 = 630.5   -5.9 to the mean
    g_tile[7].u_tile/det_clk    371.6 + 245.4 = 617.0  -19.3 to the mean
    u_buffer.g_bank[1].u_ram.u_ram/clk   644.7          +8.3 to the mean

.. list-table::
   :header-rows: 1

   * - figure
     - det_top_route_4
     - this run
   * - det_clk at the registers, SS (min / mean / max, ps)
     - 240.8 / 484.8 / 666.2 (routed)
     - 609.6 / 636.4 / 660.3
   * - largest distance from the mean at SS (ps)
     - 181.4
     - 26.8
   * - tile pin plus the tile's insertion, to the mean at SS (ps)
     - up to about +130 (east tiles)
     - -19.3 to -5.9
   * - hold buffers added by the clock stage's repair
     - 4,647
     - 4,012
   * - setup after the clock stage's repair (ps)
     - +1.2
     - +1.3

The balancing took four passes over 86 groups (24 free taps, 62 clock
gates). Before it the group means spread from 443 to 605 ps, and after it
from 591 to 628 ps. A delay buffer added 25 to 30 ps at a tap or a gate. At
an SRAM driver fed from a tap it added 50 to 70 ps, which overshot the SRAMs
by up to 67 ps in a trial, so the SRAM drivers now take the place of a leaf
buffer and get no delay of their own. Of the hold buffers, most sit on scan
paths between flops of different groups (2,970 of the 3,262 endpoints in a
trial were SI pins).

Scan order
----------

A slice of the strip also holds repeater flops in the channels 40 to 130 um
above the band, and ordering by 3 um columns put a hop between the band and
a channel into almost every column. Chains are now ordered by nearest
neighbour, walking back from the tile's scan input. Hops from each scan
flop's SI pin to its driver, on the placed top:

.. list-table::
   :header-rows: 1

   * - figure
     - columns (det_top_route_4's placement)
     - nearest neighbour (this run)
   * - total length of the hops (um)
     - 33,701
     - 17,184
   * - hops over 30 um
     - 218
     - 55
   * - hops over 60 um
     - 193
     - 34

Global route
------------

Global route has no overflow. Its two repair rounds end at +0.5 ps of setup
and +10.0 ps of hold. Resistance-aware layer assignment was added, but M7
still carries 3.09% of its tracks (M5 9.06%, M6 20.49%). A trial that
blocked M5 in the lower column channels raised M7 to 4.46% and M3 to 22.74%,
moving buses onto thinner wire, and was dropped.

Not done here
-------------

This run was stopped before detailed routing. The tile's views changed
after it (det_tile_signoff_5), so the top was built again from its clock
stage in det_top_route_5.
