# A mend on a repaired and routed database: repeaters split nets whose routed
# wire is long, where the repair stage's repeaters (flow/common/route_eco.tcl)
# were placed by straight-line distance.
#
# On det_top_route_8 a net that leaves the band for the channel between the
# tile rows climbs a 10 um column channel between two tiles on M2 and M3, and
# its route is two to three times the straight-line distance between its
# pins. The repair stage set its repeaters where the straight-line distance to
# the driver and to the farthest load was least, which on such a net is one
# end of the route: the setup miss left (-38.5 ps) had an OA21x2 driving
# 175 um of M2 to M4 into a repeater in the channel (112 and 194 ps), and the
# two pins over the slew limit sat at the far end of 170 and 200 um routes.
# Here a repeater goes where the distance along the routed wire to the driver
# and to the loads it takes over is balanced.
#
# Procedures of the repair stage (extraction, snapshots, placement, routing
# and the checks of a routed round) are used as they are.

# GRAPH OF A ROUTED NET
# Every end of a wire segment is a node, keyed by x,y in dbu, so that a via
# joins the layers it connects. A segment is split at every node that lies
# inside it, since a branch can leave a segment between its ends.
proc mend_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] && $last ne $point} {
                lassign $last x0 y0
                lassign $point x1 y1
                if {$x0 != $x1 && $y0 != $y1} {
                    error "net [$net getName]: a diagonal wire segment from $last to $point"
                }
                lappend segments [list $x0 $y0 $x1 $y1]
            }
            set last $point
        }
    }
    # Split at inner nodes
    set ends {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        dict set ends "$x0,$y0" [list $x0 $y0]
        dict set ends "$x1,$y1" [list $x1 $y1]
    }
    set split {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set cuts [list [list $x0 $y0] [list $x1 $y1]]
        dict for {key end} $ends {
            lassign $end x y
            if {$x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)} {
                lappend cuts $end
            } elseif {$y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1)} {
                lappend cuts $end
            }
        }
        set cuts [lsort -unique [lsort -integer -index [expr {$x0 == $x1 ? 1 : 0}] $cuts]]
        set cuts [lsort -integer -index [expr {$x0 == $x1 ? 1 : 0}] $cuts]
        for {set i 1} {$i < [llength $cuts]} {incr i} {
            lappend split [concat [lindex $cuts [expr {$i - 1}]] [lindex $cuts $i]]
        }
    }
    return $split
}

# Distances along the wire from the node nearest the point (x, y), by
# Dijkstra over the segments. Returns a dict with the adjacency (key adjacent:
# node -> list of neighbour and length), the distances (key distance), each
# node's predecessor towards the start (key previous) and the start node.
proc mend_route_distances {net x y} {
    set segments [mend_segments $net]
    if {![llength $segments]} {
        error "net [$net getName] has no routed wire"
    }
    set adjacent {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        dict lappend adjacent "$x0,$y0" [list "$x1,$y1" $length]
        dict lappend adjacent "$x1,$y1" [list "$x0,$y0" $length]
    }
    set start [mend_nearest_node $adjacent $x $y]
    set distance [dict create $start 0]
    set previous [dict create]
    set open [list [list 0 $start]]
    set done {}
    while {[llength $open]} {
        set open [lsort -integer -index 0 $open]
        lassign [lindex $open 0] d node
        set open [lrange $open 1 end]
        if {[dict exists $done $node]} continue
        dict set done $node 1
        foreach edge [dict get $adjacent $node] {
            lassign $edge next length
            set candidate [expr {$d + $length}]
            if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
                dict set distance $next $candidate
                dict set previous $next $node
                lappend open [list $candidate $next]
            }
        }
    }
    return [dict create adjacent $adjacent distance $distance previous $previous start $start]
}

proc mend_nearest_node {adjacent x y} {
    set best {}
    set best_gap 0
    foreach key [dict keys $adjacent] {
        lassign [split $key ,] nx ny
        set gap [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $key
            set best_gap $gap
        }
    }
    return $best
}

# The nodes from the start to a node, in order
proc mend_route_path {routes node} {
    set path [list $node]
    set previous [dict get $routes previous]
    while {[dict exists $previous $node]} {
        set node [dict get $previous $node]
        set path [linsert $path 0 $node]
    }
    if {[lindex $path 0] ne [dict get $routes start]} {
        error "node $node is not joined to the driver by the wire"
    }
    return $path
}

# Legal places for a repeater: on or beside a cell row and clear of the
# tiles and SRAMs
proc mend_legal_areas {} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 3.0]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    set blocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list $rows $blocks]
}

proc mend_is_legal {areas x y} {
    lassign $areas rows blocks
    set on_row 0
    foreach box $rows {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set on_row 1
            break
        }
    }
    if {!$on_row} {
        return 0
    }
    foreach box $blocks {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# The route lengths in microns from a net's driver to the given load pins
# (instance/pin names as OpenSTA gives them)
proc mend_pin_node {routes iterm} {
    lassign [$iterm getAvgXY] found x y
    return [mend_nearest_node [dict get $routes adjacent] $x $y]
}

proc mend_load_iterm {name} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL"} {
        error "pin $name is not an instance pin of the block"
    }
    return $iterm
}

# Where a repeater for the given loads splits the net best: the legal point
# on the wire's path from the driver to the loads' common branch point, every
# micron, whose larger distance along the wire to the driver or to the
# farthest of the loads is least. Returns {x y to_driver to_load} in dbu, or
# {} where no point of the path is legal.
proc mend_split_point {net load_names areas} {
    lassign [eco_net_driver $net] inst dx dy
    set routes [mend_route_distances $net $dx $dy]
    set distance [dict get $routes distance]
    set paths {}
    set far 0
    foreach name $load_names {
        set node [mend_pin_node $routes [mend_load_iterm $name]]
        if {![dict exists $distance $node]} {
            error "load $name of net [$net getName] is not joined to its driver by the wire"
        }
        lappend paths [mend_route_path $routes $node]
        set far [expr {max($far, [dict get $distance $node])}]
    }
    # The common part of the paths from the driver
    set common [lindex $paths 0]
    foreach path [lrange $paths 1 end] {
        set i 0
        while {$i < [llength $common] && $i < [llength $path] && [lindex $common $i] eq [lindex $path $i]} {
            incr i
        }
        set common [lrange $common 0 [expr {$i - 1}]]
    }
    # The loads' distances beyond the branch point count from there
    set step [ord::microns_to_dbu 1.0]
    set best {}
    set best_cost 0
    for {set i 1} {$i < [llength $common]} {incr i} {
        lassign [split [lindex $common [expr {$i - 1}]] ,] x0 y0
        lassign [split [lindex $common $i] ,] x1 y1
        set d0 [dict get $distance [lindex $common [expr {$i - 1}]]]
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        for {set walked 0} {$walked <= $length} {incr walked $step} {
            set fraction [expr {$length ? double($walked) / $length : 0.0}]
            set px [expr {round($x0 + $fraction * ($x1 - $x0))}]
            set py [expr {round($y0 + $fraction * ($y1 - $y0))}]
            if {![mend_is_legal $areas $px $py]} continue
            set to_driver [expr {$d0 + $walked}]
            set to_load [expr {$far - $to_driver}]
            set cost [expr {max($to_driver, $to_load)}]
            if {![llength $best] || $cost < $best_cost} {
                set best [list $px $py $to_driver $to_load]
                set best_cost $cost
            }
        }
    }
    return $best
}

# The route length in dbu from a net's driver to one load pin
proc mend_route_length {net load_name} {
    lassign [eco_net_driver $net] inst dx dy
    set routes [mend_route_distances $net $dx $dy]
    set node [mend_pin_node $routes [mend_load_iterm $load_name]]
    if {![dict exists [dict get $routes distance] $node]} {
        error "load $load_name of net [$net getName] is not joined to its driver by the wire"
    }
    return [dict get [dict get $routes distance] $node]
}

proc mend_split {net load_names buffer areas channel reason} {
    set point [mend_split_point $net $load_names $areas]
    if {![llength $point]} {
        puts $channel "split of [$net getName] for $reason: no legal point on its wire"
        return 0
    }
    lassign $point x y to_driver to_load
    set line [format "split of %s for %s: %s at (%.1f, %.1f), %.1f um of wire to the driver, %.1f um to the loads %s" \
        [$net getName] $reason $buffer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns $to_driver] [ord::dbu_to_microns $to_load] $load_names]
    puts $line
    puts $channel $line
    insert_buffer -load_pins $load_names -buffer_cell $buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name mend_split -net_name mend_split_net
    return 1
}

# SLEW
# The pins over the limit are grouped by net, and each net with a wire gets
# one repeater for them
proc mend_slew {prefix round buffer areas channel} {
    set block [ord::get_db_block]
    set by_net {}
    foreach {pin ratio} [eco_slew_violators ${prefix}_slew_${round}.rpt] {
        set iterm [mend_load_iterm $pin]
        if {![$iterm isInputSignal]} {
            # An output pin over the limit is its net's driver: its loads are
            # the ones over it, and they are listed too
            continue
        }
        dict lappend by_net [[$iterm getNet] getName] $pin
    }
    set split 0
    dict for {name pins} $by_net {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} continue
        incr split [mend_split $net [lsort -unique $pins] $buffer $areas $channel "slew"]
    }
    return $split
}

# SETUP
# For each endpoint under the margin, the stage of its worst path with the
# longest wire from driver to load is split, if that wire is longer than
# the given length; one split for each endpoint and load pin in a round.
proc mend_setup {corner margin min_length_um buffer areas channel} {
    set min_length [ord::microns_to_dbu $min_length_um]
    set work {}
    foreach end [find_timing_paths -path_delay max -scenes $corner -slack_max $margin \
        -group_path_count 200 -endpoint_path_count 1] {
        set stages {}
        set driver {}
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                set driver {}
                continue
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[llength $driver] && [$iterm isInputSignal]} {
                lappend stages [list [$driver getNet] [get_full_name $pin]]
                set driver {}
            }
        }
        lappend work [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]] $stages
    }
    set split 0
    set done {}
    foreach {endpoint slack stages} $work {
        set longest {}
        set longest_length 0
        foreach stage $stages {
            lassign $stage net load
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
            set length [mend_route_length $net $load]
            if {$length > $longest_length} {
                set longest $stage
                set longest_length $length
            }
        }
        if {![llength $longest] || $longest_length < $min_length} {
            puts $channel [format "setup %.1f ps at %s: no stage with more than %.0f um of wire" $slack $endpoint \
                $min_length_um]
            continue
        }
        lassign $longest net load
        if {$load in $done} continue
        lappend done $load
        incr split [mend_split $net [list $load] $buffer $areas $channel [format "setup %.1f ps at %s" $slack $endpoint]]
    }
    return $split
}

# ROUNDS
# Round 0 measures the input on its own extraction. Each later round splits
# nets for slew and setup, mends hold on the extracted wires as the repair
# stage does, places the new cells with every other cell locked, routes the
# changed nets and measures again.
#
# A round in a session that read its wires from the database does not route
# incrementally: it hands over to a new session that routes every net from
# its guides (eco_request_reroute), and the later rounds route incrementally
# in that session. On det_top_route_8 each route of a session that had read
# its wires stopped on a pin without an access point, in cells far from any
# change: round 1 of the repair stage, round 1 of this stage, and a route of
# two changed nets in a session of its own, which met 462 violations on the
# read wires in its first pass and stopped in its second. Each route in a
# session whose router had routed every net itself ended with no marker
# (rounds 2 and 3 of the repair stage, round 2 of this stage).
proc mend_routed {prefix args} {
    sta::parse_key_args "mend_routed" args \
        keys {-corners -setup_corner -hold_corner -setup_margin -hold_margin -rounds -buffer -hold_buffer
            -min_length -marker_passes -resume -reroute_iterations} flags {}
    sta::check_argc_eq0 "mend_routed" $args
    foreach key {-corners -setup_corner -hold_corner -setup_margin -hold_margin -rounds -buffer -hold_buffer
            -min_length} {
        if {![info exists keys($key)]} {
            error "mend_routed needs $key"
        }
    }
    set marker_passes [expr {[info exists keys(-marker_passes)] ? $keys(-marker_passes) : 3}]
    set reroute_iterations [expr {[info exists keys(-reroute_iterations)] ? $keys(-reroute_iterations) : 20}]
    set areas [mend_legal_areas]
    set own_routes [info exists keys(-resume)]
    if {$own_routes} {
        foreach key {round added resized start} {
            if {![dict exists $keys(-resume) $key]} {
                error "mend_routed: the resumed state has no $key"
            }
        }
        set round [dict get $keys(-resume) round]
        set added [dict get $keys(-resume) added]
        set resized [dict get $keys(-resume) resized]
        set start [dict get $keys(-resume) start]
        set channel [open ${prefix}_rounds.rpt a]
        set markers [eco_reroute $prefix $round $reroute_iterations $channel]
        eco_check_routed $prefix $round $markers $channel
    } else {
        set channel [open ${prefix}_rounds.rpt w]
        set added 0
        set resized 0
        set markers -
        set start [clock seconds]
        set round 0
    }
    while 1 {
        eco_extract $prefix $keys(-corners)
        set figures [eco_figures $keys(-setup_corner) $keys(-hold_corner)]
        eco_record $channel $round $figures $added $resized $markers [expr {[clock seconds] - $start}]
        set clean [expr {[dict get $figures setup] >= 0 && [dict get $figures hold] >= 0
            && [dict get $figures slew] == 0 && [dict get $figures cap] == 0}]
        if {$clean || $round == $keys(-rounds)} break
        incr round
        set start [clock seconds]

        remove_fillers
        set cells [eco_cells]
        set connections [eco_connections]
        global_route -start_incremental
        set slew_splits [mend_slew $prefix $round $keys(-buffer) $areas $channel]
        set setup_splits [mend_setup $keys(-setup_corner) $keys(-setup_margin) $keys(-min_length) $keys(-buffer) \
            $areas $channel]
        set delayed [eco_mend_hold $keys(-hold_corner) $keys(-setup_margin) $keys(-hold_margin) $keys(-hold_buffer)]
        puts $channel [format "round %d splits slew %d setup %d hold delay_cells %d" $round $slew_splits \
            $setup_splits $delayed]
        flush $channel
        if {$slew_splits + $setup_splits + $delayed == 0} {
            global_route -end_incremental
            puts $channel "round $round: nothing to mend on this round's extraction"
            break
        }

        eco_place $cells
        global_route -end_incremental -congestion_report_file ${prefix}_congestion_$round.rpt
        lassign [eco_count_changes $cells] added resized
        set changed [eco_changed_nets $cells $connections]
        set unguided [eco_unguided_nets $changed]
        if {[llength $unguided]} {
            puts $channel "round $round unguided_nets [llength $unguided]: [lrange $unguided 0 9]"
            close $channel
            write_db ${prefix}_failed.odb
            error "round $round: global route left [llength $unguided] changed nets without a guide, first [lindex $unguided 0]"
        }
        set cleared 0
        foreach net $changed {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        puts "round $round: $added cells added, $resized resized, [llength $changed] nets changed, $cleared routed nets cleared"
        if {!$own_routes} {
            eco_request_reroute $prefix $round $added $resized $start $channel \
                "this session read its wires from the database"
        }
        lassign [eco_route $prefix $round {}] status access_pins
        if {[llength $access_pins]} {
            puts $channel "round $round access_pins [llength $access_pins]: [lrange $access_pins 0 9]"
        }
        if {$status eq "stopped"} {
            eco_request_reroute $prefix $round $added $resized $start $channel \
                "the route stopped on [llength $access_pins] pins without access point"
        }
        set markers [eco_mend_markers $prefix $round {} $access_pins $marker_passes $channel]
        if {$markers < 0} {
            eco_request_reroute $prefix $round $added $resized $start $channel \
                "a marker pass's route stopped on a pin without access point"
        } elseif {$markers > 0} {
            eco_request_reroute $prefix $round $added $resized $start $channel \
                "$markers markers left after $marker_passes marker passes"
        }
        eco_check_routed $prefix $round $markers $channel
    }
    if {$clean} {
        puts $channel "clean after round $round"
    } else {
        puts $channel "not clean after $round rounds"
    }
    close $channel
    return $clean
}
