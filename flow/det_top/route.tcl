source flow/det_top/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

read_top_platform $clock_corners
read_lef $tile_lef
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# The router clears every marker but those on the fakeram pins within about
# eight passes and then repeats itself, so it stops there
set route_iterations 8
detailed_route -output_drc $build_dir/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $route_iterations

# ANTENNAS
# The kit's technology and cell LEFs carry no antenna rules and the kit has no
# diode, so a violation here means the rules came from elsewhere and the stage stops
set antennas [check_antennas -report_file $build_dir/5_route_antennas.rpt]

# MARKERS
# A via onto a turned fakeram pin keeps too little M4 spacing to the edge of
# the pin's hole in the run-time abstract. The fakerams have no layout, so
# sign-off's DRC cannot see these markers, and they are counted apart. Any
# other marker, an unparsed report or antennas stop the stage here.
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        lappend rams "inst:[$inst getName]"
    }
}
set channel [open $build_dir/5_route_drc.rpt]
set text [read $channel]
close $channel
set ram_markers 0
set other_markers 0
foreach {all type sources layer} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
    set on_ram 0
    foreach source [split $sources " "] {
        if {$source in $rams} {
            set on_ram 1
        }
    }
    if {$on_ram && $layer eq "M4"} {
        incr ram_markers
    } else {
        incr other_markers
    }
}
set markers [detailed_route_num_drvs]
set channel [open $build_dir/5_route_markers.rpt w]
puts $channel "markers $markers"
puts $channel "fakeram_pin_markers $ram_markers"
puts $channel "other_markers $other_markers"
puts $channel "antenna_nets $antennas"
# A first pass may let a counted few others through, given on make's command line
set allowed [expr {[info exists ::env(ALLOWED_MARKERS)] ? $::env(ALLOWED_MARKERS) : 0}]
puts $channel "allowed_other_markers $allowed"
close $channel
if {$ram_markers + $other_markers != $markers || $other_markers > $allowed || $antennas > 0} {
    write_db $build_dir/5_route_failed.odb
    error "detailed route left $markers violations ($ram_markers on fakeram pins, $other_markers others, \
        [expr {$markers - $ram_markers - $other_markers}] unread) and $antennas antenna nets"
}

report_floorplan $build_dir/5_route.rpt
write_db $build_dir/5_route.odb
