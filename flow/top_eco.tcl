# Top timing ECO

# Load the shared steps, writing to OUT_DIR on NUM_CORES threads
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/top_backend.tcl
set_thread_count $::env(NUM_CORES)
set corners {SS TT FF}

# Read the routed database (IN_ODB). DESIGN_NAME is ecs_top or ecs_partition, and the top reads each
# partition as the routed timing view in PARTITION_DIR.
read_corner_liberty $corners
if {$::env(DESIGN_NAME) eq "ecs_top"} {
  read_partition_views $corners
}
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Extract the routed wires, since hold repair on the global route's estimates left misses of up to
# 22 ps at FF on the routed wires in the first pass. The kit's one set of rules serves every corner.
# Run the extractor in a session of its own, because it drops the router's patches from the database
# that it reads, and the router here keeps every wire that the repair does not touch, patches included.
set ::env(SPEF) $out_dir/eco_before.spef
exec [info nameofexecutable] -no_init -exit [file dirname [info script]]/top_extract.tcl \
  >& $out_dir/eco_extract.log
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco_before.spef
}

# Read the functional constraints (SDC) as the flow reads them, with the mode pins left free so that
# the functional, scan shift and memory test paths are all timed. The functional mode cuts the hold
# paths from rst_n and presetn, but scan shift drives both against their clocks (minimum delay 0 at the
# mean arrival), so time those paths too, which end at the reset synchronizers' first flops.
set ::clock_tree_built 1
read_reset_timed_constraints $::env(SDC) $out_dir/eco.sdc eco

# Report the starting slack and checks
report_corner_slack "eco: before"
report_check_types -max_slew -max_capacitance -violators > $out_dir/eco_design_before.rpt
proc report_design_checks {stage} {
  puts [format "eco: %s: %d slew and %d capacitance violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_design_checks "before"

# Record every instance and its cell, so that the changed ones can be told afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance with a margin, then the reset paths and hold, inside an incremental global
# route. SIGNAL_LAYERS, CLOCK_LAYERS and LAYER_ADJUSTMENTS (pairs of layers and adjustment) are the
# settings of the stage that routed the database. SLEW_MARGIN is in percent and HOLD_MARGIN in ps.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
pad_reset_paths eco $::env(HOLD_MARGIN) BUFx2_ASAP7_75t_R 16
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect

# Tell the new and resized instances from the rest, and hold the rest in place while the new ones are
# legalized. With nothing changed, keep the routed database as it is.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] instances new or resized"
if {[llength $changed] == 0} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Keep the routed database's own file
  puts "eco: nothing to repair, the routed database is kept as it is"
  file copy -force $::env(IN_ODB) $::env(OUT_ODB)
  exit
}
legalize eco repair
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take off the wires of the nets to be routed again, keeping the supply's.
# REROUTE = all lays every signal net afresh on the new guides. The router routes every net that has a
# guide and the incremental global route gives every net one, so on the second pass a net that kept its
# old wires was routed over them. Rerouting every net moves the clock wires too, and on the third pass a
# scan path with 10.8 ps of hold at FF before the ECO had -5.7 ps after it.
# REROUTE = signal lets the clock nets keep their wires and lose their guides, unless a new or resized
# instance is on one, and lays every other signal net again.
# REROUTE = changed lays again only the nets on or beside a new or resized instance. On the third pass
# the router then stopped with DRT-1231 on a flop's scan enable pin far from any change, on a scan
# enable net that a new buffer had split, even with the signal nets of every instance within 1.5 um of
# a change laid again too.
set reroute [expr {[info exists ::env(REROUTE)] ? $::env(REROUTE) : "all"}]
set touched {}
if {$reroute eq "changed"} {
  set halo [expr {int(1.5 * $dbu)}]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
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
      if {[[$other getMaster] getType] ne "CORE" && ![string match "CORE*" [[$other getMaster] getType]]} {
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
} elseif {$reroute eq "signal"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set touched [$net getName] $net
      }
    }
  }
} elseif {$reroute ne "all"} {
  error "eco: REROUTE is $reroute, not all, signal or changed"
}
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {$reroute ne "all" && ![dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: $unwired signal nets unrouted for the router"
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
if {[file exists $out_dir/eco_congestion.rpt] && [file size $out_dir/eco_congestion.rpt] > 0} {
  error "eco: the incremental global route overflows"
}

# The router takes its guides from the database, where the global route keeps one for every net: unless
# REROUTE = all, clear them on every net that kept its wires, so that the router lays only the others
# (with the guides kept, it routed every net again over its own wires, and counted 790,965 violations
# a third of the way through)
if {$reroute ne "all"} {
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
  puts "eco: guides cleared on $cleared nets that keep their wires"
}

# Route in detail, stopping on any violation
file delete $out_dir/eco_drc.rpt
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
set drc_markers 0
if {[file exists $out_dir/eco_drc.rpt]} {
  set report [open $out_dir/eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr drc_markers
    }
  }
  close $report
}
puts "eco: $drc_markers router violations"
if {$drc_markers > 0} {
  write_db $out_dir/eco_violations.odb
  error "eco: $drc_markers router violations left"
}

# Write the database (OUT_ODB) before the extraction, which drops the router's patches. On the second
# pass the database was written after it, and sign-off's routing check found 23,953 minimum-area
# markers on M2 and thousands more, where the first pass's routed database, written before any
# extraction, passed.
write_db $::env(OUT_ODB)

# Time the result on its own extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco_after.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco_after.spef
}
report_corner_slack "eco: after"
report_design_checks "after"
