det_top fourth pass to routing
==============================

This pass removes the cell rows under the lower SRAM row, where
det_top_signoff_2 found all of its 5.50% IR drop. The floorplan deletes the
seven rows whose top lies below the SRAMs' halo (y under 3.04 um), before
the taps go in. The synthesized netlist and every other setting are those of
det_top_route_3.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - det_top_route_3
     - this run
   * - setup / hold at placement (ps)
     - -20.9 / +36.2
     - +12.4 / +18.0
   * - setup / hold after the clock tree (ps)
     - +3.2 / +2.3
     - +1.2 / -4.3
   * - setup / hold after global route repair (ps)
     - -3.6 / -1.1
     - -186.1 / -7.6 (TNS -5,252.5)

At global route, repair reached +0.1 ps of setup, then added 1,299 hold
buffers (805 in det_top_route_3). Legalizing them and rerouting the changed
nets gave -186.1 ps in the feeder of tile 5, with one OA211 cell driving
360 ps into a detoured net. In a scratch build, a fresh global route of
that database read -93.8 ps, and a second setup repair with its incremental
route brought it to +2.2 ps. The global route stage now repairs twice,
each round with its incremental route. Run again so, it gives +2.8 ps of
setup and +10.0 ps of hold, with 51 more hold buffers in the second round.

Detailed route and final stage
------------------------------

The router cleared every marker in its sixth pass (12 threads, 54 min with
fill, GDS merge and extraction, the default ``TOP_ROUTE_ALLOWED_MARKERS`` of
0)::

    14,561 -> 1,886 -> 1,355 -> 62 -> 1 -> 1 -> 0

.. list-table::
   :header-rows: 1

   * - final stage's report
     - det_top_route_3
     - this run
   * - setup WNS / TNS at SS (ps)
     - -16.0 / -22.8
     - -11.9 / -12.2
   * - hold WNS at FF (ps)
     - -12.9
     - -13.8
   * - pins over the slew limit at SS
     - 138
     - 133
   * - det_clk latency at the registers, SS (ps)
     - 274.1 to 674.7
     - 240.8 to 666.2

.. image:: pictures/det_top_place.png

.. image:: pictures/det_top_route.png
