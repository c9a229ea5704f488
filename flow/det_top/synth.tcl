yosys -import
source flow/det_top/setup.tcl
source flow/common/platform.tcl
source flow/common/synthesis.tcl

set netlist $::env(NETLIST)
set work_dir [file dirname $netlist]
file mkdir $work_dir

# READ
read_cells $vt_list $synth_corner
foreach macro $macros {
    read_liberty -overwrite -setattr liberty_cell -lib $platform_dir/lib/NLDM/$macro.lib
}
set slang_args {}
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$slang_args {*}[design_sources $design_json]
hierarchy -check -top $design

# REPEATERS
# The tiles' repeater registers share their inputs, so synthesis would merge
# them into one flop that drives all eight tiles. keep holds one copy per tile.
setattr -set keep 1 w:*_repeat %ci1 t:$*dff* %i

# REGISTER ARRAYS
# Mapped word by word before synth, whose memory passes would widen the words
# and fold address registers into read ports, so that the flops lost the names
# that the RTL check pairs them by
memory_collect
memory_map

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# FLOP NAMES
# Each flop takes its own register's name here. The purge in map_cells would
# otherwise leave it the first alias in the alphabet, often an input port of
# another instance.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
map_cells $design $vt_list $synth_corner $synth_period_ps $dont_use_cells $work_dir

# Netlist readers downstream take no parameter on a black box, and the tile is
# instantiated at its default list size
setparam -unset LIST_SIZE t:det_tile

write_verilog -noattr -noexpr -nohex -nodec $netlist
