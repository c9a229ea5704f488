source flow/det_tile/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

# One corner a session, because with several loaded every view takes the slow
# corner's clock to output, which hides hold at the top
set corner $::env(CORNER)
set views_dir $::env(VIEWS)

read_platform $corner $vt_list
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# CONSTRAINTS
# The model leaves out the driving cell, which write_timing_model would count
# into every arc, and the scan_en case, so that the top's shift mode finds the
# scan arcs too
set channel [open constraints/det_tile.func.sdc]
set kept {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)} $line]} continue
    lappend kept $line
}
close $channel
set views_sdc $build_dir/7_views_$corner.sdc
set channel [open $views_sdc w]
puts $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_constraints $views_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name det_tile_$corner -scene $corner $views_dir/det_tile_$corner.lib

# ABSTRACT
# The bloated obstruction covers the pins too, which leaves the top's router no
# access point on them, so each signal pin gets a hole in its own layer and in
# the layers above and below it
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/7_views_bloated.lef
    exec python3 flow/common/lef_pin_holes.py $build_dir/7_views_bloated.lef $views_dir/det_tile.lef \
        --macro det_tile --margin 0.1 --adjacent --outline
}
