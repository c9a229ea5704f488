det_tile sign-off with the tile testbench
=========================================

The tile was rebuilt from a clean build folder with the flow of
det_tile_signoff_3 and came out identical at every stage (placement
+184.5 ps, detailed route ending 392, 14 and 0 markers, now 22 min at 12
threads on an idle machine). ``make tile-signoff`` (6 jobs, ``--record``)
ran every check of ``signoff/det_tile.toml``, which now lists the tile
testbench (tb/det_tile_tb.sv) as an extra bench::

    PASS  mutants      2 of 2 items passed, 881 s
    SIGNOFF PASS det_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every recorded figure equals det_tile_signoff_3's, so runs/signoff.csv is
unchanged: setup +115.9 ps at SS, hold +5.4 ps at FF, 3.04 mW on the
workload at TT, 4,196.3 um2 of cells in 7,163.2 um2.

.. list-table::
   :header-rows: 1

   * - mutants of the tile's own draw
     - det_tile_signoff_3
     - this run
   * - all modules
     - 30 of 30
     - 30 of 30
   * - control logic
     - 18 of 20 (98, 103 survive)
     - 19 of 20 (103 survives)
   * - control logic, system bench alone (binds at a release)
     - 18 of 20
     - 18 of 20

The tile testbench drives det_tile at its own pins and puts random values
on every input that the Interface note qualifies by another signal outside
the cycles where it counts. Mutant 98 takes its window kind from
feed_window0 on every step but the first, which the top's feeder holds
steady, so only this bench shows it. Mutant 103 changes out_blank of the
branch metric stage only in cycles where its valid is low; the argument that
no output can change is in tests/cases/README.md, and the mutant check's
own proof does not settle it.

The own target script on the final tile (``make targets-tile``) and the scan
shift simulation of its final netlist (``make scan-shift-tile``, 2 of 2
chains, 58 s) repeat det_tile_signoff_3's results.
