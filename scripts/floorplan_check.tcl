# Floorplan and scan check

# Targets of the floorplan and scan plan; the tolerance covers taps and port buffers
set target_utilization 0.54
set utilization_tolerance 0.02
# The core of the outline frozen with the release 1.0 RTL, which the flow keeps
set target_core_sites 2389
set target_core_rows 334
set target_top_layer M6
set target_chains 9
set target_chain_length 500
set target_channel 12.0
set target_halo 1.0

source [file dirname [info script]]/../flow/settings.tcl
set failures 0
proc fail {message} {
  global failures
  puts "floorplan_check: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "floorplan_check: ok   $message"
}

foreach name {ODB CHAINS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "floorplan_check: FAIL cannot read $name"
    exit 1
  }
}
puts "floorplan_check: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Flow settings against the targets
foreach {name value target} [list core_sites $core_sites $target_core_sites core_rows $core_rows $target_core_rows \
    top_signal_layer $top_signal_layer $target_top_layer \
    scan_chains $scan_chains $target_chains scan_max_length $scan_max_length $target_chain_length \
    channel_width $channel_width $target_channel macro_halo $macro_halo $target_halo] {
  if {$value != $target} {
    fail "setting $name is $value, target $target"
  } else {
    pass "setting $name is $value"
  }
}

# Utilization of cells, taps and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization_now [expr {$used / $core_area}]
set message [format "utilization %.1f%% against %.0f%% +/- %.0f points" [expr {100 * $utilization_now}] \
  [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($utilization_now - $target_utilization) > $utilization_tolerance} {
  fail $message
} else {
  pass $message
}
if {[$core dx] <= [$core dy]} {
  fail "the core's long edge is not the spine edge"
} else {
  pass [format "core %.3f x %.3f um, long edge to the spine" [um [$core dx]] [um [$core dy]]]
}

# Macros: eight pairs facing a channel, flush with the north edge, legal
set by_ingress [dict create]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_name || ![regexp {g_ingress\\?\[(\d+)\\?\]} [$inst getName] -> ingress]} {
    fail "unexpected macro [$inst getName]"
    continue
  }
  dict set by_ingress $ingress $inst
}
if {[dict size $by_ingress] != 8} {
  fail "[dict size $by_ingress] wheel macros, expected 8"
} else {
  set legal 1
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [dict get $by_ingress [expr {2 * $pair}]]
    set east [dict get $by_ingress [expr {2 * $pair + 1}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "pair $pair is [$west getOrient] and [$east getOrient], expected MY and R0"
      set legal 0
    }
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($gap - $target_channel) > 0.01} {
      fail [format "pair %d channel is %.3f um" $pair $gap]
      set legal 0
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] != [$core yMax]} {
      fail "[$inst getName] is not flush with the north core edge"
      set legal 0
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]} {
      fail "[$inst getName] lies outside the core"
      set legal 0
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "[$inst getName] is not fixed"
      set legal 0
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "[$inst getName] overlaps [$other getName]"
        set legal 0
      }
    }
  }
  if {$legal} {
    pass "8 macros in 4 face-to-face pairs (MY, R0) with 12 um channels, flush north, fixed and apart"
  }
}

# Keep-outs: a blockage over each macro's halo, and once legalized no cell inside it
set covered 0
foreach macro $macros {
  set keep [$macro getBBox]
  set halo [expr {round($target_halo * $dbu)}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= max([$keep xMin] - $halo, [$core xMin]) && [$box xMax] >= min([$keep xMax] + $halo, [$core xMax]) &&
        [$box yMin] <= [$keep yMin] - $halo && [$box yMax] >= [$keep yMax]} {
      incr covered
      break
    }
  }
}
if {$covered != [llength $macros]} {
  fail "[expr {[llength $macros] - $covered}] macros without a blockage over their halo"
} else {
  pass "a $target_halo um blockage around every macro"
}
if {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED)} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      set halo [expr {round($target_halo * $dbu) - 1}]
      if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
          [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside a macro keep-out"
  } else {
    pass "no legalized cell within $target_halo um of a macro"
  }
}

# Pin sides and layers by interface
set wrong_side 0
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set destination_x {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set pin [lindex [$term getBPins] 0]
  if {$pin eq ""} {
    fail "port $name has no pin"
    incr wrong_side
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match ing_* $name]} {
    regexp {\[(\d+)\]} $name -> bit
    set ingress [expr {[string match ing_dest* $name] ? $bit / 6 : $bit}]
    set pair [expr {$ingress / 2}]
    set west [[dict get $by_ingress [expr {2 * $pair}]] getBBox]
    set east [[dict get $by_ingress [expr {2 * $pair + 1}]] getBBox]
    if {[$box yMax] != [$die yMax] || $layer ne $ingress_pin_layer || $x < [$west xMin] || $x > [$east xMax]} {
      fail "ingress pin $name is at ([um $x], [um [$box yMax]]) on $layer, not on M5 above its pair"
      incr wrong_side
    }
  } else {
    if {[$box yMin] != [$die yMin] || $layer ni $spine_pin_layers} {
      fail "spine pin $name is not on the south edge on M5 or M3"
      incr wrong_side
    }
    if {$name eq "clk" && abs($x - $middle) > $dbu} {
      fail "clk is [um [expr {abs($x - $middle)}]] um from the middle"
      incr wrong_side
    }
    if {[regexp {^cand_valid\[(\d+)\]$} $name -> dest]} {
      lappend destination_x [list $dest $x]
    }
  }
}
set order [lmap entry [lsort -integer -index 1 $destination_x] {lindex $entry 0}]
if {$order ne [lsort -integer $order] || [llength $order] != 64} {
  fail "spine pins are not in destination order"
  incr wrong_side
}
if {$wrong_side == 0} {
  pass "ingress pins on M5 above their pairs, other pins south on M5 and M3 in destination order, clk in the middle"
}

# Routing layers: no pin or supply shape above the top signal layer
set top_level [[[$block getTech] findLayer $target_top_layer] getRoutingLevel]
set too_high 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr too_high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr too_high
      }
    }
  }
}
set max_layer [$block getMaxRoutingLayer]
if {$too_high > 0 || $max_layer > $top_level} {
  fail "$too_high shapes above $target_top_layer, routing up to level $max_layer"
} else {
  pass "pins, grid and routing limited to M1..$target_top_layer"
}

# Scan chains: count, length, and each link in the netlist, looking through buffers
proc buffered_source {net} {
  for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
  return $net
}
set handle [open $::env(CHAINS)]
set chains {}
set current ""
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> current scan_input scan_output length]} {
    dict set chains $current [list $scan_input $scan_output]
    set chain_flops($current) {}
  } elseif {$current ne "" && [regexp {^\d+ (\S+)$} $line -> name]} {
    lappend chain_flops($current) [string map {[ {\[} ] {\]}} $name]
  } else {
    fail "unparsed line in the chain file: $line"
  }
}
close $handle
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set broken 0
if {[dict size $chains] != $target_chains} {
  fail "[dict size $chains] chains, expected $target_chains"
}
dict for {chain ports} $chains {
  set flops $chain_flops($chain)
  if {[llength $flops] > $target_chain_length} {
    fail "chain $chain has [llength $flops] flops, more than $target_chain_length"
  }
  incr chained [llength $flops]
  lassign $ports scan_input scan_output
  set expected [[$block findBTerm $scan_input] getNet]
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $chain names $name, which is not in the design"
      incr broken
      break
    }
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL" || ($scan_net ne $expected && [buffered_source $scan_net] ne [buffered_source $expected])} {
      incr broken
    }
    set expected [[$inst findITerm QN] getNet]
  }
  set out_net [[$block findBTerm $scan_output] getNet]
  if {$out_net ne $expected && [buffered_source $out_net] ne [buffered_source $expected]} {
    incr broken
  }
}
if {$broken > 0} {
  fail "$broken scan links do not follow the chain file"
}
if {$chained != $scan_flops} {
  fail "chains hold $chained flops, the design has $scan_flops scan flops"
}
if {$broken == 0 && $chained == $scan_flops && [dict size $chains] == $target_chains} {
  pass "$scan_flops scan flops in $target_chains chains of at most $target_chain_length, linked as listed"
}

if {$failures > 0} {
  puts "floorplan_check: FAIL ($failures)"
  exit 1
}
puts "floorplan_check: PASS"
