det_top leakage recovery of the current top
============================================

The leakage-recovery ECO (``make top-eco``, flow/det_top/vt_recover.tcl,
unchanged) on a copy of the closed top of det_top_route_9 / det_top_signoff_6
(the current RTL), with the recovered tile's views and GDS (det_tile_eco_1,
unchanged), at the flow of commit ``12b2935``. The floors are the closed
top's sign-off slack, setup +7.50 ps and hold +9.35 ps. Then ``make
top-eco-signoff`` ran the full sign-off of signoff/det_top-eco.toml with
--record (8 cores), named det_top_eco_signoff_2 here.

Recovery report
---------------

Excerpt of build/det_top_eco/vt_recover.rpt::

    flavour     before    share      after    share
    SLVT         3867     8.5%        700     1.5%
    LVT         12481    27.4%       3526     7.7%
    RVT         29279    64.2%      41401    90.7%
    cells       45627               45627

    Leakage at TT from report_power, mW
    standard cells                  0.06363    0.01911   70.0% saved
    macros                          0.77340    0.77340  fakeram typical views, an estimate
    total                           0.83703    0.79251

    Margins kept: setup slack at least 7.50 ps, hold slack at least 9.35 ps, the closed design's worst by sign-off or this timer
                                     before      after
    worst setup slack, ps              7.50       7.49
    worst hold slack, ps               9.35      10.07
    slew limit violations                 0          0

    cells swapped: 13256 (2034 SLVT to RVT, 1133 SLVT to LVT, 10089 LVT to RVT), fillers following them: 78817

Two rounds in batches of 1,024, 128 and 16 cells, about 50 minutes at 4
threads; 57 swaps were undone for slew. The total of 0.7925 mW against the
planned 0.80 mW rests mostly on the fakerams' typical views and is an
estimate.

``make targets-top-eco``: SLVT 1.5% (at most 25%), RVT 90.7% (at least 30%);
channels and clock latency as on the closed top.

Sign-off::

    PASS  frozen       24 of 24 items passed
    PASS  drc          3 of 3 items passed, 1872 s
    SIGNOFF PASS det_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +7.49 ps at SS, hold +10.07 ps at FF, 64.64 mW (recorded in
runs/signoff.csv). On the recovered levels (det_tile_eco_1's tile):

- ``make flat-timing-eco``: func SS setup +7.5 ps (+260.9 ps across a tile
  pin), func FF hold +10.1 ps (+13.0 ps), shift SS +4184.9 ps, shift FF
  +10.1 ps; PASS.
- ``make scan-shift-top-eco``: PASS, 17 chains.
- ``make views``: every hand-off view of both levels written from the
  recovered databases, build/views/MANIFEST.sha256 with 18 files.
