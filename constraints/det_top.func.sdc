# DET_CLK
create_clock -name det_clk -period 1176 [get_ports det_clk]
set_clock_uncertainty -setup 35 [get_clocks det_clk]
set_clock_uncertainty -hold 8 [get_clocks det_clk]

# RING_CLK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so the SRAMs carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]

# MODE
# Functional mode keeps the scan muxes and the clock gates' test pins off
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set detector [at_mean_arrival det_clk]
set ring [at_mean_arrival ring_clk]

set_input_delay {*}$detector -max 470 [get_ports {sample_data* sample_valid}]
set_input_delay {*}$detector -min 0 [get_ports {sample_data* sample_valid}]
set_input_delay {*}$detector -max 530 [get_ports {prior_data* prior_valid}]
set_input_delay {*}$detector -min 0 [get_ports {prior_data* prior_valid}]
set_output_delay {*}$detector -max 590 [get_ports {llr_data* llr_valid llr_sector_end}]
set_output_delay {*}$detector -min 0 [get_ports {llr_data* llr_valid llr_sector_end}]

set_input_delay {*}$ring -max 5000 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Chains 0 to 15 shift on det_clk and chain 16 on ring_clk
set detector_scan_in {}
set detector_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend detector_scan_in [get_ports "scan_in\[$chain\]"]
    lappend detector_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$detector -max 470 $detector_scan_in
set_input_delay {*}$detector -min 0 $detector_scan_in

# The tester reads scan_out only in shift, and in func nothing outside takes
# it, so the chain ends get nearly the whole cycle here, less 0.1 ns for a
# register's setup outside
set_output_delay {*}$detector -max 100 $detector_scan_out
set_output_delay {*}$detector -min 0 $detector_scan_out
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# RESET PINS
# det_rst_n and ring_rst_n are asynchronous and reach only the first stage of
# their own synchronizer, so each gets one period of its domain and no hold
# check. The zero input delay only gives the bound a start.
set_input_delay {*}$detector 0 [get_ports det_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports det_rst_n]
set_false_path -hold -from [get_ports det_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# RING_CLK TO DET_CLK
# The request enters each station's det_clk synchronizer, as the echo of the
# det_clk reset enters its own, and the access fields
# stay unchanged while the request is high, so they settle long before the
# synchronized request selects them. One det_clk period bounds both, and their
# hold is not checked because the launching edge is unrelated.
set ring_to_detector [get_pins {*u_request_sync.stage1*/D u_reset.u_echo_sync.stage1*/D *cfg_write*/D *cfg_addr*/D *cfg_wdata*/D}]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to $ring_to_detector
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_detector

# DET_CLK TO RING_CLK
# The acknowledge and the det_clk reset's announcement enter ring_clk
# synchronizers, and the read data and stale flag stay unchanged while the
# acknowledge is high. They get the same bound and no hold check, for the same
# reason.
set detector_to_ring [get_pins {*u_acknowledge_sync.stage1*/D u_reset.u_announce_sync.stage1*/D *u_station.packet_data*/D *u_top_station.packet_data*/D *u_station.packet_status*/D *u_top_station.packet_status*/D}]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks det_clk] -to $detector_to_ring
set_false_path -hold -from [get_clocks det_clk] -to $detector_to_ring
