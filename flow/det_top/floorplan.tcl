source flow/det_top/setup.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

read_top_platform $timing_corners
read_lef $early_tile_views/det_tile.lef
read_liberty -corner SS $early_tile_views/det_tile_SS.lib
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# SCAN FLOPS
# scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of the
# same drive and name. SI stays open until placement orders the chains.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $old_master]} continue
    set name [$inst getName]
    set pin_nets {}
    foreach pin {D CLK QN} {
        dict set pin_nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set new_inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flop_map $old_master]] $name]
    dict for {pin net} $pin_nets {
        [$new_inst findITerm $pin] connect $net
    }
    [$new_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "[$inst getName] is a [[$inst getMaster] getName] with no scan twin"
    }
}

# MACROS BY MASTER
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set tiles [instances_of det_tile]
set buffer_rams [instances_of fakeram7_2048x39]
set reorder_rams [instances_of fakeram_256x64]
if {[llength $tiles] != 8 || [llength $buffer_rams] != 4 || [llength $reorder_rams] != 2} {
    error "expected 8 tiles, 4 buffer RAMs and 2 reorder RAMs, found [llength $tiles], [llength $buffer_rams] and [llength $reorder_rams]"
}

# DIE
# Four tiles and three channels across, and above the south strip two tile rows
# with a channel under each. The strip is two SRAM rows lying flat (the turned
# macro's height is the LEF width) with the logic band between their pin edges.
# Positions are rounded down to the row and site grid, so no channel grows past
# its width.
set site_width 0.054
set row_height 0.27
proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
lassign [master_size det_tile] tile_width tile_height
lassign [master_size fakeram7_2048x39] buffer_depth buffer_length
lassign [master_size fakeram_256x64] reorder_depth reorder_length

set band_bottom [snap_down [expr {$die_margin + $buffer_depth + $row_height}] $row_height]
set band_top [snap_down [expr {$band_bottom + $logic_band}] $row_height]
# A tile's pins sit on its own M5 tracks, so its columns are held to a common
# multiple of the site width and the M5 pitch to keep those pins on the top's
# tracks as well
set column_pitch 0.432
set tile_columns {}
set x [snap_down $die_margin $column_pitch]
for {set column 0} {$column < 4} {incr column} {
    lappend tile_columns $x
    set x [snap_down [expr {$x + $tile_width + $tile_channel}] $column_pitch]
}
set tile_rows {}
set y [snap_down [expr {$band_top + $buffer_depth + $tile_channel}] $row_height]
for {set row 0} {$row < 2} {incr row} {
    lappend tile_rows $y
    set y [snap_down [expr {$y + $tile_height + $tile_channel}] $row_height]
}
set die_width [expr {ceil(([lindex $tile_columns end] + $tile_width + $die_margin) / $site_width) * $site_width}]
set die_height [expr {ceil(([lindex $tile_rows end] + $tile_height + $die_margin) / $row_height) * $row_height}]
initialize_floorplan -site $core_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, tile %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]

# TILES
# Tile t sits in column t mod 4 of row t / 4, counted from the south-west
set index 0
foreach name $tiles {
    set x [lindex $tile_columns [expr {$index % 4}]]
    set y [lindex $tile_rows [expr {$index / 4}]]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    incr index
}

# SRAM STRIP
# Every fakeram has its pins on the west edge of its LEF. R90 turns that edge to
# the south for the upper row and R270 to the north for the lower row, so both
# rows face the band. The reorder RAMs take the east end, under the decoder's
# pins, and the buffer RAMs follow to the west. The west end of the strip is
# left for the ring stations, the reset synchronizers and the clock entry.
# place_macro cannot snap a quarter turn to the tracks, so each macro is moved
# west until its pins sit on M5 tracks and away from the band until their
# centres sit on M4 tracks. The router reaches such a pin only by a via from
# M5 whose centre lies on both.
proc place_on_tracks {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} break
    }
    set box [$iterm getBBox]
    set pitch [ord::microns_to_dbu 0.048]
    set offset [ord::microns_to_dbu 0.012]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set shift_x [expr {(($centre_x - $offset) % $pitch + $pitch) % $pitch}]
    set shift_y [expr {(($centre_y - $offset) % $pitch + $pitch) % $pitch}]
    if {$orientation eq "R90" && $shift_y} {
        set shift_y [expr {$shift_y - $pitch}]
    }
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$left - $shift_x}] [expr {$bottom - $shift_y}]
    $inst setPlacementStatus LOCKED
}

set macro_gap [expr {2 * $macro_halo}]
set east_edge [expr {$die_width - $die_margin}]
set reorder_x [expr {$east_edge - $reorder_length}]
place_on_tracks [lindex $reorder_rams 0] $reorder_x $band_top R90
place_on_tracks [lindex $reorder_rams 1] $reorder_x [expr {$band_bottom - $reorder_depth}] R270

set buffer_x $reorder_x
foreach {upper lower} $buffer_rams {
    set buffer_x [expr {$buffer_x - $macro_gap - $buffer_length}]
    place_on_tracks $upper $buffer_x $band_top R90
    place_on_tracks $lower $buffer_x [expr {$band_bottom - $buffer_depth}] R270
}

# KEEP-OUTS
# A halo on every macro, and rows cut to it by tapcell
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# ROWS UNDER THE STRIP
# The rows between the die edge and the lower SRAMs reach the grid only at
# their ends, and cells there dropped 38 mV (5.5%), so they are removed
set strip_bottom inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        set strip_bottom [expr {min($strip_bottom, [[$inst getBBox] yMin])}]
    }
}
set strip_bottom [expr {$strip_bottom - $halo}]
set rows_removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $strip_bottom} {
        odb::dbRow_destroy $row
        incr rows_removed
    }
}
puts "rows under the SRAM strip removed: $rows_removed"

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_[vt_tag [lindex $vt_list 0]] \
    -endcap_master TAPCELL_ASAP7_75t_[vt_tag [lindex $vt_list 0]] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Pins go on tracks of their layer, groups in order with a gap of four slots
# between them, centred on their stretch of the edge
proc place_edge_pins {edge groups layer size first_um last_um track_offset track_pitch} {
    set ordered {}
    set count 0
    foreach group $groups {
        set members {}
        foreach pattern $group {
            set names {}
            foreach port [get_ports $pattern] {
                lappend names [get_name $port]
            }
            lappend members {*}[lsort -dictionary $names]
        }
        lappend ordered $members
        incr count [llength $members]
    }
    set slots [expr {$count + 4 * ([llength $ordered] - 1)}]
    set span [expr {$last_um - $first_um}]
    set step [expr {max(2, int($span / $slots / $track_pitch))}]
    set first [expr {int(($first_um + ($span - ($slots - 1) * $step * $track_pitch) / 2.0) / $track_pitch)}]
    lassign $size width depth
    set slot 0
    foreach members $ordered {
        foreach name $members {
            set along [expr {$track_offset + ($first + $slot * $step) * $track_pitch}]
            if {$edge eq "south"} {
                set location [list $along [expr {$depth / 2}]]
            } else {
                set location [list [expr {$width / 2}] $along]
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
            incr slot
        }
        incr slot 4
    }
}

place_edge_pins south $south_groups $south_layer $south_pin_size \
    $die_margin [expr {$die_width - $die_margin}] 0.012 0.048
place_edge_pins west $west_groups $west_layer $west_pin_size \
    $die_margin [expr {[lindex $tile_rows 0] + $tile_height}] 0.016 0.064
check_pins_placed

# POWER GRID
# Standard cells get the tile's own rails and M5 and M6 straps. Above them a
# mesh of M7 to M9 covers the whole die, joined to the tiles' M6 pins and,
# through stacked vias, to the turned SRAMs' M4 pins. Widths and pitches are
# sized for the bump plan in the floorplan note.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells det_tile -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name rams -macro -cells $macros -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid rams -layers {M4 M6}
pdngen

# REPORT
report_floorplan $build_dir/2_floorplan.rpt
write_db $build_dir/2_floorplan.odb
