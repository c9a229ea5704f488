yosys -import
source flow/det_top/setup.tcl
source flow/common/platform.tcl
source flow/common/synthesis.tcl

set work_dir $::env(WORK)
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
# The frontend inlines every instance unless told to keep the hierarchy
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$slang_args \
    {*}[design_sources $design_json]
hierarchy -check -top $design

# REPEATERS
setattr -set keep 1 w:*_repeat %ci1 t:$*dff* %i

# REGISTER ARRAYS
memory_collect
memory_map

# GENERIC SYNTHESIS
# The steps and settings of the top's own synthesis, but with the hierarchy
# kept, so that every unit is mapped on its own and counted by its module
synth -top $design -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# FLOP NAMES
splitnets
yosys rename -wire t:*DFF*

# MAPPING
map_cells $design $vt_list $synth_corner $synth_period_ps $dont_use_cells $work_dir

# COUNTS
set liberty_args {}
foreach file [liberty_files $synth_corner $vt_list] {
    lappend liberty_args -liberty $file
}
tee -q -o $work_dir/unit_stat.json stat -json {*}$liberty_args
