# Top grid plan estimate

# Read the placed database (ODB)
source [file dirname [info script]]/common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Set the kit's wire resistance per square from the per-micron figure of a minimum-width wire, and each
# cut's resistance, from the platform's RC settings (kilohm there). The platform leaves out M8 and M9,
# which are set to 0.01 kilohm per micron of a minimum-width wire.
set source [open $platform_dir/setRC.tcl]
set rc_text [read $source]
close $source
set resistances [dict create M8 0.01 M9 0.01]
foreach line [split $rc_text "\n"] {
  if {[regexp {^set_layer_rc -(?:layer|via) ([MV]\d) -resistance (\S+)} $line -> name value]} {
    dict set resistances $name $value
  }
}
if {[dict size $resistances] < 17} {
  error "top_ir_plan: only [dict size $resistances] layer resistances found"
}
dict for {name value} $resistances {
  set layer [$tech findLayer $name]
  if {[string match M* $name]} {
    $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / double($dbu)}]
  } else {
    $layer setResistance [expr {$value * 1000.0}]
  }
}

# Give each partition the power of its own sign-off run (PARTITION_MW) and each of the top's own cells
# an even share of the top's own power (TOP_MW)
set partition_w [expr {$::env(PARTITION_MW) / 1000.0}]
set cells {}
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ecs_partition"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_w
    incr partitions
  } elseif {![$master isBlock] && [$inst isPlaced] && ![string match TAPCELL* [$master getName]] &&
      ![string match FILL* [$master getName]]} {
    lappend cells [$inst getName]
  }
}
if {$partitions != 8 || ([llength $cells] == 0 && $::env(TOP_MW) > 0)} {
  error "top_ir_plan: found $partitions partitions and [llength $cells] placed cells"
}
set cell_w [expr {[llength $cells] > 0 ? $::env(TOP_MW) / 1000.0 / [llength $cells] : 0.0}]
foreach name $cells {
  set_pdnsim_inst_power -inst $name -power $cell_w
}
puts [format "top_ir_plan: 8 partitions at %.2f mW, %d cells sharing %.2f mW, %.2f mW in all" \
  $::env(PARTITION_MW) [llength $cells] $::env(TOP_MW) [expr {8 * $::env(PARTITION_MW) + $::env(TOP_MW)}]]

# Read the bump points that the grid stage writes to its power_sources.toml (SOURCES)
set handle [open $::env(SOURCES)]
set net ""
set points [dict create VDD {} VSS {}]
while {[gets $handle line] >= 0} {
  if {[regexp {^sources\.(VDD|VSS) = } $line -> found]} {
    set net $found
  } elseif {[regexp {^\s*\["M9", ([0-9.]+), ([0-9.]+)\],?$} $line -> x y]} {
    dict lappend points $net [list $x $y]
  } elseif {[string trim $line] ni {"" "]" "\[power\]"} && ![string match "#*" $line]} {
    error "top_ir_plan: unparsed line in $::env(SOURCES): $line"
  }
}
close $handle

# Feed each rail at its bump points as pins on M9, and solve for the static drop from the bumps to the
# partitions' M7 landings and the top's own cell rails. This is the flow's own planning estimate ahead
# of a sign-off run, and it writes its report and voltage files to OUT_DIR.
set report [open $out_dir/top_ir_plan.txt w]
foreach name {VDD VSS} voltage {0.7 0.0} {
  set net [$block findNet $name]
  if {[llength [dict get $points $name]] == 0} {
    error "top_ir_plan: no $name feed points"
  }
  set_pdnsim_net_voltage -net $name -voltage $voltage
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  }
  set pin [odb::dbBPin_create $bterm]
  set half [expr {int(0.4 * $dbu)}]
  foreach point [dict get $points $name] {
    lassign $point x y
    set xc [expr {int(round($x * $dbu))}]
    set yc [expr {int(round($y * $dbu))}]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$xc - $half}] [expr {$yc - $half}] \
      [expr {$xc + $half}] [expr {$yc + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "top_ir_plan: $name fed at [llength [dict get $points $name]] points"
  analyze_power_grid -net $name -voltage_file $out_dir/top_ir_plan_$name.csv
  puts $report "$name [llength [dict get $points $name]] points"
}
close $report
