# Static drop under load

source [file dirname [info script]]/settings.tcl
set_thread_count 1
set out_dir $::env(OUT_DIR)
set scale $::env(SCALE)
set supply $::env(SUPPLY)
set macro_mw $::env(MACRO_MW)
foreach {name value} [list SCALE $scale SUPPLY $supply MACRO_MW $macro_mw] {
  if {![string is double -strict $value] || $value < 0} {
    error "ir_load: $name is '$value', not a number"
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "ir_load: read $::env(ODB), [llength [$block getInsts]] instances"

# Set each layer's resistance from the platform's RC settings
# The settings give a wire's resistance per micron at minimum width and a cut's, both in kilohm. M8
# and M9 have none there, so they take M7's resistance per square.
set source [open $platform_dir/setRC.tcl]
set layers_set 0
while {[gets $source line] >= 0} {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / double($dbu)}]
    incr layers_set
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> name value]} {
    [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
    incr layers_set
  }
}
close $source
if {$layers_set != 15} {
  error "ir_load: $layers_set layer resistances in $platform_dir/setRC.tcl, not 15"
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]

# Read a power table into a dict of instance and cell to watts, the macro allowance added
proc read_power {path} {
  global macro_name macro_mw
  set table [dict create]
  set handle [open $path]
  gets $handle header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "ir_load: $path has the header '$header'"
  }
  set number 1
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line "\t"]
    lassign $fields name cell internal switching leakage watts
    if {[llength $fields] != 6 || ![string is double -strict $watts] || $watts < 0} {
      error "ir_load: unparsed line $number of $path: $line"
    }
    if {[dict exists $table $name]} {
      error "ir_load: $name listed twice in $path"
    }
    if {$cell eq $macro_name} {
      set watts [expr {$watts + $macro_mw / 1000.0}]
    }
    dict set table $name [list $cell $watts]
  }
  close $handle
  if {[dict size $table] == 0} {
    error "ir_load: $path lists no instance"
  }
  return $table
}

# Find every instance by its name as the power table writes it, without escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# Take each hardened block at its own run's total power, macro allowances included
set block_w 0.0
set block_macro_w 0.0
if {[info exists ::env(BLOCK_POWER_TSV)] && $::env(BLOCK_POWER_TSV) ne ""} {
  set block_table [read_power $::env(BLOCK_POWER_TSV)]
  set macros 0
  dict for {name entry} $block_table {
    set block_w [expr {$block_w + [lindex $entry 1]}]
    if {[lindex $entry 0] eq $macro_name} {
      set block_macro_w [expr {$block_macro_w + [lindex $entry 1]}]
      incr macros
    }
  }
  unset block_table
  puts [format "ir_load: each block at %.3f mW from %s, of which %d macros %.3f mW with %s mW each added" \
    [expr {1000 * $block_w}] $::env(BLOCK_POWER_TSV) $macros [expr {1000 * $block_macro_w}] $macro_mw]
}

# Set every instance's power from the table, scaled
# Instances at zero power, such as fillers and taps, are left unset: with no Liberty read, the
# solver counts them at zero.
set table [read_power $::env(POWER_TSV)]
if {[dict size $table] != [dict size $instances]} {
  error "ir_load: $::env(POWER_TSV) lists [dict size $table] instances, $::env(ODB) holds [dict size $instances]"
}
set total 0.0
set macro_w 0.0
set blocks 0
dict for {name entry} $table {
  lassign $entry cell watts
  if {![dict exists $instances $name]} {
    error "ir_load: no instance $name in $::env(ODB)"
  }
  set inst [dict get $instances $name]
  set master [$inst getMaster]
  if {[$master getName] ne $cell} {
    error "ir_load: $name is [$master getName] in $::env(ODB) but $cell in $::env(POWER_TSV)"
  }
  if {[$master isBlock] && $cell ne $macro_name} {
    if {$block_w == 0.0} {
      error "ir_load: $name is a block, and BLOCK_POWER_TSV gives no power for it"
    }
    set watts $block_w
    set macro_w [expr {$macro_w + $scale * $block_macro_w}]
    incr blocks
  }
  set watts [expr {$scale * $watts}]
  if {$cell eq $macro_name} {
    set macro_w [expr {$macro_w + $watts}]
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  set total [expr {$total + $watts}]
}
puts [format "ir_load: %d instances, %d blocks, at %s times: %.3f mW, wheel macros %.3f mW" \
  [dict size $table] $blocks $scale [expr {1000 * $total}] [expr {1000 * $macro_w}]]
unset table instances

# Read the feed points of each rail
set points [dict create VDD {} VSS {}]
set handle [open $::env(SOURCES)]
set net ""
while {[gets $handle line] >= 0} {
  if {[regexp {^sources\.(VDD|VSS) = \[$} $line -> net]} {
    continue
  } elseif {$net ne "" && [regexp {^\s*\["(M\d)", ([0-9.]+), ([0-9.]+)\],?$} $line -> layer x y]} {
    dict lappend points $net [list $layer $x $y]
  } elseif {[string trim $line] ni {"" "\]" "\[power\]"} && ![string match "#*" $line]} {
    error "ir_load: unparsed line in $::env(SOURCES): $line"
  }
}
close $handle

# Hold every power net at the supply and every ground net at 0 V
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

set report [open $out_dir/ir_load.txt w]
puts $report "net\tpoints\tpower_mw\tworst_mv\tworst_pct\tinstance\tx_um\ty_um"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {[llength [dict get $points $name]] == 0} {
    error "ir_load: no $name feed points in $::env(SOURCES)"
  }

  # Turn the rail's pins into plain wires
  # The solver feeds a net over all of its pins, and the partition's M6 straps are pins.
  set pin_wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }

  # Feed the rail at each point through a square as wide as the strap under it
  # The solver keeps one node per ten tracks along a strap, and a feed that holds no node feeds
  # nothing. So a feed on a strap narrower than ten tracks, such as the partition's M6, is drawn
  # ten tracks long.
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend straps [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  set pin [odb::dbBPin_create $bterm]
  foreach point [dict get $points $name] {
    lassign $point layer x y
    set xc [expr {round($x * $dbu)}]
    set yc [expr {round($y * $dbu)}]
    set found 0
    foreach strap $straps {
      lassign $strap strap_layer llx lly urx ury
      if {$strap_layer eq $layer && $llx <= $xc && $xc <= $urx && $lly <= $yc && $yc <= $ury} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "ir_load: the $name feed point ($x, $y) um on $layer lies on no $name strap"
    }
    set across [expr {min($urx - $llx, $ury - $lly)}]
    set along [expr {max($across, 10 * [[$tech findLayer $layer] getPitch])}]
    if {$urx - $llx > $ury - $lly} {
      set half_x [expr {$along / 2}]
      set half_y [expr {$across / 2}]
    } else {
      set half_x [expr {$across / 2}]
      set half_y [expr {$along / 2}]
    }
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$xc - $half_x}] [expr {$yc - $half_y}] \
      [expr {$xc + $half_x}] [expr {$yc + $half_y}]
  }
  $pin setPlacementStatus FIRM
  puts "ir_load: $name fed at [llength [dict get $points $name]] points, each [expr {$along / double($dbu)}] um along its strap"

  analyze_power_grid -net $name -voltage_file $out_dir/ir_load_$name.csv

  # Find the worst drop in the voltage file
  set handle [open $out_dir/ir_load_$name.csv]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "ir_load: ir_load_$name.csv has the header '$header'"
  }
  set worst -1.0
  set pins 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    if {![string is double -strict $volts]} {
      error "ir_load: unparsed line in ir_load_$name.csv: $line"
    }
    set drop [expr {$name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $instance $x $y]
    }
    incr pins
  }
  close $handle
  if {$pins == 0} {
    error "ir_load: ir_load_$name.csv lists no pin"
  }
  puts [format "ir_load: %s worst %.3f mV (%.4f %%) at %s (%s, %s) um over %d pins" $name \
    [expr {1000 * $worst}] [expr {100 * $worst / $supply}] {*}$worst_at $pins]
  puts $report [format "%s\t%d\t%.4f\t%.3f\t%.5f\t%s\t%s\t%s" $name [llength [dict get $points $name]] \
    [expr {1000 * $total}] [expr {1000 * $worst}] [expr {100 * $worst / $supply}] {*}$worst_at]
}
close $report
