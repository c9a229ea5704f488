det_tile leakage recovery, first full run
=========================================

The leakage-recovery ECO (``make tile-eco``, flow/det_tile/vt_recover.tcl)
on a copy of the closed tile of det_tile_signoff_5, at the flow of commit
``413dc20`` (the recovery scripts are those of ``5aef213``). The closed tile
was rebuilt through its post-route repair stage at that commit and again at
``42a6760``, whose repair stage gained steps on the extracted wires, and
both times the repaired database came out bit for bit the same as before
(SHA-256 ``eb6fc16b...``), so det_tile_signoff_5 stands for the closed tile.
The later commits ``d7f1b05`` and ``02552af`` change only the stage's steps
for slew misses and for nets left without a wire, of which the tile's rounds
have none; the stage was not run again at them.

Then ``make tile-eco-views`` wrote the recovered tile's views, one corner a
session, and ``make tile-eco-signoff`` ran the full sign-off of
signoff/det_tile-eco.toml with --record (3 cores, 36 minutes).

Recovery report
---------------

Excerpt of build/det_tile_eco/vt_recover.rpt::

    flavour     before    share      after    share
    SLVT         7198    23.0%         76     0.2%
    LVT          5728    18.3%       2851     9.1%
    RVT         18434    58.8%      28433    90.7%
    cells       31360               31360

    Leakage at TT from report_power, mW
    standard cells                  0.07358    0.00874   88.1% saved

    Margins kept: setup slack at least 91.43 ps, hold slack at least 8.64 ps,
    the closed design's worst by sign-off or this timer
                                     before      after
    worst setup slack, ps             90.23      90.27
    worst hold slack, ps               8.64      11.93

    cells swapped: 11746 (5375 SLVT to RVT, 1747 SLVT to LVT, 4624 LVT to RVT),
    fillers following them: 38790

The swaps ran in two rounds, in batches from 1,024 cells down to single
cells, 25 minutes at 4 threads. The two setup endpoints that started under
the floor (90.23 ps by this timer against 91.43 ps by sign-off) were held to
their own slack.

Sign-off
--------

``signoff run signoff/det_tile-eco.toml``: **SIGNOFF PASS**, 28 checks
passed; not applicable: macros, antenna, rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - figure
     - det_tile_signoff_5 (closed)
     - det_tile_eco_1 (recovered)
   * - setup at SS (ps)
     - +91.4
     - +91.4
   * - hold at FF (ps)
     - +8.6
     - +11.9
   * - leakage at TT, sign-off's power check (mW)
     - 0.109 (det_tile_signoff_4's layout)
     - 0.0115, goal at most 0.015
   * - power on the workload at TT (mW)
     - 3.04
     - 2.90
   * - static IR drop
     - 0.150%
     - 0.149% (1.04 mV)
   * - frozen items (ports, pins, pin order, outline, logic, clock tree,
       placement, layers M1 to M6)
     -
     - 18 of 18 kept

The project's own scripts on the recovered tile:

- targets (``make targets-tile-eco``, VT_STAGE=recovered): SLVT 0.2% (at
  most 25%), RVT 90.7% (at least 30%), LVT 9.1%, utilization 55.9% at
  placement, det_clk 230.6 / 252.1 / 268.6 ps at SS; pass.
- scan shift (``make scan-shift-tile-eco``): 2 of 2 chains pass, 93 s.
- flat timing across both recovered levels waits for the recovered top.
