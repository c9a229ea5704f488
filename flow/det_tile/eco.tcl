source flow/det_tile/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/route_eco.tcl
set_thread_count $::env(THREADS)

read_platform $clock_corners $vt_list
# A session that a round's route handed over to (flow/common/eco_stage.sh)
# resumes from the database and state that the round wrote
set resume_state $build_dir/5_2_eco_resume.tcl
set resume {}
if {[file exists $resume_state]} {
    source $resume_state
    file delete $resume_state
    set resume [list -resume $eco_resume]
    read_db $build_dir/5_2_eco_reroute.odb
} else {
    read_db $build_dir/5_route.odb
}
set ::clock_tree_built 1
read_constraints constraints/det_tile.func.sdc
set_propagated_clock [all_clocks]

# INPUT HOLD MARGIN
# The top times a path into the tile with its own 8 ps of hold uncertainty
# on top of the tile's, which the tile cannot see on its own
set tile_input_hold_margin_ps 8
# Moving the inputs' earliest arrival earlier by the margin, in this session
# only, loads every path from an input port and no other, where repair_timing
# takes one hold margin for all paths. It comes straight after the SDC, so
# that at_mean_arrival names the same reference register. The reports below
# keep this input delay.
set_input_delay {*}[at_mean_arrival det_clk] -min [expr {-$tile_input_hold_margin_ps}] [all_inputs -no_clocks]

set_platform_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# REPAIR
# The hold cell is the smallest buffer outside dont_use, in the slowest
# flavour. The slew buffer, set beside a driver that cannot be swapped for a
# stronger one, drives the 80 to 160 um wires that miss the slew limit.
set eco_rounds 3
set setup_margin_ps 5
set hold_buffer BUFx2_ASAP7_75t_R
set slew_buffer BUFx4f_ASAP7_75t_R
repair_routed $build_dir/5_2_eco -corners $clock_corners -setup_corner SS -hold_corner FF \
    -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps -rounds $eco_rounds -hold_buffer $hold_buffer \
    -slew_buffer $slew_buffer {*}$resume
check_legal
global_connect
check_supplies

# TIMING
check_constraints
foreach corner $clock_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $build_dir/5_2_eco_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $build_dir/5_2_eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_2_eco_electrical.rpt
report_timing_summary $build_dir/5_2_eco_timing.rpt
report_floorplan $build_dir/5_2_eco.rpt
write_db $build_dir/5_2_eco.odb
