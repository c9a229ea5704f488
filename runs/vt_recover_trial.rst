Leakage recovery, first trial
=============================

The leakage-recovery ECO (flow/common/vt_recover.tcl, make tile-eco and
top-eco, configurations signoff/det_tile-eco.toml and det_top-eco.toml) was
tried on copies of the closed databases of det_tile_signoff_4 and
det_top_signoff_3, run by hand because the build was being rebuilt at the
time. Its figures are for those layouts, not for det_tile_signoff_5 or the
top's fifth pass, and the ECO must run again on each level once it is closed.

Cells move one flavour up in batches of 1,024, leakiest first. After each
batch the swapped cells' paths are timed at SS and FF with the derates and
extracted parasitics, and the cells behind any path under its floor are put
back, in smaller batches down to single cells. The floor is the closed
level's worst slack, by this timer or by its sign-off report, whichever is
higher, or zero where both are negative.

.. list-table::
   :header-rows: 1

   * - figure
     - tile before
     - tile after
     - top before
     - top after
   * - SLVT share of standard cells
     - 23.0%
     - 0.3%
     - 7.4%
     - 1.1%
   * - RVT share of standard cells
     - 58.7%
     - 88.9%
     - 65.9%
     - 91.8%
   * - TT leakage, own cells (report_power, mW)
     - 0.0736
     - 0.0092
     - 0.0615
     - 0.0181
   * - setup at SS (ps)
     - +115.9 (sign-off)
     - +116.0 (sign-off)
     - -11.86
     - -11.86
   * - hold at FF (ps)
     - +5.4 (sign-off)
     - +11.3 (sign-off)
     - -13.81
     - -13.81

On the tile, 11,696 cells moved and sign-off's power check read 0.0121 mW of
leakage on the workload (0.109 mW before), under the planned 0.015 mW.
``signoff run signoff/det_tile-eco.toml`` passed with --only timing and with
--only frozen,lock (18 of 18 frozen items); a run with --only
timing,power,goals passed the leakage goal and failed the locked
die_area_um2 goal, whose figure that partial run does not measure. The top's
SRAM leakage (0.773 mW) rests on typical-only views and is an estimate. The
full sign-off of either recovered level, its scan shift, four-state run and
flat timing were not run.
