# Synthesis by unit

yosys -import
package require json
source [file dirname [info script]]/settings.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Collect the RTL in the order of the design file
set handle [open $::env(DESIGN_JSON)]
set description [json::json2dict [read $handle]]
close $handle
set rtl_files {}
foreach path [dict get $description files] {
  if {[string match rtl/* $path]} {
    lappend rtl_files $path
  }
}

# Read the kit's cells and the wheel macro as black boxes
set slow_libs [corner_libs SS]
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs $macro_lib

# Read the RTL with each unit a module of its own
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Elaborate and optimize each module alone, since the count by unit needs the hierarchy kept
synth -top $design -run :fine
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print t:\$scopeinfo

# Map flops and logic as the flat synthesis does
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
set abc_constraints $out_dir/abc_units.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell [lindex $port_buffer 0]"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script [file dirname [info script]]/abc_delay.script -D $clock_period_ps \
  {*}$lib_args {*}$dont_use_args -constr $abc_constraints
opt_clean -purge

# Report each module and the hierarchy
tee -o $out_dir/units_stat.txt stat -top $design {*}$lib_args -liberty $macro_lib
