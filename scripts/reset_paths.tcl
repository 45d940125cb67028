# Reset assertion paths: each asynchronous reset port must reach registers only through timed paths.
# The check lists every path end that a reset port reaches in the given mode, once with the cells'
# clear and preset arcs off, as sign-off times them, and once with them on. It fails when a path end
# is reached only with those arcs on, so that the reset's assertion passes through an arc that
# sign-off does not time, or when a path end from the port, or from the registers that synchronize
# it, has no constraint.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/gate_liberty.tcl

set netlists $::env(NETLISTS)
set top $::env(TOP)
set sdc $::env(SDC)
set ports $::env(PORTS)
set synchronizers $::env(SYNCHRONIZERS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

foreach lib [concat [corner_libs $corner] $macro_lib] {
  if {![file exists $lib]} {
    puts "reset_paths: FAIL missing Liberty $lib"
    exit 1
  }
  read_gate_mended_liberty $lib reset_paths
}
foreach netlist $netlists {
  if {![file exists $netlist]} {
    puts "reset_paths: FAIL missing netlist $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design $top
if {![file exists $sdc]} {
  puts "reset_paths: FAIL missing SDC $sdc"
  exit 1
}
source $sdc

set failures 0

# Every path end in the fan-out of the given start points: the worst path to each end
proc path_ends {args} {
  return [find_timing_paths {*}$args -path_delay max -unconstrained -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
}

proc end_kind {path_end} {
  if {[$path_end is_unconstrained]} { return "unconstrained" }
  if {[$path_end is_check]} {
    return [$path_end check_role]
  }
  if {[$path_end is_output_delay]} { return "output" }
  if {[$path_end is_path_delay]} { return "max_delay" }
  return "other"
}

# The path ends that each port reaches, and their kinds, with the clear and preset arcs off or on
proc port_ends {port arcs_on} {
  set ::sta_preset_clear_arcs_enabled $arcs_on
  set ends [dict create]
  foreach path_end [path_ends -from $port] {
    dict set ends [get_full_name [[$path_end vertex] pin]] [end_kind $path_end]
  }
  return $ends
}

foreach port $ports {
  set port_object [get_ports -quiet $port]
  if {$port_object eq ""} {
    puts "reset_paths: FAIL no port $port"
    incr failures
    continue
  }
  set direct [port_ends $port_object 0]
  set through_clear [port_ends $port_object 1]
  set counts [dict create]
  set untimed {}
  set asynchronous {}
  dict for {pin kind} $through_clear {
    dict incr counts $kind
    if {$kind eq "unconstrained"} { lappend untimed $pin }
    if {![dict exists $direct $pin]} { lappend asynchronous $pin }
  }
  set summary [join [lmap {kind count} $counts {format "%s %d" $kind $count}] ", "]
  puts "reset_paths: $port reaches [dict size $through_clear] path ends ($summary), [llength $asynchronous] of them only through a clear or preset arc: [join [lrange [dict keys $direct] 0 3] { }]"
  if {[dict size $through_clear] == 0} {
    puts "reset_paths: FAIL $port reaches no register"
    incr failures
  }
  foreach pin [lrange $asynchronous 0 9] {
    puts "reset_paths: FAIL $port asserts $pin through a clear or preset arc"
  }
  foreach pin [lrange $untimed 0 9] {
    puts "reset_paths: FAIL $port reaches $pin by a path that nothing constrains"
  }
  incr failures [llength $asynchronous]
  incr failures [llength $untimed]
}
set sta_preset_clear_arcs_enabled 1

# Every register that a synchronized reset reaches is timed from the synchronizer's last flop
foreach register $synchronizers {
  set cell [get_cells -quiet $register]
  if {$cell eq ""} {
    puts "reset_paths: FAIL no register $register"
    incr failures
    continue
  }
  set counts [dict create]
  set untimed {}
  foreach path_end [path_ends -from $cell] {
    set kind [end_kind $path_end]
    dict incr counts $kind
    if {$kind eq "unconstrained"} { lappend untimed [get_full_name [[$path_end vertex] pin]] }
  }
  set summary [join [lmap {kind count} $counts {format "%s %d" $kind $count}] ", "]
  puts "reset_paths: [get_full_name $cell] reaches $summary"
  foreach pin [lrange $untimed 0 9] {
    puts "reset_paths: FAIL [get_full_name $cell] reaches $pin by a path that nothing constrains"
  }
  incr failures [llength $untimed]
}

if {$failures > 0} {
  puts "reset_paths: FAIL $failures findings"
  exit 1
}
puts "reset_paths: PASS"
