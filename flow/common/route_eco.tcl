# EXTRACTION
# Extraction rewrites every wire in its own order and drops the router's
# patches, so it runs in a session of its own on a written copy of the
# database, and this session's wires stay as routed
proc eco_extract {prefix corners} {
    write_db ${prefix}_extract.odb
    set script [join [list \
        "if {\[catch {" \
        "    read_db ${prefix}_extract.odb" \
        "    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules" \
        "    write_spef $prefix.spef" \
        "} message\]} {puts \$message; exit 1}" \
        "exit 0"] "\n"]
    exec openroad -no_init -log ${prefix}_extract.log << $script > /dev/null
    file delete ${prefix}_extract.odb
    foreach corner $corners {
        read_spef -corner $corner $prefix.spef
    }
}

proc eco_figures {setup_corner hold_corner} {
    return [dict create \
        setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $setup_corner] max]] \
        hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $hold_corner] min]] \
        slew [sta::max_slew_violation_count] \
        cap [sta::max_capacitance_violation_count]]
}

# SNAPSHOTS
proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc eco_connections {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# A net is changed when its pins differ or one of its cells is new, resized,
# moved or turned
proc eco_changed_nets {cells connections} {
    set now [eco_connections]
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![dict exists $now $name]} continue
        if {![dict exists $connections $name] || [dict get $connections $name] ne [dict get $now $name]} {
            lappend changed $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            if {![dict exists $cells $cell] || [dict get $cells $cell] ne $state} {
                lappend changed $net
                break
            }
        }
    }
    return $changed
}

proc eco_count_changes {cells} {
    set added 0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            incr added
        } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    return [list $added $resized]
}

# PLACEMENT
# Only new and resized cells are legalized. Every other placed cell is locked
# for the run, so that no routed cell moves.
proc eco_place {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# HOLD
# repair_timing can leave a few hold endpoints short of the margin (RSZ-0064).
# Each gets one delay cell in front of it per pass, provided its setup slack
# stays clear of the setup margin. Path ends go stale once the timing is
# updated, so their pins and slacks are read before any cell goes in.
proc eco_mend_hold {hold_corner setup_margin hold_margin buffer} {
    set inserted 0
    set kept {}
    foreach pass {1 2 3 4} {
        set short {}
        foreach end [find_timing_paths -path_delay min -scenes $hold_corner -slack_max $hold_margin \
            -group_path_count 1000 -endpoint_path_count 1] {
            lappend short [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
        }
        set mended 0
        foreach {name slack} $short {
            if {$name in $kept} continue
            set setup [get_property [sta::get_port_pin_error pin $name] slack_max]
            if {$setup < $setup_margin + 2 * ($hold_margin - $slack)} {
                puts [format "hold endpoint %s kept at %.1f ps, its setup slack is %.1f ps" $name $slack $setup]
                lappend kept $name
                continue
            }
            # insert_buffer numbers cells and nets from one counter, so they
            # need prefixes of their own: a net named like a cell makes the
            # parasitics reader take the net's nodes for the cell's pins
            insert_buffer -load_pins $name -buffer_cell $buffer -buffer_name eco_hold -net_name eco_hold_net
            incr mended
        }
        if {!$mended} break
        incr inserted $mended
    }
    return $inserted
}

# SLEW
# repair_design works from placement estimates in the rounds below, and a
# routed wire can be longer than its estimate: on det_top_route_5 each pin
# over the limit sat behind an INVx1, BUFx2 or BUFx3 on 80 to 160 um of
# routed wire. Slew is therefore read here with the extracted parasitics.
# A buffer or inverter under eight times the unit drive that drives such a
# net is swapped for the smallest one of its kind and threshold with at least
# twice its drive times the overshoot, and timed again on the same wire; any
# other net gets a repeater for all its loads, on its routed wire where the
# wire splits best (on det_top_route_6 a net that climbs a column channel
# kept 103% of the limit behind a BUFx24 beside its driver).

# Pins over the slew limit, from report_check_types. Any line that is not
# the report's title, header, rule or a violation stops the stage.
proc eco_slew_violators {file} {
    report_check_types -max_slew -violators -digits 1 > $file
    set pins {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin limit slew]} {
            lappend pins $pin [expr {$slew / $limit}]
        } elseif {[string trim $line] ni {"" "max slew"} && ![regexp {^-+$} [string trim $line]]
                  && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} [string trim $line]]} {
            close $channel
            error "unparsed line in $file: $line"
        }
    }
    close $channel
    return $pins
}

# The driving pin of a net: a cell's output, a tile's output or a port
proc eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list [$iterm getInst] $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lassign [$bterm getFirstPinLocation] found x y
            return [list NULL $x $y]
        }
    }
    error "net [$net getName] has no driver"
}

# The smallest cell of the same kind and threshold with at least the given
# drive and more than the cell's own, or "" if there is none. The kit's cells
# of one kind differ only in their drive, the integer after the x; cells with
# a fractional drive are dont_use and are never chosen.
proc eco_stronger_cell {master drive {kinds {INV BUF}}} {
    if {![regexp {^([A-Z0-9]+?)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> kind size flavour]} {
        return ""
    }
    if {$kinds ne "all" && $kind ni $kinds} {
        return ""
    }
    set best ""
    set best_size 0
    foreach cell [get_lib_cells */${kind}x*_$flavour] {
        set name [get_name $cell]
        if {![regexp "^${kind}x(\[0-9\]+)f?_$flavour\$" $name -> candidate]} continue
        if {$candidate < $drive || $candidate <= $size} continue
        if {$best eq "" || $candidate < $best_size} {
            set best $name
            set best_size $candidate
        }
    }
    return $best
}

proc eco_drive {master} {
    set size 0
    regexp {^[A-Z0-9]+?x([0-9]+)f?_} $master -> size
    return $size
}

# Points every micron along a net's routed wire, in dbu
proc eco_route_points {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set step [ord::microns_to_dbu 1.0]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                lassign $last x0 y0
                lassign $point x1 y1
                set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                for {set walked 0} {$walked < $length} {incr walked $step} {
                    set fraction [expr {double($walked) / $length}]
                    lappend points [list [expr {round($x0 + $fraction * ($x1 - $x0))}] \
                        [expr {round($y0 + $fraction * ($y1 - $y0))}]]
                }
            }
            lappend points $point
            set last $point
        }
    }
    return $points
}

# Where a repeater splits a routed net best: the point of its wire, on or
# beside a cell row and clear of the tiles and SRAMs, whose larger distance to the
# driver or to the farthest load is least. A long net that runs round a tile
# then gets its repeater in the channel it climbs, and not beside its driver.
proc eco_repeater_location {net x y} {
    set block [ord::get_db_block]
    # A wire can run beside a channel's rows, between their end and a tile;
    # the legalizer then takes the repeater to the nearest site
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
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found lx ly
            lappend loads [list $lx $ly]
        }
    }
    set best {}
    set best_cost 0
    foreach point [eco_route_points $net] {
        lassign $point px py
        set on_row 0
        foreach box $rows {
            lassign $box x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set on_row 1
                break
            }
        }
        if {!$on_row} continue
        set clear 1
        foreach box $blocks {
            lassign $box x0 y0 x1 y1
            if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set far 0
        foreach load $loads {
            lassign $load lx ly
            set far [expr {max($far, abs($lx - $px) + abs($ly - $py))}]
        }
        set cost [expr {max($far, abs($x - $px) + abs($y - $py))}]
        if {![llength $best] || $cost < $best_cost} {
            set best $point
            set best_cost $cost
        }
    }
    return $best
}

proc eco_mend_slew {prefix round buffer} {
    set block [ord::get_db_block]
    set swapped 0
    set buffered 0
    set beside {}
    foreach pass {1 2 3} {
        # One change a net in a pass, at the net's first pin in the report,
        # which is its worst; the pass after times the change
        set nets {}
        set changed 0
        foreach {pin ratio} [eco_slew_violators ${prefix}_slew_${round}_$pass.rpt] {
            set net [sta::sta_to_db_net [get_net -of_objects [get_pins $pin]]]
            if {[$net getName] in $nets} continue
            lappend nets [$net getName]
            lassign [eco_net_driver $net] inst x y
            # A driver with a repeater on its net waits for the next round's
            # extraction, since the repeater's nets have no wires yet
            set key [expr {$inst eq "NULL" ? "port:[$net getName]" : [$inst getName]}]
            if {$key in $beside} continue
            set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
            set size [eco_drive $master]
            # Up to eight times the unit drive a stronger driver helps; past
            # that the wire's own resistance sets the slew
            set stronger [expr {$size >= 8 ? "" : [eco_stronger_cell $master [expr {int(ceil(2.0 * $size * $ratio))}]]}]
            if {$stronger ne ""} {
                puts [format "slew %.0f%% of the limit at %s: %s %s -> %s" [expr {100 * $ratio}] $pin \
                    [$inst getName] $master $stronger]
                $inst swapMaster [[ord::get_db] findMaster $stronger]
                incr swapped
            } else {
                set location [eco_repeater_location $net $x $y]
                set where "on its route"
                if {![llength $location]} {
                    set location [list $x $y]
                    set where "beside its driver"
                }
                lassign $location rx ry
                puts [format "slew %.0f%% of the limit at %s: %s %s of %s at (%.1f, %.1f)" [expr {100 * $ratio}] \
                    $pin $buffer $where [$net getName] [ord::dbu_to_microns $rx] [ord::dbu_to_microns $ry]]
                insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer \
                    -location [list [ord::dbu_to_microns $rx] [ord::dbu_to_microns $ry]] \
                    -buffer_name eco_slew -net_name eco_slew_net
                lappend beside $key
                incr buffered
            }
            incr changed
        }
        if {!$changed} break
    }
    return [list $swapped $buffered]
}

# SETUP
# repair_timing in the rounds below sees placement estimates too, which on
# det_top_route_6 read the feeder paths across the band some 70 ps kinder than
# the extraction: their slow stages are BUFx3 cells on 40 to 50 fF of routed
# wire. So setup is first mended on the extracted parasitics. For each
# endpoint under the margin, the combinational cells of its worst path are
# swapped one at a time for a stronger twin of the same kind and threshold
# (twice the drive where there is one), and a swap stays only if the endpoint
# gains at least 1 ps and the worst slack of the corner does not fall. A swap
# keeps the cell's place and nets, so the extracted wires stay valid for the
# next try.
proc eco_path_cells {end} {
    set cells {}
    foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        lappend cells [$inst getName]
    }
    return $cells
}

proc eco_mend_setup {setup_corner setup_margin} {
    set block [ord::get_db_block]
    set scene [sta::find_scene $setup_corner]
    set swapped 0
    foreach pass {1 2 3} {
        # Path ends go stale once a cell changes, so every path's cells are
        # read first
        set work {}
        foreach end [find_timing_paths -path_delay max -scenes $setup_corner -slack_max $setup_margin \
            -group_path_count 200 -endpoint_path_count 1] {
            lappend work [get_full_name [$end pin]] [eco_path_cells $end]
        }
        set kept 0
        foreach {name cells} $work {
            set pin [get_pins $name]
            set slack [get_property $pin slack_max]
            foreach cell $cells {
                if {$slack >= $setup_margin} break
                set inst [$block findInst $cell]
                set master [[$inst getMaster] getName]
                set size [eco_drive $master]
                set stronger [eco_stronger_cell $master [expr {2 * $size}] all]
                if {$stronger eq ""} {
                    set stronger [eco_stronger_cell $master [expr {$size + 1}] all]
                }
                if {$stronger eq ""} continue
                set worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
                $inst swapMaster [[ord::get_db] findMaster $stronger]
                set now [get_property $pin slack_max]
                set worst_now [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
                if {$now >= $slack + 1.0 && $worst_now >= $worst - 0.05} {
                    puts [format "setup %.1f -> %.1f ps at %s: %s %s -> %s" $slack $now $name $cell $master $stronger]
                    set slack $now
                    incr kept
                } else {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                }
            }
        }
        incr swapped $kept
        if {!$kept} break
    }
    return $swapped
}

# USEFUL SKEW
# On det_top_route_6 the only setup misses were the store registers of tile
# 5's feeder in the channel between the tile rows. Their north tap clocks
# them about 90 ps before the band's tap clocks the head register that
# launches into them, and every path they launch has more than 390 ps to
# spare. A register that misses the margin, and whose own paths out keep at
# least the reserve, is therefore clocked later: its clock pin goes behind a
# delay buffer of its own, two at most, shared by the registers of one leaf
# net. The data wires stay as routed, where a swapped cell's reroute gave
# back more than the swap gained. Hold into the register is mended on the
# extracted wires afterwards.
#
# The delay stays inside the clock budget: no register of the group may come
# later than the ceiling or farther than the spread after the registers'
# mean, both at the setup corner as the mean of early and late arrival. A
# register clocked late already is left to the setup swaps.
proc eco_clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            return $iterm
        }
    }
    return ""
}

proc eco_clock_arrival {pin clock corner} {
    set arrival [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $arrival $clock $corner]]
}

proc eco_mend_skew {setup_corner setup_margin buffer reserve ceiling spread} {
    # Path ends go stale at the next search, so the ends are read first
    set ends {}
    foreach end [find_timing_paths -path_delay max -scenes $setup_corner -slack_max $setup_margin \
        -group_path_count 200 -endpoint_path_count 1] {
        set iterm [sta::sta_to_db_pin [$end pin]]
        if {$iterm eq "NULL"} continue
        lappend ends [get_full_name [$end pin]] $iterm
    }

    set groups {}
    foreach {data iterm} $ends {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set clock [eco_clock_iterm $inst]
        if {$clock eq "" || [$clock getNet] eq "NULL"} continue
        set launch [find_timing_paths -path_delay max -scenes $setup_corner \
            -from [get_cells -of_objects [sta::get_port_pin_error pin $data]] -group_path_count 1 -endpoint_path_count 1]
        if {[llength $launch]} {
            set spare [sta::time_sta_ui [[lindex $launch 0] slack]]
            if {$spare < $reserve} {
                puts [format "useful skew: %s launches with %.1f ps, under the %.1f ps reserve" $data $spare $reserve]
                continue
            }
        }
        set clock_pin [string range $data 0 [string last / $data]][[$clock getMTerm] getName]
        dict lappend groups [[$clock getNet] getName] [list $clock $clock_pin $data]
    }
    if {![dict size $groups]} {
        return 0
    }

    # The latest a register may be clocked, for each clock
    set latest {}
    foreach name [lmap clock [sta::all_clocks] {get_name $clock}] {
        set mean [mean_clock_arrival $name $setup_corner]
        dict set latest $name [expr {min($ceiling, $mean + $spread)}]
    }

    set inserted 0
    dict for {net members} $groups {
        set step_ps 0.0
        foreach step {1 2} {
            set worst {}
            set room {}
            set arrivals {}
            foreach member $members {
                lappend worst [get_property [sta::get_port_pin_error pin [lindex $member 2]] slack_max]
                set clock [get_name [lindex [get_property [sta::get_port_pin_error pin [lindex $member 1]] clocks] 0]]
                set arrival [eco_clock_arrival [lindex $member 1] $clock $setup_corner]
                lappend arrivals $arrival
                lappend room [expr {[dict get $latest $clock] - $arrival}]
            }
            set worst [tcl::mathfunc::min {*}$worst]
            set room [tcl::mathfunc::min {*}$room]
            if {$worst >= $setup_margin} break
            # The first buffer's own delay stands for the second's
            if {$room < max($step_ps, 25.0)} {
                puts [format "useful skew on %s: %.1f ps of clock budget left, the registers stay as they are" $net $room]
                break
            }
            set pins {}
            foreach member $members {
                lappend pins [lindex $member 1]
            }
            insert_buffer -load_pins $pins -buffer_cell $buffer -buffer_name eco_skew -net_name eco_skew_net
            [[lindex $members 0 0] getNet] setSigType CLOCK
            incr inserted
            set now {}
            set later {}
            foreach member $members arrival $arrivals {
                lappend now [get_property [sta::get_port_pin_error pin [lindex $member 2]] slack_max]
                set clock [get_name [lindex [get_property [sta::get_port_pin_error pin [lindex $member 1]] clocks] 0]]
                lappend later [expr {[eco_clock_arrival [lindex $member 1] $clock $setup_corner] - $arrival}]
            }
            set step_ps [tcl::mathfunc::max {*}$later]
            puts [format "useful skew %d on %s (%d registers): worst %.1f -> %.1f ps, clock %.1f ps later" \
                $step $net [llength $members] $worst [tcl::mathfunc::min {*}$now] $step_ps]
        }
    }
    return $inserted
}

# ROUTING
# An ECO route can stop on a pin without an access point (DRT-1231), also on
# a net that was not changed. The router keeps its own copy of the design from
# one call to the next in a session: after such a stop on an equivalent
# placement of det_top, the next call in the same session began with the
# stopped pass's 736 markers, stopped again on another untouched pin, and a
# third call held at 1,064 markers for 62 passes (runs/det_top_route_mend.rst).
# So a stopped route is not run again here: the round ends in
# eco_request_reroute, which routes every net again in a new session. The
# router may also only warn of such pins and finish with markers around
# them, so the pins that it names are returned with the outcome, routed or
# stopped, and the caller mends the markers (eco_mend_markers).
proc eco_route {prefix round options} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc ${prefix}_drc_$round.rpt -verbose 1 {*}$options
    } message]
    set text [utl::teeStringEnd]
    set pins {}
    foreach {line name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $name
    }
    set pins [lsort -unique $pins]
    if {!$failed} {
        return [list routed $pins]
    }
    if {![llength $pins]} {
        error "detailed route failed: $message"
    }
    return [list stopped $pins]
}

# REROUTE IN A NEW SESSION
# Where the round's route stops, or leaves markers that its passes do not
# clear, every signal net loses its wires and keeps its global-route guides,
# and the database and the round's state are written for a new session of the
# same script, which the stage's driver (flow/common/eco_stage.sh) starts on
# exit status 75. That session reads the router's design afresh and routes
# every net from its guides, as the stage before this one did.
proc eco_request_reroute {prefix round added resized start channel reason} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts $channel "round $round reroute: $reason; $cleared nets lose their wires, keep their guides and are routed again in a new session"
    close $channel
    write_db ${prefix}_reroute.odb
    set state [open ${prefix}_resume.tcl w]
    puts $state "# Written by the repair stage (flow/common/route_eco.tcl) for the session that resumes round $round"
    puts $state [list set eco_resume [dict create round $round added $added resized $resized start $start]]
    close $state
    puts "round $round: $reason, rerouting every net in a new session"
    exit 75
}

# The resumed session's route of every net. The stage before this one cleared
# every marker within eight passes on two placements of det_top; the cap
# leaves room beyond that and ends a route that no longer converges.
proc eco_reroute {prefix round iterations channel} {
    set begin [clock seconds]
    if {[catch {
        detailed_route -output_drc ${prefix}_drc_$round.rpt -verbose 1 -droute_end_iter $iterations
    } message]} {
        puts $channel "round $round reroute stopped: $message"
        close $channel
        error "round $round: the route of every net stopped: $message"
    }
    set markers [detailed_route_num_drvs]
    puts $channel "round $round reroute markers $markers seconds [expr {[clock seconds] - $begin}]"
    flush $channel
    return $markers
}

# The net of an instance pin or a port named as the router names them
proc eco_pin_net {name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
        return [$iterm getNet]
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    return NULL
}

# The signal nets that the router's marker report names as a source. A
# marker between a signal net and a supply rail names both; the rail stays.
proc eco_marker_nets {report} {
    if {![file exists $report]} {
        error "the marker report $report is missing"
    }
    set block [ord::get_db_block]
    set names {}
    set markers 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend names $name
                }
            }
        }
    }
    close $channel
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "the marker report names net $name, which the block does not have"
        }
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        lappend nets $net
    }
    return [list $markers $nets]
}

# Markers left by a round's route are mended, not only reported: the signal
# nets at each marker and the nets of the pins that the router found without
# an access point lose their wires and are routed again, up to `passes` times.
# On an equivalent placement of det_top, round 1's route warned of pins
# without access point on nets that the round had not touched and left
# 1,064 markers around them. Returns the markers left, or -1 where a pass's
# route stopped.
proc eco_mend_markers {prefix round options access_pins passes channel} {
    set markers [detailed_route_num_drvs]
    for {set pass 1} {$markers > 0 && $pass <= $passes} {incr pass} {
        lassign [eco_marker_nets ${prefix}_drc_$round.rpt] reported nets
        if {$reported != $markers} {
            error "round $round: the router counts $markers markers and its report lists $reported"
        }
        foreach name $access_pins {
            set net [eco_pin_net $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        set nets [lsort -unique $nets]
        if {![llength $nets]} {
            puts $channel "round $round marker_pass $pass markers $markers on supply nets only"
            break
        }
        set cleared 0
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        file rename -force ${prefix}_drc_$round.rpt ${prefix}_drc_${round}_before_pass_$pass.rpt
        lassign [eco_route $prefix $round $options] status access_pins
        if {$status eq "stopped"} {
            puts $channel "round $round marker_pass $pass markers $markers nets_rerouted $cleared stopped on [llength $access_pins] pins without access point"
            flush $channel
            return -1
        }
        set left [detailed_route_num_drvs]
        puts $channel "round $round marker_pass $pass markers $markers nets_rerouted $cleared access_pins [llength $access_pins] markers_left $left"
        flush $channel
        set markers $left
    }
    return $markers
}

# OPEN NETS
# The router reports no marker for a net that it leaves without any wire.
# On det_top_route_6 it left 62 such nets, each between two delay cells that
# the hold mend chained in front of one endpoint and the legalizer set in
# abutting rows, and sign-off found them open. Every signal net with two or
# more pins must have a wire.
proc eco_open_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins >= 2 && [$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    return $open
}

# The detailed router leaves a net without a guide unrouted, so every
# changed net with two or more pins must have one before it runs
proc eco_unguided_nets {nets} {
    set unguided {}
    foreach net $nets {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins >= 2 && ![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    }
    return $unguided
}

# A round's route must leave every signal net with two or more pins wired and
# no marker
proc eco_check_routed {prefix round markers channel} {
    set open [eco_open_nets]
    if {[llength $open]} {
        puts $channel "round $round open_nets [llength $open]: [lrange $open 0 9]"
        close $channel
        write_db ${prefix}_failed.odb
        error "round $round: detailed route left [llength $open] nets without a wire, first [lindex $open 0]"
    }
    if {$markers > 0} {
        puts $channel "round $round markers $markers"
        close $channel
        write_db ${prefix}_failed.odb
        error "round $round: detailed route left $markers violations"
    }
}

# ROUNDS
proc eco_record {channel round figures added resized markers seconds} {
    set line [format "round %d setup_ps %.1f hold_ps %.1f slew_pins %d cap_pins %d added %d resized %d markers %s seconds %d" \
        $round [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] [dict get $figures cap] \
        $added $resized $markers $seconds]
    puts $line
    puts $channel $line
    flush $channel
}

# Round 0 measures the routed input. Each later round repairs, places, routes
# and measures again, until the figures are clean or the rounds run out.
proc repair_routed {prefix args} {
    sta::parse_key_args "repair_routed" args \
        keys {-corners -setup_corner -hold_corner -setup_margin -hold_margin -rounds -hold_buffer -slew_buffer
            -route_options -skew_buffer -skew_reserve -skew_ceiling -skew_spread -marker_passes -resume
            -reroute_iterations} flags {-hold_on_extracted}
    sta::check_argc_eq0 "repair_routed" $args
    foreach key {-corners -setup_corner -hold_corner -setup_margin -hold_margin -rounds -hold_buffer -slew_buffer} {
        if {![info exists keys($key)]} {
            error "repair_routed needs $key"
        }
    }
    set route_options [expr {[info exists keys(-route_options)] ? $keys(-route_options) : {}}]
    set marker_passes [expr {[info exists keys(-marker_passes)] ? $keys(-marker_passes) : 3}]
    set setup_margin $keys(-setup_margin)
    set hold_margin $keys(-hold_margin)

    set reroute_iterations [expr {[info exists keys(-reroute_iterations)] ? $keys(-reroute_iterations) : 20}]

    # A resumed session routes every net of the round that asked for it, then
    # goes on with the rounds
    if {[info exists keys(-resume)]} {
        foreach key {round added resized start} {
            if {![dict exists $keys(-resume) $key]} {
                error "repair_routed: the resumed state has no $key"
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
        # Repair aims at the margins, but a round ends the loop once nothing
        # fails, because the router makes full passes over the block however
        # few cells change
        set clean [expr {[dict get $figures setup] >= 0 && [dict get $figures hold] >= 0
            && [dict get $figures slew] == 0 && [dict get $figures cap] == 0}]
        if {$clean || $round == $keys(-rounds)} break
        incr round
        set start [clock seconds]

        # Repair
        # The global router learns of a net only through the database's
        # callbacks while it is in incremental mode, and gives no guide to a
        # net made before that. On det_top_route_6 the delay cells set on the
        # extracted wires came first, and 62 of their nets got no guide and
        # no wire. Incremental mode therefore starts before any edit.
        remove_fillers
        set cells [eco_cells]
        set connections [eco_connections]
        global_route -start_incremental
        lassign [eco_mend_slew $prefix $round $keys(-slew_buffer)] swapped buffered
        puts $channel "round $round slew drivers_swapped $swapped buffers_beside $buffered"
        set skewed 0
        if {[info exists keys(-skew_buffer)]} {
            set skewed [eco_mend_skew $keys(-setup_corner) $setup_margin $keys(-skew_buffer) $keys(-skew_reserve) \
                $keys(-skew_ceiling) $keys(-skew_spread)]
        }
        set upsized [eco_mend_setup $keys(-setup_corner) $setup_margin]
        # At the top hold is mended on the extracted wires too, because the
        # placement estimates move its long clock tree's skew: delay cells go
        # in front of the short endpoints, and their own wires, not extracted
        # yet, count as none, which understates the delay they add. The tile
        # does not take this step; its one round meets hold at sign-off.
        set delayed 0
        if {[info exists flags(-hold_on_extracted)]} {
            set delayed [eco_mend_hold $keys(-hold_corner) $setup_margin $hold_margin $keys(-hold_buffer)]
        }
        puts $channel [format "round %d extracted wires: skew buffers %d setup cells_swapped %d hold delay_cells %d setup_ps %.1f hold_ps %.1f" \
            $round $skewed $upsized $delayed \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $keys(-setup_corner)] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $keys(-hold_corner)] min]]]
        flush $channel

        # On a routed block the resizer takes its trees from the global routes,
        # some of which miss a pin of a net inside one routing cell (RSZ-0074),
        # and its buffer removal crashes. repair_design is given placement
        # estimates for the nets it changes, and setup is repaired by sizing
        # and pin swaps only.
        est::set_parasitics_src placement
        repair_design
        repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup,swap"
        repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
        set mended [eco_mend_hold $keys(-hold_corner) $setup_margin $hold_margin $keys(-hold_buffer)]
        puts "round $round: $mended delay cells in front of hold endpoints"

        # Placement and global route
        eco_place $cells
        global_route -end_incremental -congestion_report_file ${prefix}_congestion_$round.rpt
        lassign [eco_count_changes $cells] added resized

        # Detailed route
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
        lassign [eco_route $prefix $round $route_options] status access_pins
        if {[llength $access_pins]} {
            puts $channel "round $round access_pins [llength $access_pins]: [lrange $access_pins 0 9]"
        }
        if {$status eq "stopped"} {
            eco_request_reroute $prefix $round $added $resized $start $channel \
                "the route stopped on [llength $access_pins] pins without access point"
        }
        set markers [eco_mend_markers $prefix $round $route_options $access_pins $marker_passes $channel]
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
