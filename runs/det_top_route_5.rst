det_top fifth pass to routing
=============================

This pass routes the top with the clock distribution and scan order of
det_top_clock_5, whose clock stage and global route it reuses. Those two
stages read the tile views of det_tile_signoff_4. The post-route repair
stage then reads the views of det_tile_signoff_5, which time the tile's
checks over the det_clk slew with the tile's derates. The repair stage was
stopped during its first round's detailed route (1,599 markers after the
first pass and 1,381 at 60% of the second, after 50 minutes on a shared
machine), so there is no final stage, sign-off or flat timing of this pass.

Detailed route
--------------

The router cleared every marker in its sixth pass, in 1 h 36 min at 8
threads on a machine shared with the tile's repair stage and sign-off::

    14,860 -> 1,991 -> 1,323 -> 28 -> 1 -> 0

.. image:: pictures/det_top_route.png
   :width: 1000

The picture draws the trunk, both H-trees and the taps in black over the
top's own wires. The trunk runs up the west edge and east along the channel
above the SRAM strip. The register taps drop into the band across the upper
SRAM row, and the drivers of the upper tiles' pins sit in the channel
between the tile rows. The buses to the upper tiles still climb the column
channels on M5 and M6 (det_top_clock_5).

Repair after routing
--------------------

The first extraction of the routed top (round 0 of 5_2_eco)::

    round 0 setup_ps -74.4 hold_ps 2.2 slew_pins 59 cap_pins 0 added 0 resized 0 markers -

.. list-table::
   :header-rows: 1

   * - figure, extracted
     - det_top_route_4 (final stage)
     - this pass, before repair
   * - setup at SS (ps)
     - -11.9
     - -74.4
   * - hold at FF (ps)
     - -13.8
     - +2.2
   * - pins over the slew limit at SS
     - 133
     - 59

The worst setup path runs from the feeder's head register in the band
(g_tile[5].u_feeder.head, clocked at 502.5 ps late) to its feed_sample[3]
repeater in the channel between the tile rows (clocked at 407.6 ps early),
with 1,061 ps of data path. The two flops hang on different taps, so they
share only the trunk and the register H-tree down to the column level, and
the 5% OCV on the rest and the leaf trees' own skew take about 95 ps. This
is the case of review finding C2. The stage's first round resized 11 cells
and added 15 buffers for slew and 148 for hold, which brought setup to
+5.5 ps in repair's own estimate, and then started its detailed route. The
detailed route of an ECO round covers the whole top and took longer than
the original route's first passes, which makes each round cost about an
hour here.

Hold at FF is +2.2 ps here, against -13.8 ps on det_top_route_4, and the
slew misses fell from 133 to 59 pins with the shorter scan hops.

The stage was also tried at 4 threads on a copy of det_top_route_4's routed
top. One round took it from -11.9 ps setup, -13.8 ps hold and 133 slew pins
to -0.5 ps, +0.9 ps and 37 slew pins with 0 markers, in 106 minutes, where
repair had expected +23.6 and +10.0 ps. In the second round repair_design
found 26 slew misses and changed nothing, because it sizes from placement
estimates and does not see the long routed wires behind them. The stage
therefore does not yet mend slew on routed wires, and buffering or
upsizing the drivers of those nets is still to be added.

Not done
--------

The repair stage's routed result, the final stage, the top's sign-off, flat
timing, scan shift and the target script were not run on this pass.
