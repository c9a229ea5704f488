source flow/det_top/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

read_top_platform $clock_corners
read_lef $tile_lef
foreach corner $clock_corners {
    read_liberty -corner $corner $tile_views/det_tile_$corner.lib
}
read_db $build_dir/5_3_mend.odb
set ::clock_tree_built 1
read_constraints constraints/det_top.func.sdc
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
report_clock_latency -include_internal_latency -digits 1 > $build_dir/6_final_latency.rpt
report_timing_summary $build_dir/6_final_timing.rpt
report_floorplan $build_dir/6_final.rpt

# GDS
# The LEF paths in the run-time .lyt count from the DEF's folder. build is a
# link, so the folder is named by its resolved path, the one that the relative
# paths are computed from. The platform has no fakeram layouts, so those cells
# stay empty, as the platform's own flow allows.
set cell_lefs {}
set cell_gds {}
foreach vt $vt_list {
    lappend cell_lefs [cell_lef $vt]
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}
foreach macro $macros {
    lappend cell_lefs [file normalize $macro_lefs/$macro.lef]
}
set layout_dir [file normalize $build_dir]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $layout_dir/6_final.lyt --lef-files $tech_lef {*}$cell_lefs [file normalize $tile_lef] \
    --reference-dir $layout_dir
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$layout_dir/6_final.def \
    -rd in_files=[join [concat $cell_gds [file normalize $tile_gds]]] -rd seal_file= \
    -rd out_file=$layout_dir/6_final.gds -rd tech_file=$layout_dir/6_final.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/6_final_gds.log 2>@1

# A LEF that KLayout cannot find costs vias or cells with only a warning
set channel [open $build_dir/6_final_gds.log]
set merge_log [read $channel]
close $channel
set lost [regexp -all -line {^Warning: (Cannot determine routing layers for via|Macro not found in LEF)} $merge_log]
if {$lost} {
    error "the GDS merge warned $lost times of a via or macro without LEF"
}
