det_top_place_fence_1: feeders fenced in the band under their columns (not legal)
===================================================================================

Aim: bound each tile's feeder to the band under its column, so that the
feeder of an upper tile no longer spreads over the band and the channel
between the tile rows, where its worst paths cross between two clock taps
(det_top_route_7). The flow's placement stage was changed in a scratch copy
and run on the top's floorplan (2_floorplan.odb 0179fdad56f2, 6 threads,
fixed environment), with flow/det_top/feeders.tcl. The flow itself was not
changed by this trial.

Fences
------

A feeder's cells are its registers (they keep their names) and the gates
whose every load is a register of that feeder, another such gate or a feed
pin of its own tile. The two feeders of a column share a fence in the band
between the SRAM rows, 15.66 um high, from the west edge of the column's
lower tile, as wide as the cells need at a density of 0.6::

    feeder fence 0: feeders 0 and 4, 4062 cells, 570.6 um2, 60.75 x 15.66 um at (4.75, 27.54)
    feeder fence 1: feeders 1 and 5, 3988 cells, 566.2 um2, 60.26 x 15.66 um at (116.64, 27.54)
    feeder fence 2: feeders 2 and 6, 4025 cells, 565.4 um2, 60.21 x 15.66 um at (228.53, 27.54)
    feeder fence 3: feeders 3 and 7, 4144 cells, 573.2 um2, 61.02 x 15.66 um at (340.42, 27.54)

Attempt a: fences as regions in global placement
------------------------------------------------

The fences were given to global_placement as power-domain groups, the only
kind of region it places. It counted 1,668.9 um2 of fixed cells into each
fence of about 960 um2, set the target density to -0.90 (GPL-0302) and
diverged (GPL-0305, invalid step length). No placement.

Attempt b: fences after global placement
----------------------------------------

Global placement ran without fences. Then each fence's cells were moved
into it, keeping their order in x and in y, the 8,327 other cells that lay
in a fence were moved to its nearer end, and detailed_placement
(-max_displacement {2000 200}) legalized with the fences in place::

    total displacement     264097.7 u
    average displacement        5.5 u
    max displacement           69.0 u
    original HPWL          499417.0 u
    legalized HPWL         767693.7 u
    [WARNING DPL-0008] Region placement check failed (1317).
    [ERROR DPL-0033] detailed placement checks failed.

The placement was not legal, 1,317 cells failing the region check, and
the wire length after legalization was 767,694 um against 406,075 um for the
same stage without fences (release 1.0's placement). Moving a feeder after
global placement leaves the logic around it where it was placed for the
feeder's old position, so most of its nets stretch.

Result and what follows
-----------------------

Not usable; the flow is unchanged. A fence has to take part in global
placement, and global_placement's region handling did not serve fences of
this size, so the next attempt is a different one: partial placement
blockages that keep other logic out of the fence areas, with the feeders
drawn there by global placement itself, or a larger fence that holds the
band and the channel above the SRAM strip under each column. The column
channel adjustment for M7 (global route) was written but not run, since no
placement reached global route.
