source flow/common/platform.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set tile_out $::env(TILE_OUT)
set top_out $::env(TOP_OUT)
set report $::env(REPORT)
set summary $::env(SUMMARY)
set work [file dirname $report]
set development [expr {[info exists ::env(ALLOW_UNANNOTATED)] && $::env(ALLOW_UNANNOTATED) eq "1"}]

# SS is the setup corner and FF the hold corner
set sides {SS max FF min}
set tile_count 8
set tile_pattern {g_tile\[%d\].u_tile}

# A loaded driver is counted when its net has no parasitics or only part of
# them. Both levels are extracted whole, so such a net is a fault of the
# extraction or of the names across the tile pins, and only a handful pass.
set unannotated_limit 10

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc stop_on_failures {} {
    if {[llength $::failures]} {
        error "flat timing $::mode $::corner: [llength $::failures] failures"
    }
}
proc spef_divider {file} {
    set channel [open $file]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
    }
    close $channel
    return $divider
}

# INPUTS
if {![dict exists $sides $corner]} {
    fail "corner $corner is neither SS nor FF"
}
stop_on_failures
set side [dict get $sides $corner]
set vts {LVT RVT SLVT}
set macros {fakeram7_2048x39 fakeram_256x64}
set netlists [list $top_out/layout/final.v $tile_out/layout/final.v]
set spefs [list $top_out/parasitics/$corner.spef $tile_out/parasitics/$corner.spef]
set sdc constraints/det_top.$mode.sdc
set libraries [concat [liberty_files $corner $vts] [macro_views $corner $macros]]
foreach file [concat $netlists [list $sdc] $libraries] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
set missing_spefs [lmap file $spefs {expr {[file readable $file] ? [continue] : $file}}]
set annotated [expr {[llength $missing_spefs] == 0}]
if {!$annotated && !$development} {
    fail "no parasitics at [join $missing_spefs {, }], and an unannotated run counts as no run"
}
stop_on_failures

# LIBERTY
# The kit's views warn once for every timing group on an output pin
suppress_msg 1212

# A clock gate held open by SE, as in shift, passes no rising edge in OpenSTA,
# because the condition on its falling arc disables the default arc. The
# run-time copies of the sequential views drop that condition.
file mkdir $work/liberty
foreach file $libraries {
    if {[string match *_SEQ_* [file tail $file]]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
            set file $work/liberty/[file tail $file]
            set channel [open $file w]
            puts -nonewline $channel $text
            close $channel
        }
    }
    read_liberty $file
}

# NETLISTS
foreach file $netlists {
    read_verilog $file
}
catch {link_design -no_black_boxes det_top}
if {[catch {get_cells -quiet *}]} {
    fail "det_top does not link, a module or cell above has no view"
}
stop_on_failures
set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
    set name [format $tile_pattern $index]
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
        fail "no tile instance [string map {\\ {}} $name]"
    } elseif {![llength [get_cells -quiet $name/*]]} {
        fail "tile instance [string map {\\ {}} $name] is empty after linking"
    } else {
        lappend tiles $cell
    }
}
stop_on_failures

# PARASITICS
# The top's SPEF is read once and the tile's once per instance. A flat layout
# whose names hold a slash is written with another divider, which must be set
# while the file is read.
proc read_parasitics {file args} {
    sta::set_path_divider [spef_divider $file]
    if {[catch {read_spef {*}$args $file} message]} {
        fail "cannot read $file: $message"
    }
    sta::set_path_divider /
}
if {$annotated} {
    lassign $spefs top_spef tile_spef
    read_parasitics $top_spef
    foreach tile $tiles {
        read_parasitics $tile_spef -path [get_full_name $tile]
    }
}
stop_on_failures

# A driver with no load, such as a clock tree's dummy load or an unused SRAM
# output, needs no parasitics and is not counted
sta::redirect_string_begin
if {$annotated} {
    report_parasitic_annotation -report_unannotated
} else {
    report_parasitic_annotation
}
set annotation [sta::redirect_string_end]
set sections 0
set counted {}
set found 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        incr sections
        incr found $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$partial ne ""} {
            lappend counted "$name, partial"
        } elseif {![llength $pin]} {
            lappend counted "$name, not found by name"
        } else {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && $net ne "NULL"
                && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                lappend counted $name
            }
        }
    } elseif {![regexp {^(  \S+)?$} $line]} {
        fail "cannot read the parasitic annotation report at '$line'"
    }
}
set unannotated [expr {$annotated ? [llength $counted] : $found}]
if {$sections != 2} {
    fail "cannot read the parasitic annotation report"
} elseif {$annotated && $unannotated > $unannotated_limit} {
    fail "$unannotated loaded drivers have no or partial parasitics, more than $unannotated_limit"
    puts [join [lrange $counted 0 49] \n]
}

# Slack on incomplete parasitics would mislead, so the run stops before timing
stop_on_failures

# CONSTRAINTS
# The SDC counts the port budgets from the mean det_clk arrival, which here
# takes in the tiles' registers as well as the top's own
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}
stop_on_failures
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# TIMING
set tile_pins {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        if {![string match */det_clk [get_full_name $pin]]} {
            lappend tile_pins $pin
        }
    }
}
set check [dict get {max setup min hold} $side]
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
set crossing [find_timing_paths -through $tile_pins -path_delay $side -group_path_count 1 -sort_by_slack]
if {$worst > 1e20} {
    fail "no $check path is timed"
} elseif {$worst < 0} {
    fail [format "worst %s slack %+.1f ps is below zero" $check $worst]
}
if {![llength $crossing]} {
    fail "no $check path crosses a tile pin"
    set worst_crossing ""
} else {
    set crossing_slack [sta::time_sta_ui [[lindex $crossing 0] slack]]
    set worst_crossing [format %+.1f $crossing_slack]
    if {$crossing_slack < 0} {
        fail "worst $check slack across a tile pin $worst_crossing ps is below zero"
    }
}

# REPORT
set channel [open $report w]
puts $channel "Flat timing of det_top with $tile_count det_tile netlists, mode $mode, corner $corner, $check"
puts $channel "netlists: [join $netlists {, }]"
if {$annotated} {
    puts $channel "parasitics: [lindex $spefs 0], [lindex $spefs 1] once per tile"
} else {
    puts $channel "parasitics: none, UNANNOTATED development run, wire delays are zero"
}
puts $channel "constraints: $sdc, propagated clocks, on-chip variation from its derates"
puts $channel "port budgets: from the mean det_clk arrival over the registers of both levels"
if {$annotated} {
    puts $channel "loaded drivers with no or partial parasitics: $unannotated (limit $unannotated_limit)"
} else {
    puts $channel "drivers without parasitics: $unannotated"
}
puts $channel ""
puts $channel "[string toupper $check]"
puts $channel [format "worst slack %+.1f ps" $worst]
if {$side eq "max"} {
    puts $channel [format "total negative slack %.1f ps" $total]
}
puts $channel "worst slack across a tile pin $worst_crossing ps"
close $channel

report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap input_pin} \
    -digits 1 >> $report
sta::redirect_file_append_begin $report
puts "\n[string toupper $check] ACROSS A TILE PIN"
sta::redirect_file_end
report_checks -through $tile_pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pin} -digits 1 >> $report
sta::redirect_file_append_begin $report
puts "\nLOADED DRIVERS WITH NO OR PARTIAL PARASITICS"
puts [join $counted \n]
sta::redirect_file_end

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set line [format "%s %s %s %s: worst %+.1f ps" $mode $corner $check $verdict $worst]
if {$side eq "max"} {
    append line [format ", TNS %.1f ps" $total]
}
append line ", across a tile pin $worst_crossing ps"
append line [expr {$annotated ? ", $unannotated loaded drivers without full parasitics" : ", UNANNOTATED development run"}]
set channel [open $summary w]
puts $channel $line
close $channel
puts $line

stop_on_failures
