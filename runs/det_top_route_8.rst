det_top eighth pass: the top with start requests and the announced det_clk reset
==================================================================================

The top's RTL changed in two places (design review D3 and D4): a window's
first three words are start requests, which every bank serves first, and a
det_clk reset stays announced to the ring stations until the ring side has
echoed it. det_tile's RTL did not change. Flat timing now fails on negative
slack. This pass lays the top out anew from synthesis with ``make signoff``
in an empty build folder, on 15 cores, started at ``20d8c75`` and restarted
at ``54dca87`` (the global route fix below). Each restart took up the stages
whose inputs had changed.

Synthesis
---------

38,649 cells for det_top's own logic against 38,609 before (synth_stat.rpt).
The start class adds a register and a two-bit count per feeder and a third
priority level per bank, and the reset announcement four flops and two
synchronizers.

Constraints
-----------

The first start stopped at placement::

    [WARNING STA-0363] pin 'u_reset.u_det_ring_sync.stage1*/D' not found.

The crossing constraints named the det_clk reset's old ring_clk
synchronizer. They now name the announcement's ring_clk synchronizer and the
echo's det_clk synchronizer (``20d8c75``), and ``signoff run --early`` on the
synthesized top passes (constrained, sdc, exceptions).

Global route
------------

The new placement stopped global route's first repair round inside the
router, as two trial placements had (runs/det_top_place_env.rst,
det_top_place_feeders_2.rst)::

    [ERROR GRT-0183] Net _06594_: heap underflow during 3D maze routing.

The net is again a scan hop, here from a repeater register between the tile
rows to a register of the input block in the strip (_07484_ on the first
start: g_tile[4].feed_rerun_repeat to u_input.write_data[53]). The repair
buffers such a net, and the router's incremental maze search then stops on
it. The stage now catches that error, exits with status 76, and make runs it
again with REPAIR_PARASITICS=placement: the two repair rounds work on
placement parasitics, with legalization after each, and one full global
route follows (``54dca87``). The stopped run's log is kept as
5_1_grt_stopped.log. A placement that routes through the rounds keeps the
stage as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - this pass
     - release 1.0.1
   * - clock tree, setup / TNS / hold (ps)
     - -7.2 / -25.2 / +0.3
     - -5.4 / -8.2 / +2.6
   * - global route, setup / TNS / hold (ps)
     - -9.4 / -21.9 / +1.1
     - +17.3 / 0.0 / +10.0
   * - global route wire (um), overflow
     - 578,815, 0
     - 586,989, 0
   * - detailed route, violations
     - 0 after 7 passes (45 min)
     - 0

On placement parasitics the repair ended at +19.9 ps, but the routed nets
read -9.4 ps, because the repair does not see the detours of the global
route. The second route printed 1,000 EST-0026 warnings (missing route to a
pin) while it estimated parasitics from the first route's wires of moved
cells, before the message limit. The detailed route left no open net.

The tile
--------

A change to flow/common/fixed_env.sh (one more variable passed through,
unset in every stage but the global route's rerun) changed the version
string in every stage's stamp, so make started the tile again from its
floorplan. The rebuilt tile's 5_route.odb equalled the first build's bit for
bit, so the first build's repaired, final and view files were kept and their
stamps written anew. The tile's databases equal release 1.0's
(5_2_eco.odb eb6fc16b63fe, 6_final.odb cfa35fec5a64).

Repair stage
------------

Round 1 measured -35.6 ps setup and -16.2 ps hold on the extracted wires,
with 198 pins over the slew limit (the repair at global route had worked on
placement parasitics). Its route stopped on a pin without an access point,
and the stage handed over to a new session, which routed all 44,631 signal
nets from their guides to no marker in 43 minutes::

    round 1 access_pins 1: {u_output.gearbox.store_entry\[2\].data\[46\]$_DFF_P_/SI}
    round 1 reroute markers 0 seconds 2552
    round 1 setup_ps -54.4 hold_ps 8.4 slew_pins 53 cap_pins 0 added 311 resized 137 markers 0 seconds 4186
    round 2 extracted wires: skew buffers 0 setup cells_swapped 9 hold delay_cells 8 setup_ps -29.1 hold_ps 10.1
    round 2 setup_ps -1.3 hold_ps 10.1 slew_pins 10 cap_pins 0 added 22 resized 33 markers 0 seconds 1667
    round 3 extracted wires: skew buffers 0 setup cells_swapped 6 hold delay_cells 0 setup_ps 6.1 hold_ps 10.1

As on the failed rebuild's placement (runs/det_top_route_mend.rst), the full
reroute moved the wires that round 1 had been judged on, so round 1 ended
at -54.4 ps after an estimate of +5.2 ps. Round 3 then measured -38.5 ps
after an estimate of +6.1 ps, and the stage ended without converging::

    round 3 setup_ps -38.5 hold_ps 9.8 slew_pins 2 cap_pins 0 added 4 resized 12 markers 0 seconds 1712
    not clean after 3 rounds

The final stage ran on it, and ``signoff run signoff/det_top.toml`` (same
``make signoff``) gave::

    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.038465 ns (at least 0), g_tile[6].u_feeder.head$_SDFFE_PN0P_/QN to g_tile[6].u_feeder.feed_sample[4]$_SDFF_PN0_/D; 1 of 16289 endpoints miss
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 2 pins over; worst _42192_/A 0.4388 ns (at most 0.32), eco_slew11702/A 0.408 ns (at most 0.32)
    SIGNOFF FAIL det_top (not signed off): 27 passed; failed: slack, electrical

Hold passes at +9.8 ps, power is 66.0 mW. The miss is a feeder path of an
upper tile, the kind of path that set the margin on the earlier RTL's
layouts. The cause of the swing between estimate and measurement after the
full reroute has not been found; each round's route moves wires of nets
that the round did not change. Scan shift, flat timing, the targets, the
recovery and ``make views`` were not run on this layout. signoff/pending
lists the misses.

.. image:: pictures/det_top_route_8.png
   :width: 600

The routed top (5_route.odb) before the repair stage. The floorplan, the
clock trunk and H-trees and the SRAM strip are as in release 1.0.1.

The tile side of the same ``make signoff`` ran to its end: SIGNOFF PASS
det_tile (27 passed), SIGNOFF PASS det_tile-eco (28 passed; setup +91.4 ps,
hold +11.9 ps, 2.90 mW), scan shift through both chains of the closed and
the recovered tile, and the four-state reset simulation passed.

Bench and checks
----------------

The RTL passes ``signoff run signoff/det_top.toml --only
lock,design,bench,mutants,coverage`` (twelve runs; mutants 27 of 30 and 19
of 20, survivors 6, 17, 21 and 92; coverage passes) and ``make ci`` from a
clean clone. Runs start_budget and ring_pulse fail on the RTL before the
change (R2 at window 36 and at window 16; read-back 0xE1 for 0x00) and pass
on it.

Not run
-------

- Scan shift, flat timing and targets on this layout, its recovery and the
  recovered top's sign-off, and ``make views``.
- The top placement of this pass was made twice from the same inputs (the
  starts at ``20d8c75`` and ``54dca87``), and the two gave different
  global-route wire lengths before the stop (579,738 and 579,271 um) and
  stopped on different nets. Why is not known.
