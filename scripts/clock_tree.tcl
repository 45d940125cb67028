# Clock insertion delay and skew

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/gate_liberty.tcl

# Take the late arrivals at SS and the early ones at FF, which are the ones that setup and hold see
# there. The script only reports, and leaves the clocks' limits to the sign-off command. It stops on
# an input that it cannot read or a group that it finds empty.
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  puts "clock_tree: FAIL corner $corner is not SS or FF"
  exit 1
}
set property [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]
set edge [expr {$corner eq "SS" ? "late" : "early"}]
puts "clock_tree: corner $corner, $edge arrivals"

# Link both levels' final netlists flat with their extracted parasitics, in the functional mode (SDC)
foreach variable {PARTITION_NETLIST TOP_NETLIST TOP_SPEF PARTITION_SPEF SDC} {
  if {![file exists $::env($variable)]} {
    puts "clock_tree: FAIL missing $variable $::env($variable)"
    exit 1
  }
}
foreach lib [concat [corner_libs $corner] $macro_lib] {
  if {![file exists $lib]} {
    puts "clock_tree: FAIL missing Liberty $lib"
    exit 1
  }
  read_gate_mended_liberty $lib clock_tree
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ecs_top
set copy_cells [dict create]
foreach cell [get_cells -quiet g_partition*] {
  dict set copy_cells [get_full_name $cell] $cell
}
set copies [lsort -dictionary [dict keys $copy_cells]]
if {[llength $copies] != 8} {
  puts "clock_tree: FAIL found [llength $copies] partition copies, not 8"
  exit 1
}
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PARTITION_SPEF)
}
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

proc arrival {pin} {
  global property
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    puts "clock_tree: FAIL no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}

# Minimum, mean and maximum of a list, which must not be empty
proc spread {label times} {
  if {[llength $times] == 0} {
    puts "clock_tree: FAIL $label: no register found"
    exit 1
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list $low $mean $high]
}
proc report {label times {noun registers}} {
  lassign [spread $label $times] low mean high
  puts [format "clock_tree: %-30s %6d %-9s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $label [llength $times] $noun, $low $high $mean [expr {$high - $low}]]
  return $mean
}

# The registers of a clock, split into the top's and each partition copy's by their pin's path
set top_times {}
set copy_times [dict create]
foreach copy $copies {
  dict set copy_times $copy {}
}
foreach pin [all_registers -edge_triggered -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set owner [lindex [split $name /] 0]
  if {[dict exists $copy_times $owner]} {
    dict lappend copy_times $owner [arrival $pin]
  } else {
    lappend top_times [arrival $pin]
  }
}
set apb_times [lmap pin [all_registers -edge_triggered -clock pclk -clock_pins] {arrival $pin}]

# Report the top's own registers on clk, and the APB registers on pclk
set top_mean [report "top clk" $top_times]
report "top pclk" $apb_times

# Report the eight partitions' clk pins, from the top's trunk. A block's pin has no arrival of its own
# once the levels are linked flat, so each copy's is taken as the mean arrival at the cells that its
# clk pin drives inside it, which are the roots of its own tree.
set pin_times {}
foreach copy $copies {
  set net [sta::find_net $copy/clk]
  if {$net eq "NULL" || $net eq ""} {
    puts "clock_tree: FAIL no clk net inside $copy"
    exit 1
  }
  set roots [lmap pin [get_pins -of_objects $net] {expr {[$pin is_hierarchical] ? [continue] : [arrival $pin]}}]
  lappend pin_times [lindex [spread "$copy clk pin" $roots] 1]
}
report "partition clk pins" $pin_times pins

# Report each partition's registers, with the insertion counted from its own clk pin
set all_partition {}
set inner_all {}
foreach copy $copies pin_time $pin_times {
  set times [dict get $copy_times $copy]
  lappend all_partition {*}$times
  set inner [lmap time $times {expr {$time - $pin_time}}]
  lappend inner_all {*}$inner
  report "$copy inside" $inner
}
report "partitions inside, all" $inner_all

# Report all registers of both levels together
set partition_mean [report "partition registers" $all_partition]
report "both levels" [concat $top_times $all_partition]
puts [format "clock_tree: partition registers' mean arrival %+.1f ps from the top's" \
  [expr {$partition_mean - $top_mean}]]

# Report the top's port registers about their mean, which are the first registers behind the feedback
# inputs and the last registers ahead of the grant outputs
set top_registers [dict create]
foreach pin [all_registers -edge_triggered -clock clk -clock_pins] {
  if {[llength [split [get_full_name $pin] /]] == 2} {
    dict set top_registers [get_full_name [$pin instance]] $pin
  }
}
proc port_register_times {pins} {
  global top_registers
  set found [dict create]
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $top_registers $name]} {
      dict set found $name [arrival [dict get $top_registers $name]]
    }
  }
  return [dict values $found]
}
set feedback [port_register_times [get_fanout -from [get_ports fb_*] -endpoints_only -flat]]
set grant [port_register_times [get_fanin -to [get_ports grant_*] -startpoints_only -flat]]
lassign [spread "port registers" [concat $feedback $grant]] low mean high
foreach label {feedback grant} times [list $feedback $grant] {
  lassign [spread "$label port registers" $times] group_low group_mean group_high
  puts [format "clock_tree: %-30s %6d registers, %+.1f to %+.1f ps about the mean of both, %.1f ps" \
    "$label port registers" [llength $times] [expr {$group_low - $mean}] [expr {$group_high - $mean}] $mean]
}
puts "clock_tree: done"
