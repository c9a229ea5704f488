# Order flops by nearest neighbour, walking back from the point where the
# chain leaves them. A slice of the strip also holds repeater flops in the
# channels 40 to 130 um above the band, and ordering by columns put a hop
# between the band and a channel into almost every column.
proc nearest_order {entries end_x end_y} {
    set left $entries
    set ordered {}
    set x $end_x
    set y $end_y
    while {[llength $left]} {
        set best_index 0
        set best_distance inf
        set index 0
        foreach entry $left {
            lassign $entry flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_index $index
            }
            incr index
        }
        lassign [lindex $left $best_index] x y inst
        lappend ordered $inst
        set left [lreplace $left $best_index $best_index]
    }
    return [lreverse $ordered]
}

proc report_hops {name flops} {
    set longest 0
    set total 0
    set previous {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {[llength $previous]} {
            set hop [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            set total [expr {$total + $hop}]
            set longest [expr {max($longest, $hop)}]
        }
        set previous [list $x $y]
    }
    puts [format "%s: %d flops, %.0f um of hops, longest %.1f um" $name [llength $flops] \
        [ord::dbu_to_microns $total] [ord::dbu_to_microns $longest]]
}

# A chain must not end on the first stage of a synchronizer, so the last flop
# that is none is moved to the end
proc end_off_synchronizer {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *stage1* [[lindex $flops $index] getName]]} {
            set last [lindex $flops $index]
            return [concat [lreplace $flops $index $index] [list $last]]
        }
    }
    return $flops
}

proc link_flops {first_net flops} {
    set previous $first_net
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    return $previous
}

# Chains 0 to 15 take the det_clk flops and chain 16 the ring_clk flops. Chains
# 2t and 2t+1 then pass through tile t, so the det_clk flops are cut into four
# slices from west to east, one for each tile column, and each slice into the
# four chains of the column's two tiles. A det_clk chain runs from its scan_in
# port, through any port buffer, and its flops into the tile, whose scan_out
# drives the port.
proc stitch_top_chains {count} {
    set block [ord::get_db_block]
    set ring_flops {}
    foreach cell [all_registers -clock ring_clk -edge_triggered] {
        dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
    }
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "det_tile"} {
            lappend tiles [list [$inst getName] $inst]
        }
    }
    set tiles [lmap entry [lsort -dictionary -index 0 $tiles] {lindex $entry 1}]
    set detector {}
    set ring {}
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        if {[dict exists $ring_flops [$inst getName]]} {
            lappend ring [list $x $y $inst]
        } else {
            lappend detector [list $x $y $inst]
        }
    }

    set detector [lsort -integer -index 0 $detector]
    set chains [expr {$count - 1}]
    set total [llength $detector]
    for {set slice 0} {$slice < $chains} {incr slice} {
        set column [expr {$slice / 4}]
        set chain [lindex [list [expr {2 * $column}] [expr {2 * $column + 1}] \
            [expr {2 * $column + 8}] [expr {2 * $column + 9}]] [expr {$slice % 4}]]
        set band [lrange $detector [expr {$slice * $total / $chains}] [expr {($slice + 1) * $total / $chains - 1}]]
        set tile [lindex $tiles [expr {$chain / 2}]]
        set tile_pin [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
        lassign [$tile_pin getAvgXY] found pin_x pin_y
        set flops [end_off_synchronizer [nearest_order $band $pin_x $pin_y]]
        report_hops "scan chain $chain" $flops
        set feed [$tile_pin getNet]
        $tile_pin disconnect
        $tile_pin connect [link_flops $feed $flops]
        puts "scan chain $chain: [llength $flops] flops into [[$tile_pin getInst] getName]"
    }

    set scan_out [$block findBTerm "scan_out\[$chains\]"]
    set box [[lindex [$scan_out getBPins] 0] getBBox]
    set flops [end_off_synchronizer [nearest_order $ring [$box xMin] [$box yMin]]]
    report_hops "scan chain $chains" $flops
    set last [link_flops [[$block findBTerm "scan_in\[$chains\]"] getNet] $flops]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $last
    remove_dead_drivers $tied
    puts "scan chain $chains: [llength $flops] flops"
}
