# HAND-OFF VIEWS
# One session writes one view of one level from its recovered database:
#   VIEW=lib  the Liberty timing model at CORNER, with the extracted parasitics
#   VIEW=lef  the abstract, with holes in the obstruction at each signal pin
#   VIEW=sdc  the constraints of MODE (func or shift), written out resolved
# One corner a session, because with several loaded a model takes the slow
# corner's clock to output. The top reads the recovered tile's views.
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

set view $::env(VIEW)
set out $::env(OUT)
if {$view ni {lib lef sdc}} {
    error "handoff: VIEW is $view, not lib, lef or sdc"
}
set corner [expr {$view eq "lib" ? $::env(CORNER) : "SS"}]
set mode [expr {$view eq "sdc" ? $::env(MODE) : "func"}]

if {$level eq "det_top"} {
    read_top_platform $corner
    read_lef $::env(TILE_VIEWS)/det_tile.lef
    read_liberty -corner $corner $::env(TILE_VIEWS)/det_tile_$corner.lib
} else {
    read_platform $corner $vt_list
}
read_db $::env(DB)

# CONSTRAINTS
# The timing model leaves out the driving cell, which write_timing_model
# would count into every arc, the output load, which it would keep in the
# clock to output delays, the port delays and the scan_en case, so that the
# model has the shift arcs too. This is how the tile's own views are made.
set sdc constraints/$level.$mode.sdc
if {$view eq "lib"} {
    set channel [open $sdc]
    set kept {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(set_driving_cell|set_case_analysis|set_input_delay|set_output_delay|set_load)} $line]} {
            continue
        }
        lappend kept $line
    }
    close $channel
    set sdc $out.sdc
    set channel [open $sdc w]
    puts $channel [join $kept \n]
    close $channel
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

switch $view {
    lib {
        read_spef $::env(SPEF)
        write_timing_model -library_name ${level}_$corner -scene $corner $out
        file delete $sdc
    }
    lef {
        write_abstract_lef -bloat_occupied_layers $out.bloated
        exec python3 flow/common/lef_pin_holes.py $out.bloated $out --macro $level --margin 0.1 --adjacent --outline
        file delete $out.bloated
    }
    sdc {
        # Resolved, so that it needs none of the project's Tcl procedures
        write_sdc -no_timestamp $out
    }
}
if {![file exists $out] || [file size $out] == 0} {
    error "handoff: $out was not written"
}
