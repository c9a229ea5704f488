# FEEDER FENCES (trial, not sourced by the flow)
# This script served the trial det_top_place_fence_1, whose placement was not
# legal and whose wire length grew by half (runs/det_top_place_fence_1.rst).
# The flow's placement stage does not read it. In the trial, place.tcl
# sourced it, called fence_feeders with a cell density of 0.6 after global
# placement, ran detailed_placement -max_displacement {2000 200} and then
# remove_feeder_fences.
#
# Each tile's feeder is placed in the band under its tile's column. The
# feeder of an upper tile otherwise spread over the band and the channel
# between the tile rows, and its worst paths crossed between the two, from
# registers on the band's clock tap to registers on the north tap, which
# share only the trunk and the register H-tree (det_top_route_7).
#
# A feeder's cells are its registers, which keep their names through
# synthesis, and the gates whose every load is a register of that feeder,
# another such gate or the feed pins of its own tile. The two feeders of a
# column share one fence in the band.
#
# Global placement runs without the fences: as power-domain regions,
# global_placement counted 1,669 um2 of fixed cells into each 960 um2 fence,
# set a negative target density and diverged (GPL-0305). So once it is done
# the fenced cells are moved into their fence, keeping their order in x and
# in y, and detailed_placement, which keeps a group's cells inside its region
# and every other cell outside it, legalizes them. The fences are removed once
# the placement is legal, so that the clock tree and repair buffers of later
# stages may use the band as well.

proc feeder_is_sequential {master} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]]
}

# Feeder index of a register, or -1
proc feeder_of_register {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_tile\[(\d+)\]\.u_feeder\.} $name -> index]} {
        return $index
    }
    return -1
}

# Dict of feeder index -> list of instances
proc feeder_members {} {
    set block [ord::get_db_block]
    set tile_of {}
    set comb {}
    set members {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set name [string map {\\ {}} [$inst getName]]
            if {[regexp {^g_tile\[(\d+)\]\.u_tile$} $name -> index]} {
                dict set tile_of $inst $index
            }
            continue
        }
        if {[$master getType] ne "CORE"} continue
        if {[feeder_is_sequential $master]} {
            set index [feeder_of_register $inst]
            if {$index >= 0} {
                dict lappend members $index $inst
            }
        } else {
            lappend comb $inst
        }
    }
    # The loads of each gate, as owner indexes (-1: anything else) and gates
    set loads {}
    set fanin_count {}
    foreach inst $comb {
        dict set fanin_count $inst 0
    }
    foreach inst $comb {
        set owners {}
        set gates {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                lappend owners -1
            }
            foreach sink [$net getITerms] {
                if {$sink eq $iterm || ![$sink isInputSignal]} continue
                set load [$sink getInst]
                set master [$load getMaster]
                if {[dict exists $tile_of $load]} {
                    if {[string match feed_* [[$sink getMTerm] getName]]} {
                        lappend owners [dict get $tile_of $load]
                    } else {
                        lappend owners -1
                    }
                } elseif {[$master isBlock] || [$master getType] ne "CORE"} {
                    lappend owners -1
                } elseif {[feeder_is_sequential $master]} {
                    lappend owners [feeder_of_register $load]
                } else {
                    lappend gates $load
                }
            }
        }
        dict set loads $inst [list [lsort -unique $owners] [lsort -unique $gates]]
        foreach gate [lsort -unique $gates] {
            dict incr fanin_count $gate
        }
    }
    # Gates in reverse topological order: loads before drivers
    set order {}
    set ready {}
    dict for {inst count} $fanin_count {
        if {$count == 0} {
            lappend ready $inst
        }
    }
    while {[llength $ready]} {
        set inst [lindex $ready end]
        set ready [lrange $ready 0 end-1]
        lappend order $inst
        foreach gate [lindex [dict get $loads $inst] 1] {
            dict incr fanin_count $gate -1
            if {[dict get $fanin_count $gate] == 0} {
                lappend ready $gate
            }
        }
    }
    if {[llength $order] != [llength $comb]} {
        error "feeder fences: the gates hold a loop ([llength $order] of [llength $comb] ordered)"
    }
    set owner {}
    foreach inst [lreverse $order] {
        lassign [dict get $loads $inst] owners gates
        foreach gate $gates {
            lappend owners [dict get $owner $gate]
        }
        set owners [lsort -unique $owners]
        if {[llength $owners] == 1 && $owners >= 0} {
            dict set owner $inst $owners
            dict lappend members $owners $inst
        } else {
            dict set owner $inst -1
        }
    }
    return $members
}

# One fence a column, in the band between the SRAM rows, from the west edge
# of the column's lower tile and as wide as the two feeders need at the
# given cell density. Returns the number of cells fenced.
proc fence_feeders {density} {
    set block [ord::get_db_block]
    set halo [ord::microns_to_dbu $::macro_halo]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    # The band: above the lower SRAM row and below the upper one
    set band_bottom 0
    set band_top inf
    set centre [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    set tiles {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $::macros} {
            set box [$inst getBBox]
            if {[$inst getOrient] eq "R270"} {
                set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
            } else {
                set band_top [expr {min($band_top, [$box yMin] - $halo)}]
            }
        } elseif {[$master getName] eq "det_tile"} {
            set box [$inst getBBox]
            lappend tiles [list [$box xMin] [$box yMin] [$box xMax]]
        }
    }
    set band_bottom [expr {int(ceil(double($band_bottom) / $row_height)) * $row_height}]
    set band_top [expr {int(floor(double($band_top) / $row_height)) * $row_height}]
    set lowest [lindex [lsort -integer -index 1 $tiles] 0 1]
    set columns {}
    foreach tile [lsort -integer -index 0 $tiles] {
        if {[lindex $tile 1] == $lowest} {
            lappend columns [list [lindex $tile 0] [lindex $tile 2]]
        }
    }
    if {[llength $columns] != 4 || $band_top <= $band_bottom} {
        error "feeder fences: expected four columns and a band, found [llength $columns] and $band_bottom to $band_top"
    }
    set members [feeder_members]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set fenced 0
    foreach column {0 1 2 3} {
        set cells {}
        set area 0.0
        foreach index [list $column [expr {$column + 4}]] {
            if {![dict exists $members $index]} {
                error "feeder fences: feeder $index has no cells"
            }
            foreach inst [dict get $members $index] {
                lappend cells $inst
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        lassign [lindex $columns $column] left right
        set width [expr {int(ceil($area / $density / ($band_top - $band_bottom) / $site_width)) * $site_width}]
        if {$width > $right - $left} {
            error [format "feeder fences: column %d needs %.1f um of band, its tile is %.1f um wide" \
                $column [ord::dbu_to_microns $width] [ord::dbu_to_microns [expr {$right - $left}]]]
        }
        set name feeder_fence_$column
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        set box [list $left $band_bottom [expr {$left + $width}] $band_top]
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region $name]
        foreach inst $cells {
            $group addInst $inst
        }
        move_into_box $cells $box
        puts [format "feeder fence %d: feeders %d and %d, %d cells, %.1f um2, %.2f x %.2f um at (%.2f, %.2f)" \
            $column $column [expr {$column + 4}] [llength $cells] [expr {$area / 1e6}] \
            [ord::dbu_to_microns $width] [ord::dbu_to_microns [expr {$band_top - $band_bottom}]] \
            [ord::dbu_to_microns $left] [ord::dbu_to_microns $band_bottom]]
        incr fenced [llength $cells]
    }
    # Cells of no fence that global placement left inside one go to its
    # nearer end, where detailed placement spreads them
    set boxes {}
    foreach region [$block getRegions] {
        if {[string match feeder_fence_* [$region getName]]} {
            set box [lindex [$region getBoundaries] 0]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                set width [[$inst getMaster] getWidth]
                if {$x - $left < $right - $x} {
                    $inst setLocation [expr {max(0, $left - $width)}] $y
                } else {
                    $inst setLocation $right $y
                }
                incr moved
                break
            }
        }
    }
    puts "feeder fences: $moved other cells moved out of the fences"
    return $fenced
}

# Moves placed cells into a box, keeping their order in x and in y: the
# cells' span between the 2nd and 98th percentile is scaled onto the box, and
# the rest is held at its edges
proc move_into_box {cells box} {
    lassign $box left bottom right top
    set xs {}
    set ys {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set last [expr {[llength $cells] - 1}]
    set x_lo [lindex $xs [expr {int(0.02 * $last)}]]
    set x_hi [lindex $xs [expr {int(0.98 * $last)}]]
    set y_lo [lindex $ys [expr {int(0.02 * $last)}]]
    set y_hi [lindex $ys [expr {int(0.98 * $last)}]]
    foreach inst $cells {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set fx [expr {$x_hi > $x_lo ? min(1.0, max(0.0, double($x - $x_lo) / ($x_hi - $x_lo))) : 0.5}]
        set fy [expr {$y_hi > $y_lo ? min(1.0, max(0.0, double($y - $y_lo) / ($y_hi - $y_lo))) : 0.5}]
        set new_x [expr {$left + int($fx * ($right - $left - [$master getWidth]))}]
        set new_y [expr {$bottom + int($fy * ($top - $bottom - [$master getHeight]))}]
        $inst setLocation $new_x $new_y
    }
}

proc remove_feeder_fences {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[string match feeder_fence_* [$group getName]]} {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
    }
    foreach region [$block getRegions] {
        if {[string match feeder_fence_* [$region getName]]} {
            odb::dbRegion_destroy $region
        }
    }
    if {[llength [$block getGroups]] || [llength [$block getRegions]]} {
        error "feeder fences: groups or regions are left"
    }
}
