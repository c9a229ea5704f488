set design det_top
set design_json design.json
set build_dir build/det_top

# SYNTHESIS
set vt_list {LVT RVT SLVT}
set synth_corner SS
set synth_period_ps 1176
set synth_parameters {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The tile is hardened on its own and stands here as a black box
set synth_blackboxes {det_tile}
set macros {fakeram7_2048x39 fakeram_256x64}

# SRAM VIEWS
# Turned a quarter, each fakeram pin can be reached only by a via from M5,
# whose M4 landing runs along the SRAM's M4 supply rails. The rails end 24 nm
# from the pins, too close for that landing, so the flow reads run-time copies
# of the fakeram LEFs with the rail ends cut back 0.12 um from the pins
# (flow/common/lef_pin_holes.py). The fakerams have no layout, so sign-off
# reads the kit's own views.
set macro_lefs build/det_top/macro_lefs

proc read_top_platform {corners} {
    read_platform $corners $::vt_list
    foreach macro $::macros {
        read_lef $::macro_lefs/$macro.lef
    }
    foreach corner $corners {
        foreach file [macro_views $corner $::macros] {
            read_liberty -corner $corner $file
        }
    }
}

# TILE VIEWS
# Floorplan and placement read the views of the tile's clock tree stage, so
# that the top can be placed while the tile routes. The clock tree and every
# later stage read the final tile's views, one Liberty a corner and an
# abstract with holes at the pins. Both abstracts must agree.
set early_tile_views [expr {[info exists ::env(EARLY_TILE_VIEWS)] ? $::env(EARLY_TILE_VIEWS) : "build/det_top/early_views"}]
set tile_views build/det_top/views
set tile_lef $tile_views/det_tile.lef
set tile_liberty $tile_views/det_tile_SS.lib
set tile_gds build/det_tile/6_final.gds

# FLOORPLAN
set die_margin 5.0
set core_margin 1.08
set tile_channel 10.0
set logic_band 20.0
set macro_halo 2.0
set tap_distance 25
set core_site asap7sc7p5t

# South edge, west to east, in the order of the equalizer and the decoder
set south_layer M5
set south_pin_size {0.024 0.384}
set south_groups {
    {sample_valid sample_data*}
    {prior_valid prior_data*}
    {llr_valid llr_sector_end llr_data*}
}

# West edge, south to north, clock and reset next to the strip
set west_layer M6
set west_pin_size {0.384 0.032}
set west_groups {
    {det_clk det_rst_n}
    {ring_clk ring_rst_n}
    {ring_in_valid ring_in_data*}
    {ring_out_valid ring_out_data*}
    {scan_en scan_in* scan_out*}
}

# SCAN
set scan_chains 17
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# POWER GRID
set grid_pin_layer M9

# PLACEMENT
set place_density 0.60
set timing_corners {SS}

# CLOCK TREE
# M5 has about a third of the resistance that the platform gives clock wires
set clock_corners {SS FF}
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin_ps 10

# ROUTING
# The tiles obstruct M1 to M6, so the top crosses them on M7
set signal_layers M2-M7
set clock_layers M4-M7

# COLUMN CHANNELS OF THE LOWER ROW
# Global placement may fill only a quarter of their sites, so that the
# feeders of the upper tiles sit in the band and in the channel between the
# rows, and the channels are left to wires and the clock
set lower_channel_density 25
proc lower_column_channels {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "det_tile"} {
            set box [$inst getBBox]
            lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set bottom [lindex [lsort -integer -index 1 $tiles] 0 1]
    set row {}
    foreach tile $tiles {
        if {[lindex $tile 1] == $bottom} {
            lappend row $tile
        }
    }
    set row [lsort -integer -index 0 $row]
    if {[llength $row] != 4} {
        error "expected four tiles in the lower row, found [llength $row]"
    }
    set channels {}
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        lappend channels [list [ord::dbu_to_microns [lindex $left 2]] [ord::dbu_to_microns [lindex $left 1]] \
            [ord::dbu_to_microns [lindex $right 0]] [ord::dbu_to_microns [lindex $right 3]]]
    }
    return $channels
}
