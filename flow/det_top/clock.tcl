source flow/det_top/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

# TILE CLOCK PIN
# The place views give det_clk the load of the tile's whole unbuffered clock
# net (551 fF at SS) and a clock tree path that is only that net's wire, so no
# tree can be balanced against them. The stage needs views of a tile that has
# its own tree, whose det_clk is the input of its root buffer.
set tile_pin_limit_ff 50.0
set tile_insertion {}
foreach corner $clock_corners {
    set channel [open $tile_views/det_tile_$corner.lib]
    set text [read $channel]
    close $channel
    if {![regexp {pin\("det_clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : ([0-9.]+);} $text -> load]} {
        error "det_tile_$corner.lib has no det_clk clock pin"
    }
    if {$load > $tile_pin_limit_ff} {
        error "det_tile_$corner.lib gives det_clk $load fF, more than $tile_pin_limit_ff fF: views of a tile without its own clock tree"
    }
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
        $text -> rise fall]} {
        error "det_tile_$corner.lib has no max_clock_tree_path on det_clk"
    }
    dict set tile_insertion $corner [expr {($rise + $fall) / 2.0}]
}

# The top was placed with the abstract of the tile's clock tree stage
set abstracts {}
foreach file [list $early_tile_views/det_tile.lef $tile_lef] {
    set channel [open $file]
    lappend abstracts [read $channel]
    close $channel
}
if {[lindex $abstracts 0] ne [lindex $abstracts 1]} {
    error "$early_tile_views/det_tile.lef and $tile_lef differ: the top must be placed again"
}

read_top_platform $clock_corners
read_lef $tile_lef
foreach corner $clock_corners {
    read_liberty -corner $corner $tile_views/det_tile_$corner.lib
}
read_db $build_dir/3_place.odb
read_constraints constraints/det_top.func.sdc
set_platform_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# MACRO CLOCK PINS
# Given the tiles' insertion delay, the tree builder puts the tiles, the SRAMs
# and every clock gate on one macro tree and pads the register tree with chains
# of delay buffers, which left gated and free flops 180 ps apart and hold
# repair out of buffers. So every macro's clock pin is taken off the net, the
# tree is built for the flops and gates alone, and the macros are hung on it
# afterwards. Each SRAM joins the leaf net of its nearest flop. Each tile joins
# the tree net whose arrival best leads the flops' mean by the tile's own
# insertion delay, so that the tile's flops are clocked with the top's.
set flop_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set flop_clocks [sta::sta_to_db_pin $pin] 1
}
set rams {}
set tiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "det_tile"} {
        set clock_pin [$inst findITerm det_clk]
        lappend tiles $clock_pin
    } elseif {$master in $macros} {
        set clock_pin [$inst findITerm clk]
        set neighbours {}
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {![[$iterm getInst] isBlock] && [dict exists $flop_clocks $iterm]} {
                lappend neighbours $iterm
            }
        }
        if {![llength $neighbours]} {
            error "[$inst getName] shares its clock net with no flop"
        }
        lappend rams [list $clock_pin $neighbours]
    } else {
        continue
    }
    $clock_pin disconnect
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

foreach entry $rams {
    lassign $entry clock_pin neighbours
    lassign [$clock_pin getAvgXY] found x y
    set best_distance inf
    foreach iterm $neighbours {
        lassign [$iterm getAvgXY] found flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $iterm
        }
    }
    $clock_pin connect [$nearest getNet]
    puts [format "%s joins %s, %.1f um from %s" [[$clock_pin getInst] getName] [[$nearest getNet] getName] \
        [ord::dbu_to_microns $best_distance] [[$nearest getInst] getName]]
}

# Arrivals are the mean of early and late at SS, taken once the long wires of
# the tree have their buffers. A tap far from the pin is charged 0.5 ps a
# micron for the wire and repair buffers that it will need.
set target [expr {[mean_clock_arrival det_clk SS] - [dict get $tile_insertion SS]}]
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_det_clk [$net getName]]} continue
    set driver [$net getFirstOutput]
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$driver getName]] vertices] 0] rise 1]
    lappend taps [list $net [$driver getAvgXY] [sta::time_sta_ui [dict get $arrival det_clk SS]]]
}
foreach clock_pin $tiles {
    lassign [$clock_pin getAvgXY] found x y
    set best_cost inf
    foreach tap $taps {
        lassign $tap net location arrival
        lassign $location found tap_x tap_y
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set chosen [list $net $arrival $distance]
        }
    }
    lassign $chosen net arrival distance
    $clock_pin connect $net
    puts [format "%s joins %s, %.1f um away, arriving at %.1f ps for a target of %.1f ps" \
        [[$clock_pin getInst] getName] [$net getName] $distance $arrival $target]
}

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands
set ::clock_tree_built 1
read_constraints constraints/det_top.func.sdc
estimate_parasitics -placement

# REPAIR
# The long wires to the tiles' taps get their buffers here
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin_ps
detailed_placement
check_legal
global_connect
check_supplies

# TIMING
estimate_parasitics -placement
check_constraints
foreach corner $clock_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $build_dir/4_cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $build_dir/4_cts_hold_$corner.rpt
}
report_clock_skew -digits 1 > $build_dir/4_cts_skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $build_dir/4_cts_latency.rpt

# MACRO CLOCK PINS
# Arrivals against the registers' mean at each corner, as the port budgets
# measure it. A tile's total adds its own insertion delay.
set channel [open $build_dir/4_cts_latency.rpt a]
foreach clock {det_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name registers means
    foreach corner $clock_corners {
        set times {}
        dict for {pin corners} $registers {
            lappend times [sta::time_sta_ui [dict get $corners $corner]]
        }
        set mean [sta::time_sta_ui [dict get $means $corner]]
        puts $channel [format "\n%s %s: %d registers, mean %.1f ps, min %.1f, max %.1f" $clock $corner \
            [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        if {$clock ne "det_clk"} continue
        puts $channel [format "%-36s %8s %8s %8s %8s" pin arrival internal total "to mean"]
        foreach inst [$block getInsts] {
            if {![$inst isBlock]} continue
            set tile [expr {[[$inst getMaster] getName] eq "det_tile"}]
            set pin [get_pins [$inst getName]/[expr {$tile ? "det_clk" : "clk"}]]
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            set arrival [sta::time_sta_ui [dict get $arrival $clock $corner]]
            set internal [expr {$tile ? [dict get $tile_insertion $corner] : 0.0}]
            puts $channel [format "%-36s %8.1f %8.1f %8.1f %8.1f" [get_full_name $pin] $arrival $internal \
                [expr {$arrival + $internal}] [expr {$arrival + $internal - $mean}]]
        }
    }
}
close $channel
puts [exec cat $build_dir/4_cts_latency.rpt]

report_timing_summary $build_dir/4_cts_timing.rpt
report_floorplan $build_dir/4_cts.rpt

write_db $build_dir/4_cts.odb
write_verilog $build_dir/4_cts.v
