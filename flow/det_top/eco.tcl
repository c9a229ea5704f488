source flow/det_top/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/route_eco.tcl
set_thread_count $::env(THREADS)

read_top_platform $clock_corners
read_lef $tile_lef
foreach corner $clock_corners {
    read_liberty -corner $corner $tile_views/det_tile_$corner.lib
}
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
read_constraints constraints/det_top.func.sdc
set_propagated_clock [all_clocks]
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

# A skew buffer is the clock tree's smallest, about 25 ps at SS. The reserve
# covers two of them and the setup margin on the paths that the delayed
# register launches. The ceiling and spread keep 10 ps inside the clock
# targets (700 ps, and 58.8 ps from the mean), for the reroute.
set skew_buffer BUFx4_ASAP7_75t_L
set skew_reserve_ps 100
set skew_ceiling_ps 690
set skew_spread_ps 48.8
repair_routed $build_dir/5_2_eco -corners $clock_corners -setup_corner SS -hold_corner FF \
    -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps -rounds $eco_rounds -hold_buffer $hold_buffer \
    -slew_buffer $slew_buffer -skew_buffer $skew_buffer -skew_reserve $skew_reserve_ps \
    -skew_ceiling $skew_ceiling_ps -skew_spread $skew_spread_ps -hold_on_extracted {*}$resume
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
report_clock_skew -digits 1 > $build_dir/5_2_eco_skew.rpt
report_timing_summary $build_dir/5_2_eco_timing.rpt
report_floorplan $build_dir/5_2_eco.rpt
write_db $build_dir/5_2_eco.odb
