source flow/det_tile/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

# One corner a session, because with several loaded every view takes the slow
# corner's clock to output, which hides hold at the top
set corner $::env(CORNER)
set views_dir $::env(VIEWS)

read_platform $corner $vt_list
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# CONSTRAINTS
# The model leaves out the driving cell, which write_timing_model would count
# into every arc, and the scan_en case, so that the top's shift mode finds the
# scan arcs too. The output load goes as well, because write_timing_model
# keeps it in the clock to output delays, to which the top then adds its own
# load. The port delays are set below.
set channel [open constraints/det_tile.func.sdc]
set kept {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis|set_input_delay|set_output_delay|set_load)} $line]} continue
    lappend kept $line
}
close $channel
set views_sdc $build_dir/7_views_$corner.sdc
set channel [open $views_sdc w]
puts $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_constraints $views_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
set model $build_dir/7_views_$corner.model.lib
write_timing_model -library_name det_tile_$corner -scene $corner $model

# CHECK TABLES
# write_timing_model times each check from an ideal det_clk edge with the
# derates set aside, and writes it as one number. The top brings det_clk to
# the tiles with up to 370 ps of slew, which delays the tile's tree by some
# 13 ps at FF, and the top derates no check. So each check is timed again
# here with the tile's derates, over a grid of clock and data slews.
set clock_slews {5 20 40 80 160 320 640}
set data_slews {5 20 80 160 320}
set clock_port [get_ports det_clk]
set data_ports [all_inputs -no_clocks]
set_input_delay 0 -clock det_clk $data_ports

proc check_margins {port rf} {
    set margins {}
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set data [sta::time_sta_ui [$end data_arrival_time]]
        set check [sta::time_sta_ui [$end margin]]
        set edge [expr {[[$end target_clk_edge] transition] in {^ rise} ? "rising" : "falling"}]
        if {[$end min_max] eq "min"} {
            set key hold_$edge
            set margin [expr {$latency - $data + $check}]
        } else {
            set key setup_$edge
            set margin [expr {$data - $latency + $check}]
        }
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
        }
    }
    return $margins
}

set margins {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach data_slew $data_slews {
        set_input_transition $data_slew $data_ports
        foreach port $data_ports {
            foreach rf {rise fall} {
                dict for {key margin} [check_margins $port $rf] {
                    dict lappend margins [list [get_full_name $port] $key $rf] $margin
                }
            }
        }
    }
}

# CLOCK TO OUTPUT
# The model's arcs hold the latest arrival from an ideal det_clk edge. Each
# is moved by the arrival at every clock slew, the earliest in the FF view,
# which serves hold at the top, and the latest in the others. The top derates
# these arcs itself, so the arrivals are taken without the derates.
unset_timing_derate
set_input_transition 0 [concat $clock_port $data_ports]
set_output_delay 0 -clock det_clk [all_outputs]
set output_side [expr {$corner eq "FF" ? "min" : "max"}]

proc output_arrival {port rf side} {
    set arrival ""
    foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set time [sta::time_sta_ui [$end data_arrival_time]]
        if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
            set arrival $time
        }
    }
    return $arrival
}

set modelled {}
foreach port [all_outputs] {
    foreach rf {rise fall} {
        dict set modelled [get_full_name $port] $rf [output_arrival $port $rf max]
    }
}
set shifts {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            set arrival [output_arrival $port $rf $output_side]
            if {$arrival ne "" && [dict get $modelled $name $rf] ne ""} {
                dict lappend shifts [list $name $rf] [expr {$arrival - [dict get $modelled $name $rf]}]
            }
        }
    }
}

# PIN CAPACITANCE
# The model gives each input its largest load, which makes the top's early
# arrivals at the tile late, so the smallest goes in as the lower end of a range
set scene [sta::find_scene $corner]
set ranges {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        error "views: input $name has no net of its own name"
    }
    dict set ranges $name [lmap side {min max} {sta::capacitance_sta_ui [$net capacitance $scene $side]}]
}

# LIBERTY
# The model's text is rewritten line by line, so a group that it writes in any
# other form than expected stops the run
proc quoted {values} {
    return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}
proc table_rows {values width} {
    set rows {}
    for {set start 0} {$start < [llength $values]} {incr start $width} {
        lappend rows [quoted [lrange $values $start [expr {$start + $width - 1}]]]
    }
    return [join $rows {, }]
}

set channel [open $model]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set out {}
set pin ""
set type ""
set grid [expr {[llength $clock_slews] * [llength $data_slews]}]
set templates_written 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^(\s*)lu_table_template\((\S+)\) \{$} $line -> indent template]} {
        if {!$templates_written} {
            lappend out "${indent}lu_table_template(check_slews) \{" \
                "${indent}  variable_1 : related_pin_transition;" \
                "${indent}  variable_2 : constrained_pin_transition;" \
                "${indent}  index_1([quoted $clock_slews]);" \
                "${indent}  index_2([quoted $data_slews]);" \
                "${indent}\}"
            set templates_written 1
        }
        set body [lrange $lines $index [expr {$index + 3}]]
        if {![regexp {variable_1 : total_output_net_capacitance;} [lindex $body 1]]
            || ![regexp {index_1\((".*")\);} [lindex $body 2] -> loads]
            || [string trim [lindex $body 3]] ne "\}"} {
            error "views: template $template of $model is not a load table"
        }
        lappend out {*}$body \
            "${indent}lu_table_template(${template}_slews) \{" \
            "${indent}  variable_1 : input_net_transition;" \
            "${indent}  variable_2 : total_output_net_capacitance;" \
            "${indent}  index_1([quoted $clock_slews]);" \
            "${indent}  index_2($loads);" \
            "${indent}\}"
        incr index 3
        continue
    }
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
        set pin [expr {$group eq "pin" ? $name : ""}]
    }
    if {[dict exists $ranges $pin] && [regexp {^(\s*)capacitance : (\S+);$} $line -> indent capacitance]} {
        lassign [dict get $ranges $pin] smallest largest
        if {abs($largest - $capacitance) > 0.001} {
            error "views: $pin has [format %.4f $largest] fF of load, the model $capacitance fF"
        }
        lappend out $line \
            "${indent}rise_capacitance_range([format %.4f $smallest], $capacitance);" \
            "${indent}fall_capacitance_range([format %.4f $smallest], $capacitance);"
        dict unset ranges $pin
        continue
    }
    regexp {timing_type : (\S+);} $line -> type
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf]} {
        set key [list $pin $type $rf]
        if {![dict exists $margins $key] || [llength [dict get $margins $key]] != $grid} {
            error "views: no $type $rf margin of $pin over the whole slew grid"
        }
        if {[string trim [lindex $lines [expr {$index + 2}]]] ne "\}"} {
            error "views: unexpected $type $rf group of $pin in $model"
        }
        lappend out "${indent}${rf}_constraint(check_slews) \{" \
            "${indent}  index_1([quoted $clock_slews]);" \
            "${indent}  index_2([quoted $data_slews]);" \
            "${indent}  values([table_rows [dict get $margins $key] [llength $data_slews]]);" \
            "${indent}\}"
        dict unset margins $key
        incr index 2
        continue
    }
    if {$type eq "rising_edge" && [regexp {^(\s*)cell_(rise|fall)\((\S+)\) \{$} $line -> indent rf template]} {
        set key [list $pin $rf]
        if {![dict exists $shifts $key] || [llength [dict get $shifts $key]] != [llength $clock_slews]} {
            error "views: no $rf arrival of $pin over the det_clk slews"
        }
        if {![regexp {index_1\((".*")\);} [lindex $lines [expr {$index + 1}]] -> loads]
            || ![regexp {values\("(.*)"\);} [lindex $lines [expr {$index + 2}]] -> delays]} {
            error "views: unexpected cell_$rf table of $pin in $model"
        }
        set delays [split [string map {" " ""} $delays] ,]
        set rows {}
        foreach shift [dict get $shifts $key] {
            lappend rows [quoted [lmap delay $delays {expr {$delay + $shift}}]]
        }
        lappend out "${indent}cell_${rf}(${template}_slews) \{" \
            "${indent}  index_1([quoted $clock_slews]);" \
            "${indent}  index_2($loads);" \
            "${indent}  values([join $rows {, }]);" \
            "${indent}\}"
        incr index 3
        continue
    }
    lappend out $line
}
if {[dict size $margins]} {
    error "views: margins without a check in $model: [dict keys $margins]"
}
if {[dict size $ranges]} {
    error "views: inputs without a pin in $model: [dict keys $ranges]"
}
if {!$templates_written} {
    error "views: $model has no table template"
}
set channel [open $views_dir/det_tile_$corner.lib w]
puts $channel [join $out \n]
close $channel

# ABSTRACT
# The bloated obstruction covers the pins too, which leaves the top's router no
# access point on them, so each signal pin gets a hole in its own layer and in
# the layers above and below it
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/7_views_bloated.lef
    exec python3 flow/common/lef_pin_holes.py $build_dir/7_views_bloated.lef $views_dir/det_tile.lef \
        --macro det_tile --margin 0.1 --adjacent --outline
}
