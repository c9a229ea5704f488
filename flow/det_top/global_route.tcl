source flow/det_top/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

read_top_platform $clock_corners
read_lef $tile_lef
foreach corner $clock_corners {
    read_liberty -corner $corner $tile_views/det_tile_$corner.lib
}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/det_top.func.sdc
set_propagated_clock [all_clocks]
set_platform_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
pin_access
# Resistance-aware layer assignment puts the long buses to the upper tiles on
# M7 over the lower tiles, instead of M5 and M6 up the column channels
global_route -congestion_iterations 100 -congestion_report_file $build_dir/5_1_grt_congestion.rpt -verbose \
    -resistance_aware

# REPAIR
# The hold buffers and their legalization reroute some nets the long way, so
# the top is repaired a second time on the new routes.
# Detailed routing costs what global route does not see: on det_top_route_4
# setup fell from +2.8 ps here to -11.9 ps extracted, and on det_top_route_5
# 59 pins came out over the slew limit, the worst 42% over, each a weak
# driver (INVx1, BUFx2) on 80 to 160 um of wire. Repair here keeps margins
# against both.
set grt_setup_margin_ps 15
set grt_slew_margin_pct 20

# The router can stop in its maze search while it reroutes a net that the
# repair has changed (GRT-0183, heap underflow), each time seen on a net that
# climbs from the strip to the channel between the tile rows. The stage then
# exits with status 76, and make runs it again with REPAIR_PARASITICS set to
# placement: the repair rounds then work on placement parasitics, and one full
# global route follows them.
set repair_parasitics global_routing
if {[info exists ::env(REPAIR_PARASITICS)]} {
    set repair_parasitics $::env(REPAIR_PARASITICS)
}
if {$repair_parasitics ni {global_routing placement}} {
    error "global route: REPAIR_PARASITICS is $repair_parasitics, not global_routing or placement"
}
foreach round {1 2} {
    estimate_parasitics -$repair_parasitics
    if {[catch {
        repair_design -slew_margin $grt_slew_margin_pct
        repair_timing -setup -hold -setup_margin $grt_setup_margin_ps -hold_margin $hold_margin_ps
        if {$repair_parasitics eq "global_routing"} {
            global_route -start_incremental
        }
        detailed_placement
        check_legal
        if {$repair_parasitics eq "global_routing"} {
            global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_congestion_repair_$round.rpt
        }
    } message]} {
        if {$repair_parasitics eq "global_routing" && [string match *GRT-0183* $message]} {
            puts "global route: repair round $round stopped in the router ($message)"
            exit 76
        }
        error $message
    }
}
if {$repair_parasitics eq "placement"} {
    global_route -congestion_iterations 100 -congestion_report_file $build_dir/5_1_grt_congestion_repair.rpt -verbose \
        -resistance_aware
}
global_connect
check_supplies

# TIMING
estimate_parasitics -global_routing
check_constraints
foreach corner $clock_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $build_dir/5_1_grt_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $build_dir/5_1_grt_hold_$corner.rpt
}
report_clock_skew -digits 1 > $build_dir/5_1_grt_skew.rpt
report_timing_summary $build_dir/5_1_grt_timing.rpt
report_floorplan $build_dir/5_1_grt.rpt
write_db $build_dir/5_1_grt.odb
