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

# CLOCK DISTRIBUTION
# det_clk is distributed by a trunk and two H-trees built here from the
# floorplan. The trunk runs from the west pin to the centre of the channel
# above the SRAM strip. There one H-tree feeds the eight tile pins and the
# other, behind a delay line, feeds taps over each region of the strip and its
# channels. The tree builder only adds the leaf trees below the taps and the
# clock gates.

proc snap_location {x y} {
    set site [ord::microns_to_dbu 0.054]
    set row [ord::microns_to_dbu 0.27]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    return [list [expr {$x / $site * $site}] [expr {$y / $row * $row}]]
}

proc add_clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[snap_location $x $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    # The net takes a name of its own: a net named like a cell makes the
    # parasitics reader take the net's nodes for the cell's pins
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Buffers every clock_buffer_pitch um from (x0 y0) to (x1 y1), x first
proc add_clock_line {prefix master from to input_net} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::clock_buffer_pitch)))}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set walked [expr {$length * $index / $count}]
        set run [expr {abs($x1 - $x0)}]
        if {$walked <= $run} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $walked}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($walked - $run)}]
        }
        set net [add_clock_buffer ${prefix}_$index $master $x $y $net]
    }
    return $net
}

# Sinks below a net, through buffers and inverters, stopping at clock gates.
# The tree builder's dummy loads are inverters with no output net.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend sinks $iterm
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[tree_sinks $output]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc is_gate {iterm} {
    return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

# Mean of early and late arrival of the rising edge at SS, in ps
proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $arrival det_clk $::balance_corner]]
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [pin_arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Delay buffers in front of one load pin, placed at the pin
proc add_delay {iterm count name} {
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${name}_$index -net_name ${name}_${index}_net
    }
}

proc update_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}


# SINKS
# Every sink comes off the pin's net, and any buffer left without a load goes
set clock_port [$block findBTerm det_clk]
set port_net [$clock_port getNet]
set tiles {}
set rams {}
set registers {}
foreach iterm [tree_sinks $port_net] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "det_tile"} {
        lappend tiles $iterm
    } elseif {[$master getName] in $macros} {
        lappend rams $iterm
    } else {
        lappend registers $iterm
    }
    $iterm disconnect
}
set stale [list $port_net]
while {[llength $stale]} {
    set net [lindex $stale 0]
    set stale [lrange $stale 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            lappend stale $output
        }
    }
    if {$net ne $port_net && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "det_clk: [llength $tiles] tiles, [llength $rams] SRAMs, [llength $registers] flops and gates"

# FLOORPLAN
set tile_boxes [lmap iterm $tiles {[$iterm getInst] getBBox}]
set ram_boxes [lmap iterm $rams {[$iterm getInst] getBBox}]
set lower_tile_bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box yMin}]]]
set upper_tile_bottom [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box yMin}]]]
set lower_tile_top [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box yMax}]]]
set strip_top [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $ram_boxes {$box yMax}]]]
set ram_middle [expr {([ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $ram_boxes {$box yMin}]]] + $strip_top) / 2}]
set band_bottom [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $ram_boxes {expr {[$box yMax] < [ord::microns_to_dbu $ram_middle] ? [$box yMax] : 0}}]]]
set band_top [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $ram_boxes {expr {[$box yMin] > [ord::microns_to_dbu $ram_middle] ? [$box yMin] : 1e12}}]]]
set band_y [expr {($band_bottom + $band_top) / 2}]
set channel_y [expr {($strip_top + $lower_tile_bottom) / 2}]
set north_y [expr {($lower_tile_top + $upper_tile_bottom) / 2}]
set columns [lsort -real -unique [lmap iterm $tiles {
    lassign [$iterm getAvgXY] found x y
    format %.3f [ord::dbu_to_microns $x]
}]]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMax]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
puts [format "band at %.2f um, channel at %.2f um, north channel at %.2f um, tile columns %s" \
    $band_y $channel_y $north_y $columns]

# TRUNK
# Along the west edge to the channel above the strip, then east to the centre
# of the tile columns
set clock_buffer_pitch 60.0
set trunk_buffer BUFx12f_ASAP7_75t_L
set root_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set net [add_clock_buffer clktrunk_entry $trunk_buffer [expr {$port_x + 2.0}] $port_y $port_net]
set net [add_clock_line clktrunk_west $trunk_buffer [list [expr {$port_x + 3.0}] $port_y] \
    [list [expr {$port_x + 3.0}] $channel_y] $net]
set root_net [add_clock_line clktrunk_east $trunk_buffer [list [expr {$port_x + 3.0}] $channel_y] \
    [list $root_x $channel_y] $net]

# TILE H-TREE
set tile_root [add_clock_buffer clktile_root $trunk_buffer $root_x $channel_y $root_net]
set tile_drivers {}
foreach half {0 1} {
    set pair [lrange $columns [expr {2 * $half}] [expr {2 * $half + 1}]]
    set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set half_net [add_clock_line clktile_h${half} $trunk_buffer [list $root_x $channel_y] [list $half_x $channel_y] $tile_root]
    foreach column_x $pair column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set column_net [add_clock_line clktile_c${column} $trunk_buffer [list $half_x $channel_y] \
            [list $column_x $channel_y] $half_net]
        foreach iterm $tiles {
            lassign [$iterm getAvgXY] found x y
            if {abs([ord::dbu_to_microns $x] - $column_x) > 1.0} continue
            set y [ord::dbu_to_microns $y]
            set name clktile_[regsub -all {[^0-9]} [[$iterm getInst] getName] {}]
            set driver_y [expr {$y < $north_y ? $channel_y + 1.0 : $north_y}]
            set net [add_clock_buffer $name $trunk_buffer $column_x $driver_y $column_net]
            $iterm connect $net
            lappend tile_drivers $iterm [$block findInst $name]
        }
    }
}

# REGISTER H-TREE
# Eight columns of taps over the registers' span, each with a tap in the
# band, one in the channel above the strip and one in the channel between the
# tile rows. Every register joins the tap of its column nearest to it.
set register_xs [lmap iterm $registers {
    lassign [$iterm getAvgXY] found x y
    ord::dbu_to_microns $x
}]
set span_west [tcl::mathfunc::min {*}$register_xs]
set span_east [tcl::mathfunc::max {*}$register_xs]
set span [expr {$span_east - $span_west}]
set register_root [add_clock_buffer clkreg_root $trunk_buffer $root_x $channel_y $root_net]
set register_centre [expr {$span_west + $span / 2}]
set register_net [add_clock_line clkreg_centre $trunk_buffer [list $root_x $channel_y] \
    [list $register_centre $channel_y] $register_root]
set column_nets [list [list $register_centre $register_net]]
foreach level {1 2 3} {
    set step [expr {$span / (2.0 ** ($level + 1))}]
    set next {}
    foreach entry $column_nets {
        lassign $entry x net
        foreach side {-1 1} {
            set branch_x [expr {$x + $side * $step}]
            set name clkreg_l${level}_[expr {int(round($branch_x))}]
            lappend next [list $branch_x [add_clock_line $name $trunk_buffer [list $x $channel_y] \
                [list $branch_x $channel_y] $net]]
        }
    }
    set column_nets $next
}

# Clock gates get a tap of their own in each column, so that the flops behind
# them can be balanced against the free flops by delay at the free taps
set zones [list band $band_y channel $channel_y north $north_y]
set tap_sinks {}
set gate_places {}
foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set column [expr {min(7, int(($x - $span_west) / ($span / 8.0)))}]
    set best inf
    foreach {zone zone_y} $zones {
        if {abs($y - $zone_y) < $best} {
            set best [expr {abs($y - $zone_y)}]
            set chosen $zone
        }
    }
    if {[is_gate $iterm]} {
        dict lappend tap_sinks [list $column gates] $iterm
        dict lappend gate_places $column [list $x $y]
    } else {
        dict lappend tap_sinks [list $column $chosen] $iterm
    }
}
dict for {column places} $gate_places {
    set mean_y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    dict set zones gates_$column $mean_y
}
set taps {}
dict for {key sinks} $tap_sinks {
    lassign $key column zone
    lassign [lindex $column_nets $column] column_x column_net
    set name clkreg_tap_${column}_$zone
    set zone_y [dict get $zones [expr {$zone eq "gates" ? "gates_$column" : $zone}]]
    set net [add_clock_buffer $name $trunk_buffer $column_x $zone_y $column_net]
    foreach iterm $sinks {
        $iterm connect $net
    }
    dict set taps $name $net
    puts [format "%s: %d sinks" $name [llength $sinks]]
}

# LEAF TREES
# The tree builder builds below the taps and below every clock gate, and
# nowhere else, so that the trunk and both H-trees stay as drawn
set leaf_nets [dict values $taps]
foreach iterm $registers {
    if {[is_gate $iterm]} {
        lappend leaf_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
}
lappend leaf_nets [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -clk_nets [join [lmap net $leaf_nets {$net getName}] " "]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# SRAM CLOCK PINS
# Each SRAM clock pin (25 fF) gets a driver of its own, which takes the place
# of a leaf buffer: it hangs on the net that drives the leaf net of the
# nearest free flop. On a leaf net itself the pin would take that net's slew
# past 60 ps at TT. The tree builder never sees the SRAMs, so it cannot put
# them on a macro tree ahead of the flops.
set free_flops {}
dict for {name net} $taps {
    if {[string match *_gates $name]} continue
    lappend free_flops {*}[tree_sinks $net]
}
foreach clock_pin $rams {
    lassign [$clock_pin getAvgXY] found x y
    set best_distance inf
    foreach iterm $free_flops {
        lassign [$iterm getAvgXY] found flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $iterm
        }
    }
    set leaf_driver [[[$nearest getNet] getFirstOutput] getInst]
    set feed [[$leaf_driver findITerm A] getNet]
    set name clkram_[regsub -all {[^A-Za-z0-9]+} [[$clock_pin getInst] getName] _]
    set net [add_clock_buffer $name [[$leaf_driver getMaster] getName] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] $feed]
    $clock_pin connect $net
    puts [format "%s is driven by %s from %s, beside the leaf buffer %s of %s" [[$clock_pin getInst] getName] \
        $name [$feed getName] [$leaf_driver getName] [[$nearest getInst] getName]]
}

# BALANCE
# Arrivals are taken at SS with placement parasitics, as the mean of early and
# late. The flops behind each clock gate form a group, and so do the flops of
# each free tap. Every group gets delay buffers at its gate or tap until it is
# level with the latest group at the first pass. A delay buffer adds about
# 30 ps, and each group's own step is measured once it has some, so the
# first pass covers only part of each gap.
set balance_corner SS
set clock_delay_buffer BUFx4_ASAP7_75t_L
set delay_step_ps 30.0
set groups {}
dict for {name net} $taps {
    if {[string match *_gates $name]} {
        foreach gate [tree_sinks $net] {
            dict set groups [[$gate getInst] getName] \
                [list $gate [tree_sinks [[[$gate getInst] findITerm GCLK] getNet]]]
        }
    } else {
        set flops {}
        foreach iterm [tree_sinks $net] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lappend flops $iterm
            }
        }
        dict set groups $name [list [[$block findInst $name] findITerm A] $flops]
    }
}
set target {}
set steps {}
set padded {}
foreach pass {1 2 3 4} {
    update_arrivals
    set means {}
    dict for {name group} $groups {
        dict set means $name [mean_arrival [lindex $group 1]]
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    dict for {name entry} $padded {
        lassign $entry before count
        set step [expr {([dict get $means $name] - $before) / $count}]
        if {$step > 5.0} {
            dict set steps $name $step
        }
    }
    set padded {}
    dict for {name mean} $means {
        set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $delay_step_ps}]
        set share [expr {$pass == 1 ? 0.6 : 1.0}]
        set count [expr {int(floor($share * ($target - $mean) / $step + 0.4))}]
        puts [format "pass %d: %s at %.1f ps, %.1f ps before the target, %d delay buffers of %.1f ps" \
            $pass $name $mean [expr {$target - $mean}] [expr {max(0, $count)}] $step]
        if {$count > 0} {
            add_delay [lindex [dict get $groups $name] 0] $count clkdelay_[regsub -all {[^A-Za-z0-9]+} $name _]_$pass
            dict set padded $name [list $mean $count]
        }
    }
    if {![dict size $padded]} break
}

# TILE PINS
# Each tile pin must lead the registers' mean by the tile's own insertion
# delay. The registers' root gets delay first if even the latest tile pin is
# too late, and then each tile pin gets its own.
set tile_target_lead [dict get $tile_insertion $balance_corner]
update_arrivals
set register_mean [mean_clock_arrival det_clk $balance_corner]
set latest_tile [tcl::mathfunc::max {*}[lmap iterm $tiles {pin_arrival $iterm}]]
set late [expr {$latest_tile - ($register_mean - $tile_target_lead)}]
if {$late > 0} {
    set count [expr {int(ceil($late / $delay_step_ps))}]
    add_delay [[$block findInst clkreg_root] findITerm A] $count clkreg_delay
    puts [format "registers' root gets %d delay buffers, the latest tile pin being %.1f ps late" $count $late]
}
update_arrivals
set register_mean [mean_clock_arrival det_clk $balance_corner]
set tile_target [expr {$register_mean - $tile_target_lead}]
set steps {}
set padded {}
foreach pass {1 2 3} {
    update_arrivals
    foreach {iterm driver} $tile_drivers {
        set name [$driver getName]
        set arrival [pin_arrival $iterm]
        if {[dict exists $padded $name]} {
            lassign [dict get $padded $name] before count
            set step [expr {($arrival - $before) / $count}]
            if {$step > 5.0} {
                dict set steps $name $step
            }
        }
    }
    set padded {}
    foreach {iterm driver} $tile_drivers {
        set name [$driver getName]
        set arrival [pin_arrival $iterm]
        set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $delay_step_ps}]
        set share [expr {$pass == 1 ? 0.6 : 1.0}]
        set count [expr {int(floor($share * ($tile_target - $arrival) / $step + 0.4))}]
        puts [format "pass %d: %s at %.1f ps against %.1f ps, %d delay buffers of %.1f ps" $pass \
            [[$iterm getInst] getName] $arrival $tile_target [expr {max(0, $count)}] $step]
        if {$count > 0} {
            add_delay [$driver findITerm A] $count ${name}_delay$pass
            dict set padded $name [list $arrival $count]
        }
    }
    if {![dict size $padded]} break
}
update_arrivals

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands
set ::clock_tree_built 1
read_constraints constraints/det_top.func.sdc
estimate_parasitics -placement

# REPAIR
set cells_before [llength [$block getInsts]]
repair_timing -setup -hold -hold_margin $hold_margin_ps
puts "repair_timing added [expr {[llength [$block getInsts]] - $cells_before}] cells"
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
