det_top leakage recovery, first full run
========================================

The leakage-recovery ECO (``make top-eco``, flow/det_top/vt_recover.tcl) on
a copy of the closed top of det_top_signoff_5, with the recovered tile's
views and GDS (det_tile_eco_1), at the flow of commit ``6f25aa5``. The
floors are the closed top's sign-off slack, setup +5.83 ps and hold
+6.78 ps. Then ``make top-eco-signoff`` ran the full sign-off of
signoff/det_top-eco.toml with --record (8 cores), and ``make views`` wrote
the hand-off views of both levels.

Recovery report
---------------

Excerpt of build/det_top_eco/vt_recover.rpt::

    flavour     before    share      after    share
    SLVT         3532     7.6%        608     1.3%
    LVT         12751    27.5%       3319     7.2%
    RVT         30086    64.9%      42442    91.5%
    cells       46369               46369

    Leakage at TT from report_power, mW
    standard cells                  0.06153    0.01847   70.0% saved
    macros                          0.77340    0.77340  fakeram typical views, an estimate
    total                           0.83493    0.79187

    Margins kept: setup slack at least 5.83 ps, hold slack at least 6.78 ps, the closed design's worst by sign-off or this timer
                                     before      after
    worst setup slack, ps              5.83       5.84
    worst hold slack, ps               6.78       9.18
    slew limit violations                 0          0

    cells swapped: 13233 (876 SLVT to LVT, 2048 SLVT to RVT, 10309 LVT to RVT), fillers following them: 80789

The swaps ran in two rounds, in batches of 1,024, 128 and 16 cells, about
45 minutes at 4 threads; 26 swaps were undone for slew. The macros' leakage
comes from the fakerams' typical views and is an estimate; it is 98% of the
top's own leakage after recovery.

Sign-off
--------

``signoff run signoff/det_top-eco.toml``: **SIGNOFF PASS**, 30 checks
passed; not applicable: antenna, rebuilt, faults, record (37 minutes, with
the views and scan shift beside it).

.. list-table::
   :header-rows: 1

   * - figure
     - det_top_signoff_5 (closed)
     - det_top_eco_1 (recovered)
   * - setup at SS (ps)
     - +5.8
     - +5.8
   * - hold at FF (ps)
     - +6.8
     - +9.2
   * - leakage at TT, sign-off's power check (mW)
     - 0.852
     - 0.796, goal at most 0.80 (the SRAMs' share rests on typical-only
       views, an estimate)
   * - power on the workload at TT (mW)
     - 66.3
     - 64.9
   * - static IR drop, VDD
     - 0.64% (4.5 mV)
     - 0.64% (4.5 mV)
   * - port registers, largest distance from the mean at SS (ps)
     - 20.9
     - 21.0
   * - frozen items (ports, pins, pin order, outline, logic, clock tree,
       placement, layers M1 to M9 and their vias)
     -
     - 24 of 24 kept

The project's own scripts on the recovered top:

- targets (``make targets-top-eco``): SLVT 1.3%, RVT 91.5% (pass); det_clk at
  the registers 610.3 / 648.9 / 692.2 ps at SS, every register within
  43.3 ps of the mean; channels as before; pass.
- scan shift (``make scan-shift-top-eco``): 17 of 17 chains, 966 s.
- flat timing on the recovered levels (``make flat-timing-eco``),
  build/flat_eco/summary.txt::

      func SS setup: worst +5.8 ps, TNS 0.0 ps, across a tile pin +245.0 ps, 0 loaded drivers without full parasitics
      func FF hold: worst +9.2 ps, across a tile pin +16.3 ps, 0 loaded drivers without full parasitics
      shift SS setup: worst +4169.0 ps, TNS 0.0 ps, across a tile pin +4169.0 ps, 0 loaded drivers without full parasitics
      shift FF hold: worst +9.2 ps, across a tile pin +16.3 ps, 0 loaded drivers without full parasitics

  It passes in both modes.

Hand-off views
--------------

``make views`` wrote the 18 views of both levels into build/views with
their SHA-256 list: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
the SDC of func and shift for det_tile and det_top. The top's Liberty was
written one corner a session, in about a minute a corner.
