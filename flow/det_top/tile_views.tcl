source flow/det_tile/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

# One corner a session, because with several loaded every view takes the slow
# corner's clock to output
set corner $::env(CORNER)
set views_dir build/det_top/early_views
file mkdir $views_dir

read_platform $corner $vt_list
read_db $build_dir/4_cts.odb

# CONSTRAINTS
# The model is written from the func constraints less the driving cell, which
# write_timing_model would add to every arc, and less the scan_en case, so that
# the shift mode of the top finds the scan arcs too
set channel [open constraints/det_tile.func.sdc]
set text [read $channel]
close $channel
set kept {}
foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)} $line]} continue
    lappend kept $line
}
set views_sdc $views_dir/det_tile_$corner.views.sdc
set channel [open $views_sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_constraints $views_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
# Clock tree and placement parasitics, so the arcs are an estimate until the
# tile is routed
set_platform_rc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
write_timing_model -library_name det_tile_$corner -scene $corner $views_dir/det_tile_$corner.lib

# ABSTRACT
# Holes at the pins, as in the final abstract, so that both give the top the same tile
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/det_tile_bloated.lef
    exec python3 flow/common/lef_pin_holes.py $views_dir/det_tile_bloated.lef $views_dir/det_tile.lef \
        --macro det_tile --margin 0.1 --adjacent --outline
}
