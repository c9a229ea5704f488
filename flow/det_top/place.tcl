source flow/det_top/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/det_top/scan.tcl
set_thread_count $::env(THREADS)

read_top_platform $timing_corners
read_lef $early_tile_views/det_tile.lef
read_liberty -corner SS $early_tile_views/det_tile_SS.lib
read_db $build_dir/2_floorplan.odb
read_constraints constraints/det_top.func.sdc
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# Partial blockages keep global placement to a quarter of the sites in the
# column channels of the lower row (setup.tcl). Detailed placement would take
# them as hard, and buffers that repair puts in the channels could not leave
# them, so they are removed once global placement is done.
set block [ord::get_db_block]
set blockages_before [llength [$block getBlockages]]
foreach channel [lower_column_channels] {
    create_blockage -region $channel -max_density $lower_channel_density
}
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage [lrange [$block getBlockages] $blockages_before end] {
    odb::dbBlockage_destroy $blockage
}
if {[llength [$block getBlockages]] != $blockages_before} {
    error "the channel blockages were not removed"
}

# SCAN CHAINS
stitch_top_chains $scan_chains

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so scan_en gets its buffer by hand
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -net [get_name [get_nets [$scan_enable_net getName]]] \
    -buffer_cell BUFx2_ASAP7_75t_[vt_tag [lindex $vt_list 0]] -buffer_name scan_en_port_buffer

# REPAIR
# repair_design leaves a net under case analysis alone, and scan_en reaches
# every scan flop and clock gate of the top, so its tree is built with the
# case lifted
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_legal
global_connect
check_supplies

# TIMING
estimate_parasitics -placement
check_constraints
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build_dir/3_place_paths.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers -data_pins] -group_path_count 20 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/3_place_internal.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == det_tile" *]] \
    -group_path_count 10 -digits 1 > $build_dir/3_place_tile_ports.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/3_place_hold.rpt
report_timing_summary $build_dir/3_place_timing.rpt
report_floorplan $build_dir/3_place.rpt
report_scan_chains $build_dir/3_place_scan.rpt

write_db $build_dir/3_place.odb
write_verilog $build_dir/3_place.v
