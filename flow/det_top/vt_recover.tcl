source flow/det_top/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/vt_recover.tcl
set_thread_count $::env(THREADS)

# The closed top is read from START and never written, and its sign-off
# figures from SIGNOFF_REPORT. The tiles are the recovered ones, by their
# views and GDS.
set start_dir $::env(START)
set eco_dir $::env(ECO)
set tile_views $::env(TILE_VIEWS)
set tile_lef $tile_views/det_tile.lef
set tile_gds $::env(TILE_GDS)
file mkdir $eco_dir

# TT is loaded beside the sign-off corners for its leakage, and is timed too
set eco_corners {SS FF TT}
read_top_platform $eco_corners
read_lef $tile_lef
foreach corner $eco_corners {
    read_liberty -corner $corner $tile_views/det_tile_$corner.lib
}
read_db $start_dir/6_final.odb
foreach corner $eco_corners {
    read_spef -corner $corner $start_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints constraints/det_top.func.sdc
set_propagated_clock [all_clocks]

# CLOSED TOP
# Its fill must already follow the rule that the swaps keep
vt_check_fill
set closed [vt_margins]
set floors [vt_floors $closed [vt_signoff_margins $::env(SIGNOFF_REPORT)]]
set before [dict create mix [vt_mix] leakage [vt_leakage_power TT]]

# SWAPS
# The last tries are in batches of 16, because each try updates the timing
# of the whole top
set swapped [vt_recover $floors [vt_clock_cells] [vt_leakage TT $vt_list] $eco_dir/vt_recover_swaps.log 16]
set fill_changed [vt_follow_fill]

# FILL CHECK
check_legal
global_connect
check_supplies
vt_check_fill

# DATABASE
# Written ahead of extraction, which drops the router's patches
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
foreach corner $eco_corners {
    read_spef -corner $corner $eco_dir/6_final.spef
}

# TIMING
check_constraints
foreach corner $clock_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $eco_dir/6_final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $eco_dir/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/6_final_electrical.rpt
report_clock_skew -digits 1 > $eco_dir/6_final_skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $eco_dir/6_final_latency.rpt
report_timing_summary $eco_dir/6_final_timing.rpt
report_floorplan $eco_dir/6_final.rpt

# GDS
# As the top's final stage writes it, with the recovered tile's GDS. The LEF
# paths in the run-time .lyt count from the DEF's resolved folder, and the
# fakerams, which have no layout, stay empty.
set cell_lefs {}
set cell_gds {}
foreach vt $vt_list {
    lappend cell_lefs [cell_lef $vt]
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}
foreach macro $macros {
    lappend cell_lefs [file normalize $macro_lefs/$macro.lef]
}
set layout_dir [file normalize $eco_dir]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $layout_dir/6_final.lyt --lef-files $tech_lef {*}$cell_lefs [file normalize $tile_lef] \
    --reference-dir $layout_dir
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$layout_dir/6_final.def \
    -rd in_files=[join [concat $cell_gds [file normalize $tile_gds]]] -rd seal_file= \
    -rd out_file=$layout_dir/6_final.gds -rd tech_file=$layout_dir/6_final.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $eco_dir/6_final_gds.log 2>@1

# A LEF that KLayout cannot find costs vias or cells with only a warning
set channel [open $eco_dir/6_final_gds.log]
set merge_log [read $channel]
close $channel
set lost [regexp -all -line {^Warning: (Cannot determine routing layers for via|Macro not found in LEF)} $merge_log]
if {$lost} {
    error "the GDS merge warned $lost times of a via or macro without LEF"
}

# REPORT
# The tiles' views carry no power, so their leakage counts at the tile level.
# The fakeram views are typical only, at every corner.
set recovered [vt_margins]
set after [dict create mix [vt_mix] leakage [vt_leakage_power TT]]
vt_write_report $eco_dir/vt_recover.rpt det_top $before $after $closed $recovered $floors $swapped $fill_changed \
    "fakeram typical views, an estimate"
vt_check_floors $floors
vt_check_margins $closed $recovered
