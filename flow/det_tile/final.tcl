source flow/det_tile/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

read_platform $clock_corners $vt_list
read_db $build_dir/5_2_eco.odb
set ::clock_tree_built 1
read_constraints constraints/det_tile.func.sdc
set_propagated_clock [all_clocks]

# FILL
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires. Each flavour needs its own, since the implant of a
# filler must match its neighbours'.
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLERxp5_ASAP7_75t_[vt_tag $vt] FILLER_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
check_legal
global_connect
check_supplies

# DATABASE
# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# GDS
# The layer map is the platform's, in its .lyt. The LEF paths in that file
# count from the DEF's folder, and a wrong one loses every via with only a
# warning, so the run-time copy is made for this folder.
set cell_lefs {}
set cell_gds {}
foreach vt $vt_list {
    lappend cell_lefs [cell_lef $vt]
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $build_dir/6_final.lyt --lef-files $tech_lef {*}$cell_lefs --reference-dir $build_dir
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def -rd in_files=$cell_gds \
    -rd seal_file= -rd out_file=$build_dir/6_final.gds -rd tech_file=$build_dir/6_final.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/6_final_gds.log 2>@1

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $clock_corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

# TIMING
check_constraints
foreach corner $clock_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $build_dir/6_final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $build_dir/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final_electrical.rpt
report_clock_skew -digits 1 > $build_dir/6_final_skew.rpt
report_timing_summary $build_dir/6_final_timing.rpt
report_floorplan $build_dir/6_final.rpt
