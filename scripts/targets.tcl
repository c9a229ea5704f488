source flow/common/platform.tcl

set level $::env(LEVEL)
set odb $::env(ODB)
set table $::env(TABLE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set recovered [expr {[info exists ::env(VT_STAGE)] && $::env(VT_STAGE) eq "recovered"}]
set place_report [expr {[info exists ::env(PLACE_REPORT)] ? $::env(PLACE_REPORT) : ""}]

# TARGETS
# The tile is sized at 56% and may move 6 points either way through repair.
# The tile keeps about 300 ps of insertion. The top's registers are clocked
# after the tile pins by the tile's own insertion, about 640 ps in all at SS,
# and every register must stay within sign-off's port skew of the mean. The
# Vt shares bind only after leakage recovery.
set targets {
    det_tile {
        utilization {56 50 62}
        insertion_ps 300
    }
    det_top {
        max_channel 10.0
        channels 8
        insertion_ps 700
        spread_ps 58.8
    }
}
set slvt_most 25.0
set rvt_least 30.0
set corners {SS FF}
set vts {LVT RVT SLVT}
set macros [expr {$level eq "det_top" ? {fakeram7_2048x39 fakeram_256x64} : {}}]
set target [dict get $targets $level]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
set rows {}
proc row {name target measured verdict} {
    lappend ::rows [list $name $target $measured $verdict]
}
proc judge {passed name} {
    if {$passed} {
        return pass
    }
    fail $name
    return FAIL
}

# INPUTS
set inputs [list $odb constraints/$level.func.sdc]
if {$spef ne ""} {
    lappend inputs $spef
}
if {$level eq "det_top"} {
    set floorplan_log $::env(FLOORPLAN_LOG)
    set tile_views $::env(TILE_VIEWS)
    lappend inputs $floorplan_log
    foreach corner $corners {
        lappend inputs $tile_views/det_tile_$corner.lib
    }
}
foreach corner $corners {
    lappend inputs {*}[liberty_files $corner $vts] {*}[macro_views $corner $macros]
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
if {[llength $failures]} {
    error "targets: [llength $failures] inputs missing for $level"
}

# The floorplan check prints the channel widths between the macros' own boxes,
# the tile rows' channels first, then the one between the rows and last the one
# above the SRAM strip. A log without that line is from a check that stopped.
if {$level eq "det_top"} {
    set widths ""
    set channel [open $floorplan_log]
    while {[gets $channel line] >= 0} {
        regexp {^channels: ([0-9. -]+) um$} $line -> widths
    }
    close $channel
    if {$widths eq ""} {
        fail "$floorplan_log has no channel widths"
        error "targets: the floorplan check did not finish"
    }
}

define_corners {*}$corners
foreach corner $corners {
    foreach file [concat [liberty_files $corner $vts] [macro_views $corner $macros]] {
        read_liberty -corner $corner $file
    }
    if {$level eq "det_top"} {
        read_liberty -corner $corner $tile_views/det_tile_$corner.lib
    }
}
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "targets: $odb holds [$block getName], not $level"
}

# CELLS
# Fill and decap (both CORE SPACER in the kit), taps and antenna diodes are
# left out of the cell area, and ties are also left out of the Vt counts.
# Macros are not standard cells.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set ties {CORE_TIEHIGH CORE_TIELOW}
set cell_area 0.0
set counts {}
set left_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} continue
    if {$type in $physical || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        dict incr left_out $type
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {$type in $ties} {
        dict incr left_out $type
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
    } else {
        dict incr counts other
    }
}
set cells [tcl::mathop::+ 0 {*}[dict values $counts]]
set kinds {CORE_SPACER "fill and decap" CORE_WELLTAP taps CORE_ANTENNACELL "antenna diodes" CORE_TIEHIGH "tie-high" CORE_TIELOW "tie-low"}
set excluded [join [lmap {type count} $left_out {format "%d %s" $count [dict get $kinds $type]}] ", "]

# UTILIZATION
# The target counts as floorplanning does, the synthesized and scan cells
# over the core at placement, from the placement stage's report. The final
# figure, with the clock tree and repair, stands beside it.
if {[dict exists $target utilization]} {
    set placed ""
    if {![file readable $place_report]} {
        fail "$place_report is missing"
    } else {
        set channel [open $place_report]
        regexp -line {^utilization_pct ([0-9.]+)$} [read $channel] -> placed
        close $channel
        if {$placed eq ""} {
            fail "$place_report has no utilization_pct line"
        }
    }
    lassign [dict get $target utilization] planned low high
    if {$placed eq ""} {
        row "utilization at placement" "$planned% ($low to $high%)" "not measured" FAIL
    } else {
        row "utilization at placement" "$planned% ($low to $high%)" "$placed%" \
            [judge [expr {$placed >= $low && $placed <= $high}] [format "utilization at placement %s%% outside %s to %s%%" $placed $low $high]]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
    row "utilization, final" "-" [format %.1f%% $utilization] -
}

# CHANNELS
if {[dict exists $target max_channel]} {
    set limit [dict get $target max_channel]
    if {[llength $widths] != [dict get $target channels]} {
        fail "the floorplan check's log holds [llength $widths] channel widths, not [dict get $target channels]"
        row "channels between tiles" "<= $limit um" "not measured" FAIL
        row "channel above the SRAM strip" "<= $limit um" "not measured" FAIL
    } else {
        set between [lrange $widths 0 end-1]
        set strip [lindex $widths end]
        set widest [tcl::mathfunc::max {*}$between]
        row "channels between tiles" "<= $limit um" "[tcl::mathfunc::min {*}$between] to $widest um" \
            [judge [expr {$widest <= $limit}] "a channel between tiles is $widest um wide, more than $limit um"]
        row "channel above the SRAM strip" "<= $limit um" "$strip um" \
            [judge [expr {$strip <= $limit}] "the channel above the SRAM strip is $strip um wide, more than $limit um"]
    }
}

# CLOCK
if {$spef ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set parasitics $spef
} else {
    set_platform_rc
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

proc spread {times} {
    set ps [lmap time $times {expr {$time * 1e12}}]
    set mean [expr {[tcl::mathop::+ {*}$ps] / [llength $ps]}]
    return [list [tcl::mathfunc::min {*}$ps] $mean [tcl::mathfunc::max {*}$ps]]
}
proc latency_row {name pins corner {limit ""} {spread_limit ""}} {
    set times [dict values [dict map {pin found} $pins {dict get $found $corner}]]
    lassign [spread $times] least mean most
    set measured [format "%.1f / %.1f / %.1f ps, skew %.1f ps, %d pins" $least $mean $most [expr {$most - $least}] [llength $times]]
    if {$limit eq ""} {
        row "$name, $corner" "-" $measured -
    } else {
        row "$name, $corner" "insertion <= $limit ps" $measured \
            [judge [expr {$most <= $limit}] [format "%s at %s has %.1f ps of insertion, more than %s ps" $name $corner $most $limit]]
    }
    if {$spread_limit ne ""} {
        set off [expr {max($most - $mean, $mean - $least)}]
        row "$name, $corner, farthest from the mean" "<= $spread_limit ps" [format "%.1f ps" $off] \
            [judge [expr {$off <= $spread_limit}] [format "%s at %s has a register %.1f ps from the mean, more than %s ps" $name $corner $off $spread_limit]]
    }
}

# Latency is the midway between the early and late arrival of the active edge
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend blocks [[$inst getMaster] getName] $inst
    }
}
set registers [::clock_arrival::latencies [dict keys $blocks]]
if {![dict exists $registers det_clk]} {
    fail "det_clk reaches no register"
} else {
    foreach corner $corners {
        latency_row "det_clk latency at registers" [dict get $registers det_clk] $corner \
            [expr {$corner eq "SS" ? [dict get $target insertion_ps] : ""}] \
            [expr {[dict exists $target spread_ps] ? [dict get $target spread_ps] : ""}]
    }
}
if {[dict exists $registers ring_clk]} {
    foreach corner $corners {
        latency_row "ring_clk latency at registers" [dict get $registers ring_clk] $corner
    }
}

# Macro clock pins are no registers of the tree and are measured one by one
foreach {master clock_pin} {det_tile det_clk fakeram7_2048x39 clk fakeram_256x64 clk} {
    if {![dict exists $blocks $master]} continue
    set pins {}
    foreach inst [dict get $blocks $master] {
        set pin [get_pins [$inst getName]/$clock_pin]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $found det_clk]} {
            fail "det_clk does not reach [$inst getName]/$clock_pin"
            continue
        }
        dict set pins [$inst getName] [dict get $found det_clk]
    }
    if {[dict size $pins]} {
        foreach corner $corners {
            latency_row "det_clk latency at $master $clock_pin pins" $pins $corner
        }
    }
}

# The tile's Liberty folds its own insertion into its det_clk arcs, so those
# are noted beside the pin latencies
if {[dict exists $blocks det_tile]} {
    set tile [[lindex [dict get $blocks det_tile] 0] getName]
    utl::redirectStringBegin
    report_edges -from [get_pins $tile/det_clk]
    set text [utl::redirectStringEnd]

    # Each arc gives a minimum and a maximum at every corner, in the order the
    # corners were defined
    set arcs {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^det_clk -> \S+ (.*)$} $line -> role]} {
            set kind [expr {[string match *setup* $role] ? "setup" : [string match *hold* $role] ? "hold" : "clock to output"}]
        } elseif {$kind ne "" && [regexp {^\s+[v^] -> [v^] (\S+)$} $line -> values]} {
            set values [split $values :]
            if {[llength $values] != 2 * [llength $corners]} {
                fail "cannot read the tile's det_clk arcs at '$line'"
                continue
            }
            foreach corner $corners {
                set known [expr {[dict exists $arcs $kind $corner] ? [dict get $arcs $kind $corner] : {}}]
                dict set arcs $kind $corner [concat $known [lrange $values 0 1]]
                set values [lrange $values 2 end]
            }
        }
    }
    foreach kind {"clock to output" setup hold} {
        foreach corner $corners {
            if {![dict exists $arcs $kind $corner]} {
                fail "the tile's Liberty gives no det_clk $kind arc at $corner"
                continue
            }
            set values [dict get $arcs $kind $corner]
            row "det_tile Liberty, det_clk $kind arcs, $corner" "-" \
                [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] -
        }
    }
}

# VT MIX
# Shares of standard cells by count. Until leakage recovery has run, the Vt
# rows are reported against the later targets and do not fail the run.
if {[dict exists $counts other]} {
    fail "[dict get $counts other] standard cells are of no known Vt flavour"
}
foreach vt $vts {
    set share($vt) [expr {$cells ? 100.0 * ([dict exists $counts $vt] ? [dict get $counts $vt] : 0) / $cells : 0.0}]
}
proc vt_row {vt relation limit} {
    set met [expr "$::share($vt) $relation $limit"]
    set measured [format "%.1f%%" $::share($vt)]
    if {$::recovered} {
        set verdict [judge $met [format "%s share %.1f%% of %d cells, not %s %s%%" $vt $::share($vt) $::cells $relation $limit]]
    } else {
        set verdict [expr {$met ? "pass" : "fail (baseline, before recovery)"}]
    }
    row "$vt share of standard cells" "$relation $limit%" $measured $verdict
}
vt_row SLVT <= $slvt_most
vt_row RVT >= $rvt_least
row "LVT share of standard cells" "-" [format "%.1f%%" $share(LVT)] -

# TABLE
set channel [open $table w]
puts $channel "$level targets from $odb"
puts $channel "utilization: standard-cell area, ties included, over the core area"
puts $channel "Vt shares: by count of $cells standard cells, left out $excluded"
if {$level eq "det_top"} {
    puts $channel "channels: from the floorplan check in $floorplan_log"
}
puts $channel "clock latency: func constraints, propagated clocks, parasitics $parasitics"
puts $channel "latency figures: min / mean / max over the pins, and skew as max - min"
puts $channel ""
set width [tcl::mathfunc::max {*}[lmap entry $rows {string length [lindex $entry 0]}]]
set target_width [tcl::mathfunc::max {*}[lmap entry $rows {string length [lindex $entry 1]}]]
set measured_width [tcl::mathfunc::max {*}[lmap entry $rows {string length [lindex $entry 2]}]]
puts $channel [format "%-*s  %-*s  %-*s  %s" $width target $target_width limit $measured_width measured result]
foreach entry $rows {
    lassign $entry name limit measured verdict
    puts $channel [format "%-*s  %-*s  %-*s  %s" $width $name $target_width $limit $measured_width $measured $verdict]
}
close $channel

if {[llength $failures]} {
    error "targets: [llength $failures] failures on $level"
}
puts "targets: $level meets its targets"
