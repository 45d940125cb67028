# Flat timing across both levels

# Read the settings for the kit's Liberty lists
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/gate_liberty.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set partition_netlist $::env(PARTITION_NETLIST)
set top_spef $::env(TOP_SPEF)
set partition_spef $::env(PARTITION_SPEF)
set sdc $::env(SDC)
puts "flat_timing: mode $mode, corner $corner"

# Load one corner's cells and the macro's typical view
foreach lib [concat [corner_libs $corner] $macro_lib] {
  if {![file exists $lib]} {
    puts "flat_timing: FAIL missing Liberty $lib"
    exit 1
  }
  read_gate_mended_liberty $lib flat_timing
}

# Link both levels' netlists flat
foreach netlist [list $partition_netlist $top_netlist] {
  if {![file exists $netlist]} {
    puts "flat_timing: FAIL missing netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design ecs_top

# Annotate the top and each partition copy
read_spef $top_spef
set copies 0
foreach instance [get_cells -quiet g_partition*] {
  read_spef -path [get_full_name $instance] $partition_spef
  incr copies
}
if {$copies != 8} {
  puts "flat_timing: FAIL found $copies partition copies, not 8"
  exit 1
}

# Time with the top's constraints and propagated clocks
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts [format "flat_timing: %s %s worst setup %.1f ps, worst hold %.1f ps" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
