# Partition grid plan estimate

# Read the grid recipe, any setting overrides of a candidate recipe (PLAN_SETTINGS, an optional Tcl
# file), and the placed database (ODB)
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/partition_grid.tcl
if {[info exists ::env(PLAN_SETTINGS)] && $::env(PLAN_SETTINGS) ne ""} {
  source $::env(PLAN_SETTINGS)
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Take the supply wires and pins off and lay the recipe of flow/partition_grid.tcl afresh over the
# placed cells. The solver ignores the signal wires.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
lassign [partition_grid] first_y strap_count

# The solver feeds a net over all of its pins, and the grid makes the M6 straps pins: take the pins
# off again, leaving the straps as wires, so that only the landings feed the net
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# Set the kit's wire resistance per square from its per-micron figure of a minimum-width wire, and
# each cut's resistance, both from the platform's RC settings (kilohm there)
set source [open $platform_dir/setRC.tcl]
set rc_text [read $source]
close $source
set layers_set 0
foreach line [split $rc_text "\n"] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / double($dbu)}]
    incr layers_set
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> name value]} {
    [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
    incr layers_set
  }
}
if {$layers_set < 12} {
  error "ir_plan: only $layers_set layer resistances found in $platform_dir/setRC.tcl"
}

# Set each instance's power from the power table of an earlier sign-off run (POWER_TSV, with
# instance, cell, internal, switching, leakage and total in W), and add the macro allowance
# (MACRO_MW, in mW) to each wheel macro
set source [open $::env(POWER_TSV)]
gets $source header
set powered 0
set total 0.0
while {[gets $source line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage watts
  if {$cell eq $macro_name} {
    set watts [expr {$watts + $::env(MACRO_MW) / 1000.0}]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
  }
  if {$inst eq "NULL"} {
    error "ir_plan: no instance $name in $::env(ODB)"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
  incr powered
}
close $source
puts [format "ir_plan: %d instances powered, %.2f mW" $powered [expr {$total * 1000}]]

# Feed each rail at the M7 landings that the recipe asks of the top, which are the crossings of the M7
# straps with the rail's M6 straps, and solve for its static drop. This is the flow's own planning
# estimate ahead of a sign-off run, and it writes its report and voltage files to OUT_DIR.
set landings [partition_landing_xs]
set report [open $out_dir/ir_plan.txt w]
foreach name {VDD VSS} voltage {0.7 0.0} {
  set net [$block findNet $name]
  set_pdnsim_net_voltage -net $name -voltage $voltage
  set ys {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} {
        continue
      }
      if {[$sbox getDX] > [$sbox getDY]} {
        lappend ys [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      }
    }
  }
  set ys [lsort -unique -integer $ys]
  set bterm [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $bterm]
  set half [expr {int(0.272 * $dbu)}]
  set points 0
  foreach x [dict get $landings $name] {
    set xc [expr {int(round($x * $dbu))}]
    foreach y $ys {
      odb::dbBox_create $pin [$tech findLayer M6] [expr {$xc - $half}] [expr {$y - $half}] \
        [expr {$xc + $half}] [expr {$y + $half}]
      incr points
    }
  }
  $pin setPlacementStatus FIRM
  puts "ir_plan: $name fed at $points points on [llength $ys] M6 straps"
  analyze_power_grid -net $name -voltage_file $out_dir/ir_plan_$name.csv
  puts $report "$name $points points"
}
close $report
