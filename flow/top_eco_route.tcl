# Route of the top's changed nets

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/top_backend.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Read the changed nets of the ECO stage
set changed_nets [dict create]
set handle [open $::env(NETS)]
foreach name [split [read $handle] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  dict set changed_nets $name $net
}
close $handle

# Route again every signal net of an instance that the router found without an access point on an
# earlier try (DRT-1231), so that no pin of it keeps an old wire
set extra [expr {[info exists ::env(EXTRA_INSTS)] ? $::env(EXTRA_INSTS) : ""}]
foreach name [regexp -all -inline {\S+} $extra] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_route: no instance $name to route around again"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}

# With REROUTE = signal, route every signal net again and let only the clock nets that the ECO did not
# change keep their wires. Routing the changed nets alone (REROUTE = changed) stopped with DRT-1231 on
# the scan enable pins of root arbiter flops whose nets the ECO had not touched and which kept their
# wires (g_root[25].u_root.win[2] on the first try, g_root[46].u_root.age[21] on the second, with the
# first one's nets routed again).
if {$::env(REROUTE) eq "signal"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK} && [llength [$net getGuides]] > 0} {
      dict set changed_nets [$net getName] $net
    }
  }
} elseif {$::env(REROUTE) ne "changed"} {
  error "eco_route: REROUTE is $::env(REROUTE), not changed or signal"
}

# Take the wires off the changed nets. Every other net keeps its wires and loses its guides, so that the
# router leaves it alone.
set unwired 0
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $changed_nets [$net getName]]} {
    if {[llength [$net getGuides]] == 0} {
      error "eco_route: the changed net [$net getName] has no guides"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  } elseif {[llength [$net getGuides]] > 0} {
    $net clearGuides
    incr cleared
  }
}
puts "eco_route: [dict size $changed_nets] nets to route, $unwired of them had wires, guides cleared on $cleared others"

# Lift the non-default rule of every net that keeps its wires while the router runs. The router checks
# a kept wire against its net's rule over its whole length, while the clock tree's own routing tapered
# it at the pins: on the routed partition a two-net change left 464 spacing markers, every one on a
# clock net beside a rail, and none with the rules lifted.
set held_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $changed_nets [$net getName]]} {
    lappend held_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco_route: [expr {[llength $held_rules] / 2}] nets that keep their wires lose their rule while the router runs"

# Route, then give the rules back
file delete $out_dir/eco_route_drc.rpt
detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1
foreach {net rule} $held_rules {
  $net setNonDefaultRule $rule
}

# Stop on any router or antenna violation
set drc_markers 0
if {[file exists $out_dir/eco_route_drc.rpt]} {
  set report [open $out_dir/eco_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr drc_markers
    }
  }
  close $report
}
set antenna_violations [check_antennas -report_file $out_dir/eco_route_antennas.rpt]
puts "eco_route: $drc_markers router violations, $antenna_violations antenna violations"
if {$drc_markers > 0 || $antenna_violations > 0} {
  write_db $out_dir/eco_route_violations.odb
  error "eco_route: $drc_markers router violations and $antenna_violations antenna violations left"
}

# Write the database before any extraction, which drops the router's patches
set handle [open $out_dir/eco_route_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $handle $name
}
close $handle
puts "eco_route: [dict size $changed_nets] nets routed again"
write_db $::env(OUT_ODB)
