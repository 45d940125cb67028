# Top slew ECO: split every net that misses the slew limit on the routed top's own extraction

# The timing ECO rounds repair slew on the parasitics that they estimate for the nets that they make,
# and the router may then lay such a net on the resistive lower layers. On the second round a BUFx2
# that repair put 24 um from its driver drove 145 um of wire laid mostly on M2 (6.7 kohm, 38.5 fF)
# into a repeater's input, at 478 ps against the 320 ps limit; no driver could bring it under the
# limit, since the wire alone gave 358 ps behind a BUFx16f. This round reads the routed wires, puts one
# repeater (SPLIT_CELL) at the middle of each such net, between its driver and the loads that miss,
# lays again only the nets on or beside the new repeaters, and stops unless the extraction of the
# result shows every pin within the limit at every corner.

# Load the shared steps, writing to OUT_DIR on NUM_CORES threads
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/top_backend.tcl
set_thread_count $::env(NUM_CORES)
set corners {SS TT FF}
set tag slew_eco

# Read the routed database (IN_ODB) with each partition as its routed timing view
read_corner_liberty $corners
read_partition_views $corners
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Extract the routed wires in a session of their own (the extractor drops the router's patches from the
# database that it reads), and time every corner on them
set script_dir [file dirname [info script]]
proc extract_and_read {spef} {
  global out_dir corners script_dir
  set ::env(SPEF) $spef
  exec [info nameofexecutable] -no_init -exit $script_dir/top_extract.tcl >& [file rootname $spef]_extract.log
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
extract_and_read $out_dir/slew_eco_before.spef
set ::clock_tree_built 1
read_reset_timed_constraints $::env(SDC) $out_dir/slew_eco.sdc $tag

# List every pin over its slew limit at any corner, from the timer's own report
proc slew_violations {report} {
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
      continue
    }
    error "slew_eco: unparsed line in $report: $line"
  }
  return $pins
}
report_corner_slack "$tag: before"
set missed [slew_violations $out_dir/slew_eco_before.rpt]
puts "$tag: before: [llength $missed] pins over the slew limit: $missed"
if {[llength $missed] == 0} {
  puts "$tag: no pin over the slew limit, the routed database is kept as it is"
  file copy -force $::env(IN_ODB) $::env(OUT_ODB)
  exit
}

# Group the pins that miss by net, and put one repeater per net at the middle between the net's driver
# and the centre of its missing loads, driving those loads alone
proc pin_centre {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} {
    error "slew_eco: [get_full_name $pin] is not an instance pin"
  }
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set loads [dict create]
foreach name $missed {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "input"} {
    error "slew_eco: $name misses the slew limit and is not an input pin"
  }
  dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
}
# The global route's settings are those of the stage that routed the database: SIGNAL_LAYERS,
# CLOCK_LAYERS and LAYER_ADJUSTMENTS (pairs of layers and adjustment)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
set split_cell $::env(SPLIT_CELL)
set added {}
set index 0
dict for {net_name pins} $loads {
  set drivers [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "slew_eco: net $net_name has [llength $drivers] instance drivers, not one"
  }
  lassign [pin_centre [lindex $drivers 0]] dx dy
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [pin_centre $pin] lx ly
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
  set x [expr {($dx + $sx / [llength $pins]) / 2.0 / $dbu}]
  set y [expr {($dy + $sy / [llength $pins]) / 2.0 / $dbu}]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  insert_buffer -buffer_cell $split_cell -load_pins $pins -location [list $x $y] \
    -buffer_name slew_split$index -net_name slew_split_net$index
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
      puts [format "%s: net %s split by %s at (%.3f, %.3f) um, driver %s, %d loads" $tag $net_name \
        [$inst getName] $x $y [get_full_name [lindex $drivers 0]] [llength $pins]]
    }
  }
  incr index
}
global_connect

# Legalize the new repeaters with every other instance held in place
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize $tag repair
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "%s: %s placed at (%.3f, %.3f) um" $tag [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Lay again the signal nets on the new repeaters and the signal nets of every cell within 1.5 um of
# one (the router finds no access to a pin whose neighbour's kept wire covers it), and keep every other
# net's wires, clock nets included
set halo [expr {int(1.5 * $dbu)}]
set touched [dict create]
foreach inst $added {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] < $y1 || [$obox yMin] > $y2} {
      continue
    }
    if {![string match "CORE*" [[$other getMaster] getType]]} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "$tag: [dict size $touched] signal nets to lay again, $unwired of them unwired"
global_route -end_incremental -congestion_report_file $out_dir/slew_eco_congestion.rpt
if {[file exists $out_dir/slew_eco_congestion.rpt] && [file size $out_dir/slew_eco_congestion.rpt] > 0} {
  error "$tag: the incremental global route overflows"
}
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
    continue
  }
  if {[llength [$net getGuides]] > 0} {
    $net clearGuides
    incr cleared
  }
}
puts "$tag: guides cleared on $cleared nets that keep their wires"

# Route in detail, stopping on any violation
file delete $out_dir/slew_eco_drc.rpt
detailed_route -output_drc $out_dir/slew_eco_drc.rpt -verbose 1
set drc_markers 0
if {[file exists $out_dir/slew_eco_drc.rpt]} {
  set report [open $out_dir/slew_eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr drc_markers
    }
  }
  close $report
}
puts "$tag: $drc_markers router violations"
if {$drc_markers > 0} {
  write_db $out_dir/slew_eco_violations.odb
  error "$tag: $drc_markers router violations left"
}

# Write the database before the extraction (which drops the router's patches), under a scratch name
# until its own extraction shows no pin over the limit
write_db $out_dir/slew_eco_unchecked.odb
set ::env(IN_ODB) $out_dir/slew_eco_unchecked.odb
extract_and_read $out_dir/slew_eco_after.spef
report_corner_slack "$tag: after"
set missed [slew_violations $out_dir/slew_eco_after.rpt]
puts "$tag: after: [llength $missed] pins over the slew limit"
if {[llength $missed] > 0} {
  error "$tag: [llength $missed] pins still over the slew limit: $missed"
}
file rename -force $out_dir/slew_eco_unchecked.odb $::env(OUT_ODB)
puts "$tag: wrote $::env(OUT_ODB)"
