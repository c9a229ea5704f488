# FLAVOURS
# From the leakiest up. Every flavour has the same footprint and pins, so a
# swap needs no new routing.
set vt_steps {SL L R}
set vt_names {SL SLVT L LVT R RVT}

proc vt_tag_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        return $tag
    }
    return ""
}

proc vt_next {master} {
    set tag [vt_tag_of $master]
    set step [lsearch -exact $::vt_steps $tag]
    if {$step < 0 || $step == [llength $::vt_steps] - 1} {
        return ""
    }
    return [regsub {_(SL|L|R)$} $master _[lindex $::vt_steps [expr {$step + 1}]]]
}

proc vt_previous {master} {
    set step [lsearch -exact $::vt_steps [vt_tag_of $master]]
    return [regsub {_(SL|L|R)$} $master _[lindex $::vt_steps [expr {$step - 1}]]]
}

# LIBERTY LEAKAGE
# The state-free leakage of each cell, in pW, or the mean over its states
# where a cell gives none
proc vt_leakage {corner vts} {
    set table {}
    foreach file [liberty_files $corner $vts] {
        if {[string match *.gz $file]} {
            set text [exec zcat $file]
        } else {
            set channel [open $file]
            set text [read $channel]
            close $channel
        }
        foreach chunk [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?[^")]+"?\s*\)} $text] {
            lappend starts [lindex $chunk 0]
        }
        lappend starts [string length $text]
        foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
            set body [string range $text $start [expr {$end - 1}]]
            regexp {cell\s*\(\s*"?([^")]+)"?\s*\)} $body -> cell
            set plain ""
            set states {}
            foreach {group inside} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $body] {
                if {![regexp {value\s*:\s*"?([-0-9.eE+]+)} $inside -> value]} continue
                if {[regexp {related_pg_pin\s*:\s*"?(\w+)} $inside -> supply] && $supply ne "VDD"} continue
                if {[regexp {when\s*:} $inside]} {
                    lappend states $value
                } else {
                    set plain $value
                }
            }
            if {$plain ne ""} {
                dict set table $cell $plain
            } elseif {[llength $states]} {
                dict set table $cell [expr {[tcl::mathop::+ {*}$states] / double([llength $states])}]
            }
        }
        unset starts
    }
    if {![dict size $table]} {
        error "no leakage read from the $corner Liberty"
    }
    return $table
}

# CELLS LEFT ALONE
# Clock buffers, inverters and gates keep their flavour, so that the tree's
# insertion and skew stay as built
proc vt_clock_cells {} {
    set cells {}
    foreach inst [get_cells *] {
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                dict set cells [[sta::sta_to_db_inst $inst] getName] 1
                break
            }
        }
    }
    return $cells
}

# The cells between the pins and the first or last registers, registers
# included, traced through the database from the nets of the given ports
proc vt_port_cells {ports} {
    set block [ord::get_db_block]
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [[sta::sta_to_db_inst $cell] getName] 1
    }
    set cells {}
    foreach direction {INPUT OUTPUT} {
        set nets {}
        foreach name $ports {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getIoType] eq $direction} {
                lappend nets [$bterm getNet]
            }
        }
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                dict set cells [$inst getName] 1
                if {[dict exists $registers [$inst getName]]} continue
                foreach other [$inst getITerms] {
                    set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $cells
}

# MARGINS
# Worst slack, total negative slack and failing endpoints of setup and hold,
# in ps, over every corner loaded. They come from the path search, which
# after many swaps stays right where a pin's own slack can be left stale
# (scan inputs of flops under case analysis).
proc vt_paths {min_max slack_max} {
    return [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
}

proc vt_margins {} {
    set margins {}
    foreach {check min_max} {setup max hold min} {
        set worst 1e30
        foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
        set tns 0.0
        set failing 0
        foreach path_end [vt_paths $min_max 0] {
            set tns [expr {$tns + [get_property $path_end slack]}]
            incr failing
        }
        dict set margins $check $worst
        dict set margins ${check}_tns $tns
        dict set margins ${check}_failing $failing
    }
    dict set margins slew_failing [sta::max_slew_violation_count]
    dict set margins capacitance_failing [sta::max_capacitance_violation_count]
    return $margins
}

# The closed level's own sign-off figures, in ps
proc vt_signoff_margins {report} {
    if {![file readable $report]} {
        error "$report is missing: the closed design needs its sign-off run first"
    }
    set figures [exec python3 -c {
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
print(figures["setup_slack_ns"] * 1e3, figures["hold_slack_ns"] * 1e3)
} $report]
    return [list setup [lindex $figures 0] hold [lindex $figures 1]]
}

# Each check's floor is the closed level's worst slack, by this timer or by
# its sign-off run, whichever is higher, or zero where both are negative.
# The two can differ: on the closed tile this timer puts a port path 1.1 ps
# under sign-off's worst slack. Endpoints already under a floor at the start
# are held to their own slack.
proc vt_floors {closed signoff} {
    set floors {}
    foreach {check min_max} {setup max hold min} {
        set floor [expr {max([dict get $closed $check], [dict get $signoff $check], 0.0)}]
        dict set floors $check $floor
        dict set floors under $check {}
        foreach path_end [vt_paths $min_max [expr {$floor - 0.01}]] {
            dict set floors under $check [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
        }
    }
    return $floors
}

proc vt_pin_slack {pin min_max} {
    set slack [get_property $pin slack_$min_max]
    if {![string is double -strict $slack]} {
        return 1e30
    }
    return $slack
}

proc vt_pins_hold {pins floors} {
    foreach pin $pins {
        if {[vt_pin_slack $pin max] < [dict get $floors setup] - 0.01} {
            return 0
        }
        if {[vt_pin_slack $pin min] < [dict get $floors hold] - 0.01} {
            return 0
        }
    }
    return 1
}

# A swap changes the cell's own arcs and the load on the drivers of its
# inputs. A register's clock pin loads its clock net too, so every register
# on that net is watched as well.
proc vt_watched {inst registers} {
    set pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin]} {
            if {[dict exists $registers [get_full_name $inst]]} {
                foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
                    if {[get_property $load direction] ne "input"} continue
                    foreach other [get_pins -of_objects [get_cells -of_objects $load]] {
                        if {![sta::is_clock $other]} {
                            lappend pins $other
                        }
                    }
                }
            }
            continue
        }
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers]} {
            lappend pins {*}$drivers
        } else {
            lappend pins {*}[get_pins -of_objects $net]
        }
    }
    return $pins
}

# SWAPS
# Cells go up one flavour in batches, the largest saving first, and the timer
# updates once a batch. The pins of each swapped cell and the outputs of its
# drivers are watched, and a path search then finds any path left under its
# floor, which a pin's own slack can miss after a flop swap. The cells to
# blame go back and are tried again in smaller batches, down to one at a
# time. Below batches of 16 each try costs a timer update and a path search,
# so only steps that save 1 nW or more at TT (from SLVT, and the larger LVT
# cells) get there.
proc vt_own_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [expr {min($slack, [vt_pin_slack $pin max])}]
    }
    return $slack
}

# The cells that a path could have been slowed by: those on it, the other
# loads of its nets, and the registers on the clock nets of its ends
proc vt_path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            foreach load [get_pins -of_objects $net] {
                dict set cells [get_cells -of_objects $load] 1
            }
        }
    }
    foreach end [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        if {[get_property $end is_port]} continue
        foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
            if {![sta::is_clock $pin]} continue
            foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
                dict set cells [get_cells -of_objects $load] 1
            }
        }
    }
    return $cells
}

# Paths under their floor, but for those that were under it at the start
# and kept their slack, each with its ends, slack and the cells near it. A
# path search frees the paths of the one before, so each is read at once.
proc vt_under {floors} {
    set under {}
    foreach {check min_max} {setup max hold min} {
        foreach path_end [vt_paths $min_max [expr {[dict get $floors $check] - 0.01}]] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            set slack [get_property $path_end slack]
            if {[dict exists $floors under $check $endpoint] &&
                $slack >= [dict get $floors under $check $endpoint] - 0.01} continue
            lappend under [list [get_full_name [get_property $path_end startpoint]] $endpoint $slack \
                [vt_path_cells $path_end]]
        }
    }
    return $under
}

# The swapped cells to blame for paths under their floor. Where no swapped
# cell lies near such a path, all are blamed.
proc vt_blame {swapped floors} {
    set blamed {}
    foreach path [vt_under $floors] {
        set near 0
        dict for {inst unused} [lindex $path 3] {
            if {[dict exists $swapped $inst]} {
                dict set blamed $inst 1
                set near 1
            }
        }
        if {!$near} {
            return [dict keys $swapped]
        }
    }
    return [dict keys $blamed]
}

proc vt_try {batch floors registers} {
    set masters {}
    foreach entry $batch {
        lassign $entry saving inst next
        if {[vt_own_slack $inst] >= [dict get $floors setup] + 1.0} {
            dict set masters $inst [list [get_property $inst ref_name] $next]
        }
    }
    dict for {inst pair} $masters {
        replace_cell $inst [lindex $pair 1]
    }
    set watched {}
    dict for {inst pair} $masters {
        dict set watched $inst [vt_watched $inst $registers]
    }
    set reverted {}
    while {1} {
        set failing {}
        dict for {inst pins} $watched {
            if {![vt_pins_hold $pins $floors]} {
                lappend failing $inst
            }
        }
        if {![llength $failing]} {
            set failing [vt_blame $watched $floors]
        }
        if {![llength $failing]} break
        foreach inst $failing {
            replace_cell $inst [lindex [dict get $masters $inst] 0]
            dict unset watched $inst
            lappend reverted $inst
        }
    }
    return [list [dict keys $watched] $reverted [dict size $masters]]
}

proc vt_rank {cells leakage} {
    set ranked {}
    foreach inst $cells {
        set master [get_property $inst ref_name]
        set next [vt_next $master]
        if {$next eq "" || ![dict exists $leakage $master] || ![dict exists $leakage $next]} continue
        lappend ranked [list [expr {[dict get $leakage $master] - [dict get $leakage $next]}] $inst $next]
    }
    return [lsort -real -decreasing -index 0 $ranked]
}

# Returns each swapped cell's original master. Batches shrink down to the
# given smallest size.
proc vt_recover {floors kept leakage log {smallest 1}} {
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set cells {}
    foreach inst [get_cells *] {
        if {[vt_next [get_property $inst ref_name]] ne "" && ![dict exists $kept [[sta::sta_to_db_inst $inst] getName]]} {
            lappend cells $inst
        }
    }
    set original {}
    set channel [open $log w]
    puts $channel [format "floors: setup %.2f ps, hold %.2f ps" [dict get $floors setup] [dict get $floors hold]]
    for {set round 1} {[llength $cells]} {incr round} {
        set pending [vt_rank $cells $leakage]
        set cells {}
        for {set size 1024} {[llength $pending]} {set size [expr {max($smallest, $size / 8)}]} {
            set started [clock seconds]
            set retry {}
            set tried 0
            set taken 0
            for {set first 0} {$first < [llength $pending]} {incr first $size} {
                set batch [lrange $pending $first [expr {$first + $size - 1}]]
                lassign [vt_try $batch $floors $registers] moved reverted count
                incr tried $count
                incr taken [llength $moved]
                foreach inst $moved {
                    set master [vt_previous [get_property $inst ref_name]]
                    if {![dict exists $original $inst]} {
                        dict set original $inst $master
                    }
                    lappend cells $inst
                }
                foreach entry $batch {
                    if {[lindex $entry 1] in $reverted} {
                        lappend retry $entry
                    }
                }
            }
            puts $channel [format "round %d, batches of %d: %d ranked, %d tried, %d swapped, %d back, %d s" $round $size \
                [llength $pending] $tried $taken [llength $retry] [expr {[clock seconds] - $started}]]
            flush $channel
            if {$size == $smallest} break
            set pending $retry
            if {$size <= 16} {
                set pending [lmap entry $pending {expr {[lindex $entry 0] >= 1000.0 ? $entry : [continue]}}]
            }
        }
        lassign [vt_electrical $original $channel] original undone
        set cells [lmap inst $cells {expr {[dict exists $undone $inst] ? [continue] : $inst}}]
    }
    close $channel
    return $original
}

# Slew and capacitance limits are checked after each round. Where a net
# breaks one, its driver goes back a step if it was swapped, and stays there.
proc vt_electrical {original channel} {
    set undone {}
    for {set pass 1} {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} {incr pass} {
        utl::redirectStringBegin
        report_check_types -max_slew -max_capacitance -violators
        set text [utl::redirectStringEnd]
        set reverted 0
        foreach line [split $text \n] {
            if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set inst [get_cells -of_objects $driver]
                set master [get_property $inst ref_name]
                if {![dict exists $original $inst] || [dict get $original $inst] eq $master} continue
                set back [vt_previous $master]
                replace_cell $inst $back
                if {$back eq [dict get $original $inst]} {
                    dict unset original $inst
                }
                dict set undone $inst 1
                incr reverted
            }
        }
        puts $channel "electrical pass $pass: $reverted swaps undone"
        if {!$reverted} break
    }
    return [list $original $undone]
}

# FILL
# The filler placer gives each run of fillers the flavour of the cell on its
# left, so that no implant is left a filler wide. The runs follow their cells'
# new flavours the same way.
proc vt_filler_runs {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs {}
    dict for {y row} $rows {
        set left ""
        set edge ""
        set run {}
        foreach entry [lsort -integer -index 0 $row] {
            lassign $entry x_min x_max inst
            if {[string match FILLER* [[$inst getMaster] getName]]} {
                if {![llength $run] && $x_min != $edge} {
                    set left ""
                }
                lappend run $inst
            } else {
                if {[llength $run] && $left ne ""} {
                    lappend runs [list $left $run]
                }
                set left $inst
                set run {}
            }
            set edge $x_max
        }
        if {[llength $run] && $left ne ""} {
            lappend runs [list $left $run]
        }
    }
    return $runs
}

proc vt_follow_fill {} {
    set changed 0
    foreach entry [vt_filler_runs] {
        lassign $entry left run
        set tag [vt_tag_of [[$left getMaster] getName]]
        if {$tag eq ""} continue
        foreach filler $run {
            set master [[$filler getMaster] getName]
            if {[vt_tag_of $master] eq $tag} continue
            $filler swapMaster [[ord::get_db] findMaster [regsub {_(SL|L|R)$} $master _$tag]]
            incr changed
        }
    }
    return $changed
}

proc vt_check_fill {} {
    set wrong 0
    foreach entry [vt_filler_runs] {
        lassign $entry left run
        set tag [vt_tag_of [[$left getMaster] getName]]
        foreach filler $run {
            if {$tag ne "" && [vt_tag_of [[$filler getMaster] getName]] ne $tag} {
                if {$wrong < 10} {
                    puts "filler [$filler getName] is not of the flavour of [$left getName] on its left"
                }
                incr wrong
            }
        }
    }
    if {$wrong} {
        error "$wrong fillers differ in flavour from the cell on their left"
    }
}

# VT MIX
# Standard cells by count, counted as the target script counts them: fill,
# decap, taps, antenna diodes and ties left out. Fillers and ties are given
# apart.
proc vt_mix {} {
    set mix {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        set type [$master getType]
        if {[string match FILLER* $name] || [string match DECAP* $name]} {
            set kind fill
        } elseif {[string match TAPCELL* $name] || $type in {CORE_WELLTAP CORE_ANTENNACELL}} {
            set kind tap
        } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
            set kind tie
        } else {
            set kind cell
        }
        set tag [vt_tag_of $name]
        dict incr mix "$kind [expr {$tag eq "" ? "other" : [dict get $::vt_names $tag]}]"
    }
    return $mix
}

# TT LEAKAGE
# From report_power at the given corner, in mW, for all and for macros
proc vt_leakage_power {corner} {
    utl::redirectStringBegin
    report_power -corner $corner -digits 6
    set text [utl::redirectStringEnd]
    set power {}
    foreach line [split $text \n] {
        if {[regexp {^(Total|Macro)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group leakage]} {
            dict set power [string tolower $group] [expr {$leakage * 1e3}]
        }
    }
    if {[dict size $power] != 2} {
        error "report_power at $corner gave no leakage for the total and the macros"
    }
    return $power
}

# REPORT
proc vt_mix_lines {mix} {
    set cells 0
    foreach vt {SLVT LVT RVT} {
        set count($vt) [expr {[dict exists $mix "cell $vt"] ? [dict get $mix "cell $vt"] : 0}]
        incr cells $count($vt)
    }
    set lines {}
    foreach vt {SLVT LVT RVT} {
        lappend lines [list $vt $count($vt) [expr {$cells ? 100.0 * $count($vt) / $cells : 0.0}]]
    }
    return [list $cells $lines]
}

proc vt_write_report {file level before after margins_before margins_after floors swapped fill_changed macro_note} {
    set channel [open $file w]
    puts $channel "$level leakage recovery"
    puts $channel ""
    puts $channel "Vt mix of standard cells by count; fill, taps and ties are left out and given below"
    lassign [vt_mix_lines [dict get $before mix]] cells_before lines_before
    lassign [vt_mix_lines [dict get $after mix]] cells_after lines_after
    puts $channel [format "%-6s %10s %8s %10s %8s" flavour before share after share]
    foreach old $lines_before new $lines_after {
        puts $channel [format "%-6s %10d %7.1f%% %10d %7.1f%%" [lindex $old 0] [lindex $old 1] [lindex $old 2] \
            [lindex $new 1] [lindex $new 2]]
    }
    puts $channel [format "%-6s %10d %8s %10d" cells $cells_before "" $cells_after]
    foreach kind {fill tap tie} {
        foreach vt {SLVT LVT RVT} {
            set old [expr {[dict exists $before mix "$kind $vt"] ? [dict get $before mix "$kind $vt"] : 0}]
            set new [expr {[dict exists $after mix "$kind $vt"] ? [dict get $after mix "$kind $vt"] : 0}]
            if {$old || $new} {
                puts $channel [format "%-6s %10d %8s %10d   (%s, not counted)" $vt $old "" $new $kind]
            }
        }
    }
    puts $channel ""
    puts $channel "Leakage at TT from report_power, mW"
    set own_before [expr {[dict get $before leakage total] - [dict get $before leakage macro]}]
    set own_after [expr {[dict get $after leakage total] - [dict get $after leakage macro]}]
    puts $channel [format "%-28s %10.5f %10.5f  %5.1f%% saved" "standard cells" $own_before $own_after \
        [expr {100.0 * ($own_before - $own_after) / $own_before}]]
    if {$macro_note ne ""} {
        puts $channel [format "%-28s %10.5f %10.5f  %s" "macros" [dict get $before leakage macro] \
            [dict get $after leakage macro] $macro_note]
        puts $channel [format "%-28s %10.5f %10.5f" "total" [dict get $before leakage total] [dict get $after leakage total]]
    }
    puts $channel ""
    puts $channel [format "Margins kept: setup slack at least %.2f ps, hold slack at least %.2f ps, the closed design's worst by sign-off or this timer" \
        [dict get $floors setup] [dict get $floors hold]]
    puts $channel "Endpoints under these at the start, held to their own slack: [dict size [dict get $floors under setup]] setup, [dict size [dict get $floors under hold]] hold"
    puts $channel [format "%-28s %10s %10s" "" before after]
    foreach {key label} {setup "worst setup slack, ps" setup_tns "setup TNS, ps" setup_failing "failing setup endpoints"
                         hold "worst hold slack, ps" hold_tns "hold TNS, ps" hold_failing "failing hold endpoints"
                         slew_failing "slew limit violations" capacitance_failing "capacitance limit violations"} {
        set form [expr {[string match *_failing $key] ? "%-28s %10d %10d" : "%-28s %10.2f %10.2f"}]
        puts $channel [format $form $label [dict get $margins_before $key] [dict get $margins_after $key]]
    }
    puts $channel ""
    set steps {}
    dict for {inst master} $swapped {
        dict incr steps "[dict get $::vt_names [vt_tag_of $master]] to [dict get $::vt_names [vt_tag_of [get_property $inst ref_name]]]"
    }
    puts $channel "cells swapped: [dict size $swapped] ([join [lmap {step cells} $steps {format "%d %s" $cells $step}] ", "]), fillers following them: $fill_changed"
    close $channel
    puts [exec cat $file]
}

# After extraction no path may be under its floor
proc vt_check_floors {floors} {
    set under [vt_under $floors]
    foreach path [lrange $under 0 9] {
        puts [format "under its floor: %s to %s, slack %.2f ps" {*}[lrange $path 0 2]]
    }
    if {[llength $under]} {
        error "[llength $under] paths fell under their floors of [format "%.2f ps setup, %.2f ps hold" \
            [dict get $floors setup] [dict get $floors hold]]"
    }
}

# The extracted design may lose no margin against the closed one
proc vt_check_margins {closed now} {
    set lost {}
    foreach check {setup hold} {
        if {[dict get $now $check] < [dict get $closed $check] - 0.05} {
            lappend lost [format "worst %s slack %.2f ps, was %.2f ps" $check [dict get $now $check] [dict get $closed $check]]
        }
        if {[dict get $now ${check}_tns] < [dict get $closed ${check}_tns] - 0.05} {
            lappend lost [format "%s TNS %.2f ps, was %.2f ps" $check [dict get $now ${check}_tns] [dict get $closed ${check}_tns]]
        }
    }
    foreach check {setup_failing hold_failing slew_failing capacitance_failing} {
        if {[dict get $now $check] > [dict get $closed $check]} {
            lappend lost "[dict get $now $check] $check, was [dict get $closed $check]"
        }
    }
    if {[llength $lost]} {
        error "the recovered design lost margin: [join $lost {; }]"
    }
}
