# Scan port checks: every scan port that reaches a register in a mode keeps a setup and a hold check.
# Reads the netlists linked flat and one mode's constraints, then, for each scan_in bit, the worst
# path from the port and, for each scan_out bit, the worst path to it, once late and once early. A
# port whose paths in that mode are all unconstrained, or cut by a false path, fails: a budget given
# against a clock that the port's chain does not use loses its hold check to the clock crossing's
# false path.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/gate_liberty.tcl

set netlists $::env(NETLISTS)
set top $::env(TOP)
set sdc $::env(SDC)
set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

foreach lib [concat [corner_libs $corner] $macro_lib] {
  if {![file exists $lib]} {
    puts "scan_port_checks: FAIL missing Liberty $lib"
    exit 1
  }
  read_gate_mended_liberty $lib scan_port_checks
}
foreach netlist $netlists {
  if {![file exists $netlist]} {
    puts "scan_port_checks: FAIL missing netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design $top
if {![file exists $sdc]} {
  puts "scan_port_checks: FAIL missing SDC $sdc"
  exit 1
}
set ::clock_tree_built 1
source $sdc

# The kinds of the worst paths from or to a port: constrained, unconstrained or none
proc port_paths {direction port delay} {
  set paths [find_timing_paths $direction $port -path_delay $delay -unconstrained -group_path_count 1 \
               -endpoint_path_count 1]
  if {[llength $paths] == 0} { return "none" }
  if {[[lindex $paths 0] is_unconstrained]} { return "unconstrained" }
  return "constrained"
}

set failures 0
set checked 0
set idle 0
foreach port [concat [get_ports -quiet {scan_in[*]}] [get_ports -quiet {scan_out[*]}]] {
  set name [get_full_name $port]
  set direction [expr {[string match "scan_in*" $name] ? "-from" : "-to"}]
  set late [port_paths $direction $port max]
  set early [port_paths $direction $port min]
  if {$late eq "none" && $early eq "none"} {
    puts "scan_port_checks: $mode $name reaches no register"
    incr idle
    continue
  }
  incr checked
  if {$late ne "constrained"} {
    puts "scan_port_checks: FAIL $mode $name has no setup check ($late)"
    incr failures
  }
  if {$early ne "constrained"} {
    puts "scan_port_checks: FAIL $mode $name has no hold check ($early)"
    incr failures
  }
}
puts "scan_port_checks: $mode $checked scan ports reach a register with $failures setup or hold checks missing, $idle reach no register"
if {$checked == 0} {
  puts "scan_port_checks: FAIL $mode no scan port reaches a register"
  exit 1
}
if {$failures > 0} {
  puts "scan_port_checks: FAIL $mode $failures missing checks"
  exit 1
}
puts "scan_port_checks: PASS $mode"
