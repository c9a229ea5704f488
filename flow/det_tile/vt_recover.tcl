source flow/det_tile/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/vt_recover.tcl
set_thread_count $::env(THREADS)

# The closed tile is read from START and never written, and its sign-off
# figures from SIGNOFF_REPORT. Everything goes to ECO.
set start_dir $::env(START)
set eco_dir $::env(ECO)
file mkdir $eco_dir

# TT is loaded beside the sign-off corners for its leakage, and is timed too
set eco_corners {SS FF TT}
read_platform $eco_corners $vt_list
read_db $start_dir/6_final.odb
foreach corner $eco_corners {
    read_spef -corner $corner $start_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints constraints/det_tile.func.sdc
set_propagated_clock [all_clocks]

# CLOSED TILE
# Its fill must already follow the rule that the swaps keep
vt_check_fill
set closed [vt_margins]
set floors [vt_floors $closed [vt_signoff_margins $::env(SIGNOFF_REPORT)]]
set before [dict create mix [vt_mix] leakage [vt_leakage_power TT]]

# SWAPS
# The cells on the paths between the pins and the port registers stay, so the
# tile's timing views keep the arcs that the top was closed against. The scan
# enable's tree is left free, since func holds it and shift runs at a tenth
# of the clock.
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {det_clk scan_en}} {
        lappend ports [$bterm getName]
    }
}
set kept [dict merge [vt_clock_cells] [vt_port_cells $ports]]
set swapped [vt_recover $floors $kept [vt_leakage TT $vt_list] $eco_dir/vt_recover_swaps.log]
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

# GDS
# As the tile's final stage writes it, with the run-time .lyt in this folder
set cell_lefs {}
set cell_gds {}
foreach vt $vt_list {
    lappend cell_lefs [cell_lef $vt]
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}
set layout_dir [file normalize $eco_dir]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $layout_dir/6_final.lyt --lef-files $tech_lef {*}$cell_lefs --reference-dir $layout_dir
exec klayout -zz -rd design_name=$design -rd in_def=$layout_dir/6_final.def -rd in_files=$cell_gds \
    -rd seal_file= -rd out_file=$layout_dir/6_final.gds -rd tech_file=$layout_dir/6_final.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $eco_dir/6_final_gds.log 2>@1

# A LEF that KLayout cannot find costs vias or cells with only a warning
set channel [open $eco_dir/6_final_gds.log]
set merge_log [read $channel]
close $channel
set lost [regexp -all -line {^Warning: (Cannot determine routing layers for via|Macro not found in LEF)} $merge_log]
if {$lost} {
    error "the GDS merge warned $lost times of a via or macro without LEF"
}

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
report_timing_summary $eco_dir/6_final_timing.rpt
report_floorplan $eco_dir/6_final.rpt

# REPORT
set recovered [vt_margins]
set after [dict create mix [vt_mix] leakage [vt_leakage_power TT]]
vt_write_report $eco_dir/vt_recover.rpt det_tile $before $after $closed $recovered $floors $swapped $fill_changed ""
vt_check_floors $floors
vt_check_margins $closed $recovered
