Release 1.0: make signoff from a clean checkout
===============================================

``make signoff`` on a fresh clone of commit ``c45d9c8`` with an empty build
folder, on 15 cores, from 23:34 to 03:35 UTC (exit status 0): both levels
from RTL to GDS, their sign-off runs (``--record``), the project's own
scripts, the leakage recovery of both levels, the recovered levels' sign-off
and own scripts, and the hand-off views. The run went three steps at a time
(``RELEASE_JOBS``), every stage at its pinned thread count. The flow of
``c45d9c8`` is the one of ``6941948``; the commits between them add the
build comparison script, its test and records.

Every sign-off run gives SIGNOFF PASS, every own script passes, and every
database, netlist, parasitics file, GDS and report compared is equal to the
one the closed results came from. This run is release 1.0.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - figures
   * - ``signoff run signoff/det_tile.toml``
     - **SIGNOFF PASS**, 26 passed
     - every figure of report.json equal to det_tile_signoff_5's but the
       RTL simulation's run time: setup +91.4 ps, hold +8.6 ps
   * - ``signoff run signoff/det_top.toml``
     - **SIGNOFF PASS**, 28 passed
     - every figure equal to det_top_signoff_5's but the RTL simulation's
       run time: setup +5.8 ps, hold +6.8 ps, 66.3 mW, IR 0.64%, leakage
       0.852 mW, die 106,770 um2
   * - ``signoff run signoff/det_tile-eco.toml``
     - **SIGNOFF PASS**, 27 passed
     - every figure equal to det_tile_eco_1's but the RTL simulation's run
       time: leakage 0.0115 mW, hold +11.9 ps
   * - ``signoff run signoff/det_top-eco.toml``
     - **SIGNOFF PASS**, 29 passed
     - every figure equal to det_top_eco_1's but the RTL simulation's run time: setup +5.8 ps, hold +9.2 ps, leakage 0.796 mW (goal 0.80, an estimate), 64.9 mW, 24 frozen items kept
   * - scan shift, det_tile and recovered det_tile
     - PASS, 2 chains each
     -
   * - scan shift, det_top and recovered det_top
     - PASS, 17 chains each
     -
   * - four-state reset simulation
     - PASS
     - no control output unknown after reset
   * - flat timing, func and shift, closed levels
     - PASS
     - func: setup +5.8 ps (+367.4 across a tile pin), hold +6.8 ps (+13.2);
       shift: setup +4291.4 ps, hold +6.8 ps (+13.2)
   * - flat timing, func and shift, recovered levels
     - PASS
     - func: setup +5.8 ps (+245.0 across a tile pin), hold +9.2 ps (+16.3); shift: setup +4169.0 ps, hold +9.2 ps (+16.3)
   * - targets, det_tile and det_top
     - PASS
     - tile 55.9% at placement, SLVT 23.0%, RVT 58.8%; top registers
       610.4 / 649.0 / 692.5 ps at SS, every register within 43.5 ps of
       the mean
   * - targets, recovered det_tile and det_top
     - PASS
     - tile SLVT 0.2%, RVT 90.7%; top SLVT 1.3%, RVT 91.5% , top registers 610.3 / 648.9 / 692.2 ps at SS, every register within 43.3 ps of the mean
   * - ``make views``
     - written
     - 18 views of both levels with MANIFEST.sha256

``--record`` wrote each run's figures to runs/signoff.csv of the clone, and
the file came out unchanged: every recorded figure equals the one of the
closed run.

The sign-off runs of the clone report the lock check as not applicable,
because the clone's folder has no copy of the locked limits beside it to
compare with. The limits files are the committed ones, and ``signoff lock``
passes on the project's own checkout (LOCK PASS, 2 locked files).

What the sign-off runs note
---------------------------

The runs pass with notes that stand as they did in the closed runs. At the
top, the DRC deck ran on 216 of the die's 1080 windows, and 163,951 markers
lie in 16 rules that stock blocks break too and are not judged. The RTL
check of the top compares with scan_en low and scan inputs at zero, and 625
of 24,330 compare points rest on 20,000 random cycles rather than a proof.
Mutants 7, 17 and 21 of the top's draw survive, as listed with their tests
and proofs in tests/cases/README.md.

Against the closed databases
----------------------------

``python3 scripts/compare_builds.py`` compared 79 files of the clean run's
build with the build that the closed results came from (every database,
netlist, SPEF, GDS, view, round and recovery report, target table and flat
timing summary of both levels, logs aside): 74 of 79 are equal. The five
others differ as follows, and no figure in them does:

- the repair stage's round reports of det_tile and det_top differ only in
  the seconds each round took;
- the top's resolved SDC views (func and shift) hold the same lines, but
  write_sdc puts the timing derates of the two fakeram cells in the other
  order;
- MANIFEST.sha256 follows from those two views and from the dates in the
  GDS and SPEF views.

.. list-table::
   :header-rows: 1

   * - files
     - clean run against closed
   * - det_tile: synthesis netlist, floorplan, placement, clock tree, global
       route, detailed route, repair stage, final netlist and database
     - equal bytes (5_2_eco.odb eb6fc16b63fe, 6_final.odb cfa35fec5a64)
   * - det_tile views for the top (LEF, Liberty SS, TT, FF)
     - equal bytes
   * - det_top: synthesis netlist, placement, clock tree, global route,
       detailed route, repair stage, final netlist and database
     - equal bytes (3_place.odb a0348d62f7be, 4_cts.odb 85cddf607360,
       5_2_eco.odb 66e927b884aa, 6_final.odb 36f2534bda1b)
   * - det_tile and det_top recovery: database, netlist, recovery report
     - equal bytes (det_top_eco 6_final.odb 1e759d251853, vt_recover.rpt
       13,233 swaps, SLVT 1.3%, RVT 91.5%)
   * - every level's final SPEF and GDS
     - equal without their dates
   * - hand-off views: LEF, Liberty, netlists, tile SDC
     - equal bytes
   * - hand-off views: the top's SDC of func and shift
     - the same lines, two derate lines in another order

The top's global and detailed route databases of this run equal the closed
ones in bytes. In the stopped run below they were equal only as DEF, and the
cause of that byte difference was not found.

Times
-----

From the databases' times (UTC): the tile's final database at 00:15 and its
views for the top at 00:16; the top's placement at 23:44, its clock stage
after the tile's views to 00:25, global route 11 min, detailed route 41 min,
repair stage 32 min, final database at 01:52. The tile's sign-off (to
00:25), recovery (to 00:38) and recovered sign-off (to 01:00) ran beside the
top's layout. The top's sign-off took 27 minutes (to 02:19), its recovery
39 minutes (to 02:57) and the recovered top's sign-off 28 minutes (to
03:26), with the views (written by 03:02) and scan shift on the recovered
top beside it. Flat timing on the recovered levels ended the run at 03:35.
The whole graph took 4 hours and 1 minute.

Earlier attempts
----------------

Two earlier runs of ``make signoff`` from clean clones did not finish.

The run at ``6941948`` was stopped at the end of its session, during the
recovered top's sign-off, after 4 hours and 10 minutes. Up to there it gave
the same results as this run: 40 of 40 compared files equal to the closed
build (the top's route databases as DEF), SIGNOFF PASS for det_tile, det_top
and det_tile-eco with every figure equal but the RTL simulation's run time,
the own scripts passing on the closed levels, and the top's recovery equal
to det_top_eco_1.

The first run, on commit ``d5d7753`` (the graph without the fixed
environment), was stopped during the top's detailed route. Its top placement
differed from the closed top's in two flops only,
``u_output.gearbox.store_entry[0].data[3]`` (S against FS) and
``store_entry[4].data[3]`` (N against FN), the log in one line::

    release   [INFO DPL-0022] HPWL after           401551.2 u
    closed    [INFO DPL-0022] HPWL after           401551.1 u

and its clock stage gave another database from there on. The placement stage
was then run by hand on the closed top's floorplan, from another folder:

.. list-table::
   :header-rows: 1

   * - how the stage was called
     - 3_place.odb (SHA-256, first 12)
     - HPWL after mirroring (um)
   * - closed build (make, stage by stage)
     - a0348d62f7be
     - 401551.1
   * - first run (make -j3 inside make)
     - 9638b77866f1
     - 401551.2
   * - by hand, plain shell
     - a0348d62f7be
     - 401551.1
   * - by hand, with make's variables set (MAKEFLAGS, MFLAGS, MAKELEVEL)
     - 85c951587933
     - 401550.9
   * - through a first version of flow/common/fixed_env.sh (without HOME
       and TMPDIR), junk variables set outside
     - a0348d62f7be
     - 401551.1
   * - the same, another folder, make's variables set outside
     - a0348d62f7be
     - 401551.1

The same inputs gave three results under three environments, so the outcome
of ``optimize_mirroring`` follows the process environment alone; the likely
mechanism is a tie between equal candidates broken by heap address, which the
environment's size moves. Every OpenROAD stage now runs through
flow/common/fixed_env.sh (commit ``6941948``), which passes only the search
path, home, temporary folder, kit location and the flow's own variables. The
top's clock stage run through the first version on the closed placement gave
the closed 4_cts.odb bit for bit (85cddf607360), and the clean runs above,
through the committed script, repeat every closed database.
