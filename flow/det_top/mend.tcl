source flow/det_top/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/route_eco.tcl
source flow/common/route_mend.tcl
set_thread_count $::env(THREADS)

read_top_platform $clock_corners
read_lef $tile_lef
foreach corner $clock_corners {
    read_liberty -corner $corner $tile_views/det_tile_$corner.lib
}
# A session that a round's route handed over to (flow/common/eco_stage.sh)
# resumes from the database and state that the round wrote
set resume_state $build_dir/5_3_mend_resume.tcl
set resume {}
if {[file exists $resume_state]} {
    source $resume_state
    file delete $resume_state
    set resume [list -resume $eco_resume]
    read_db $build_dir/5_3_mend_reroute.odb
} else {
    read_db $build_dir/5_2_eco.odb
}
set ::clock_tree_built 1
read_constraints constraints/det_top.func.sdc
set_propagated_clock [all_clocks]
set_platform_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# MEND
# Four rounds: the first routes every net again (flow/common/route_mend.tcl,
# ROUNDS), and on det_top_route_8 the nets that it left over the slew limit
# took two more. The repair stage's slew buffer serves as the repeater. A stage of a setup
# path is split when its wire is over 100 um: inside a band or a channel the
# feeder and ring paths run under 60 um between cells, and a crossing of a
# tile row takes at least its 74 um height. Hold is mended here only below
# 3 ps, so that the endpoints that the repair stage left between 3 ps and its
# own 10 ps margin (the worst at +9.8 ps on det_top_route_8) get no new cells.
set mend_rounds 4
set mend_buffer BUFx4f_ASAP7_75t_R
set mend_min_length_um 100
set mend_setup_margin_ps 5
set mend_hold_margin_ps 3
mend_routed $build_dir/5_3_mend -corners $clock_corners -setup_corner SS -hold_corner FF \
    -setup_margin $mend_setup_margin_ps -hold_margin $mend_hold_margin_ps -rounds $mend_rounds \
    -buffer $mend_buffer -hold_buffer BUFx2_ASAP7_75t_R -min_length $mend_min_length_um {*}$resume
check_legal
global_connect
check_supplies

# TIMING
check_constraints
foreach corner $clock_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $build_dir/5_3_mend_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $build_dir/5_3_mend_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_3_mend_electrical.rpt
report_clock_skew -digits 1 > $build_dir/5_3_mend_skew.rpt
report_timing_summary $build_dir/5_3_mend_timing.rpt
report_floorplan $build_dir/5_3_mend.rpt
write_db $build_dir/5_3_mend.odb
