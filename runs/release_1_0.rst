Release 1.0: make signoff from a clean checkout
===============================================

``make signoff`` on a fresh clone of commit ``6941948`` with an empty build
folder, on 15 cores: both levels from RTL to GDS, their sign-off runs
(``--record``), the project's own scripts, the leakage recovery of both
levels, the recovered levels' sign-off and own scripts, and the hand-off
views. The run goes three steps at a time (``RELEASE_JOBS``), every stage at
its pinned thread count.

Status: **not complete**. The run started at 19:18 UTC and had finished
both levels' layout, both closed sign-offs, the tile's recovery and its
sign-off, every own script on the closed levels and the top's recovery
(``make top-eco``, 22:46 to 23:08) when it had to be stopped at 23:30 UTC,
during the recovered top's sign-off. That sign-off, the own scripts on the
recovered top, flat timing on the recovered levels and the hand-off views
have not run from this checkout. The release is not made, and the tag v1.0
is not set.

A first attempt, and why it was stopped
---------------------------------------

The first attempt, on commit ``d5d7753`` (the graph without the fixed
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
   * - first release attempt (make -j3 inside make)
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
the closed 4_cts.odb bit for bit (85cddf607360), and the clean run below,
through the committed script, repeats every closed database.

Stage by stage against the closed databases
-------------------------------------------

Each database of the clean run against the one the closed results came
from. Where the binary database differs, both were written out as DEF and
compared; the logs are compared without their run times.

.. list-table::
   :header-rows: 1

   * - stage
     - clean run against closed
   * - det_tile: synthesis, floorplan, placement, clock tree, global route,
       detailed route, repair stage, final netlist and database
     - equal bytes (5_2_eco.odb eb6fc16b63fe, 6_final.odb cfa35fec5a64)
   * - det_tile: final SPEF and GDS
     - equal without their dates
   * - det_tile views for the top (LEF, Liberty SS, TT, FF) and the early
       view
     - equal bytes
   * - det_top: synthesis, floorplan, placement, clock tree
     - equal bytes (3_place.odb a0348d62f7be, 4_cts.odb 85cddf607360)
   * - det_top: global route, detailed route, repair stage, final
     - equal as DEF; final netlist equal bytes; SPEF and GDS equal without
       their dates
   * - det_top repair stage, round report
     - the same lines: round 0 setup -56.1 ps, hold -19.5 ps, 7 slew pins;
       round 1 with 6 skew buffers, 10 setup swaps, 361 delay cells; setup
       +5.8 ps, hold +6.8 ps, no marker; clean after round 1
   * - det_tile leakage recovery: database, netlist, views
     - equal bytes (6_final.odb b3d33767e13a); SPEF and GDS equal without
       their dates
   * - det_top leakage recovery: database, netlist, recovery report
     - database equal as DEF, netlist and vt_recover.rpt equal bytes (13,233
       swaps, SLVT 1.3%, RVT 91.5%), SPEF and GDS equal without their dates

``python3 scripts/compare_builds.py`` on 40 files of the clean run's build
against the closed build: 40 of 40 equal.

The global and detailed route databases differ in bytes that DEF does not
show, while their DEF (placement, every wire and via), logs and reports are
equal. SPEF and GDS carry their date and are compared by their content.

Sign-off and own scripts
------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - figures against the closed run
   * - ``signoff run signoff/det_tile.toml``
     - **SIGNOFF PASS**, 26 passed
     - all 92 figures of report.json equal to det_tile_signoff_5's but the
       RTL simulation's run time
   * - ``signoff run signoff/det_top.toml``
     - **SIGNOFF PASS**, 28 passed
     - all 100 figures equal to det_top_signoff_5's but the RTL simulation's
       run time: setup +5.8 ps, hold +6.8 ps, 66.3 mW, IR 0.64%,
       leakage 0.852 mW, die 106,770 um2
   * - ``signoff run signoff/det_tile-eco.toml``
     - **SIGNOFF PASS**, 27 passed
     - all 97 figures equal to det_tile_eco_1's but the RTL simulation's run
       time
   * - ``signoff run signoff/det_top-eco.toml``
     - not run
     - 
   * - scan shift, det_tile and recovered det_tile
     - PASS, 2 chains each
     - 
   * - scan shift, det_top
     - PASS, 17 chains (766 s)
     - 
   * - four-state reset simulation
     - PASS
     - 3053 det_clk and 359 ring_clk edges, no unknown control output
   * - flat timing, func and shift
     - PASS
     - func: setup +5.8 ps (+367.4 across a tile pin), hold +6.8 ps (+13.2);
       shift: setup +4291.4 ps, hold +6.8 ps (+13.2); summary equal to the
       closed run's
   * - targets, det_tile, det_top, recovered det_tile
     - PASS
     - tables equal to the closed runs' (tile 55.9% at placement, top
       registers 610.4 / 649.0 / 692.5 ps at SS, recovered tile SLVT 0.2%,
       RVT 90.7%)
   * - recovered det_top: sign-off, scan shift, targets; flat timing on the
       recovered levels; hand-off views
     - not run
     - 

``--record`` wrote each run's figures to runs/signoff.csv of the clone, and
the file came out unchanged: every recorded figure equals the one of the
closed run. Of the report.json figures (92 of det_tile, 97 of det_tile-eco),
only the RTL simulation's run time differs.

The sign-off runs of the clone report the lock check as not applicable: the
clone's folder has no copy of the locked limits beside it to compare with.
The limits files are the committed ones, and ``signoff lock`` passes on the
project's own checkout (LOCK PASS, 2 locked files).

Times
-----

From the stamps and outputs of the clean run (UTC): the tile from 19:18 to
its final database at 20:20 (detailed route 28 min, repair stage 23 min), its
views for the top at 20:27; the top's synthesis and placement beside the
tile, its clock stage from 20:27, global route 12 min, detailed route 40 min,
repair stage 31 min, final database at 22:01; the top's sign-off to 22:46,
with the tile's sign-off, recovery, recovered views and recovered sign-off
(done at 21:08) beside the top's layout. The top's recovery took 22 minutes
from 22:46. From the closed build's stage times, the steps left take about
an hour on their own: the recovered top's sign-off (about 40 minutes) with
scan shift beside it, then flat timing and the views. The whole graph is
about 5 hours long by this run's times.

What is left
------------

- The rest of the graph: ``signoff run signoff/det_top-eco.toml``, scan shift and targets on the recovered top,
  flat timing on the recovered levels and ``make views``. ``make signoff``
  again in the same clone redoes only what its stamps find changed, but its
  sign-off runs are phony and run again, and the recoveries read the
  sign-off reports, whose run-time figures change; so a resumed run repeats
  the sign-offs and both recoveries (about 3 hours on the critical path).
  A fresh clean run takes about 5 hours by this run's times.
- Until then, the figures of the README stay those of the closed runs
  (det_tile_signoff_5, det_tile_eco_1, det_top_signoff_5, det_top_eco_1),
  which this run repeats wherever it reached.
