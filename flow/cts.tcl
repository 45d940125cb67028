# Clock tree

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_corner_liberty {SS FF}
read_db $out_dir/place.odb
write_flow_constraints $::env(SDC) $out_dir/flow.sdc
read_constraints $out_dir/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Estimate clock wires on M5, where the tree is routed, rather than at the platform's average
set_wire_rc -clock -layer M5
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock M4-$top_signal_layer
estimate_parasitics -placement

# Take the macros' clock pins off the net, so that the tree builder balances the registers alone
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Build the tree of LVT BUFx12. Left to choose, the builder takes BUFx24 throughout, for twice the area
# and about 10 ps more insertion delay.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets

# Whether a clock buffer's input comes from the clock port through buffers alone, and not through a
# clock gate: only such a buffer may feed a macro, whose clock must not stop with a gate's enable
proc ungated {inst} {
  set net [[$inst findITerm A] getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Find the leaf buffers of the ungated tree, which drive registers or clock gates
proc leaf_buffers {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$inst getMaster] &&
          [[[$iterm getInst] getMaster] isSequential]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# Hang each macro on a buffer of its own, fed from the same net as the nearest leaf buffer, so that
# the macro is clocked near the registers' arrival without loading a leaf with its 50 fF. A BUFx24
# drives that load in about the time that a leaf BUFx12 takes for its registers.
set leaves [leaf_buffers $block]
set macro_clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set macro_count 0
foreach {read_pin write_pin} $macro_clock_pins {
  set macro [$read_pin getInst]
  lassign [$read_pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_clock_buffer "clkbuf_macro_$macro_count"]
  set net [odb::dbNet_create $block "clknet_macro_$macro_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $read_pin connect $net
  $write_pin connect $net
  # Put the buffer beside the pin edge, clear of the macro's halo; legalization moves it onto a row
  set macro_box [$macro getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set edge_x [expr {$side < 0 ? [$macro_box xMin] - round(1.5 * $dbu) - [[$buffer getMaster] getWidth] : [$macro_box xMax] + round(1.5 * $dbu)}]
  $buffer setLocation $edge_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s, fed beside %s (%.1f um away)" [$macro getName] [$buffer getName] \
    [$nearest getName] [expr {$best_distance / double($dbu)}]]
  incr macro_count
}
global_connect

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Read the constraints again, now with propagated clocks and budgets from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $out_dir/flow.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -include_internal_latency
report_corner_slack "cts: before repair"

# Repair setup, then hold at both corners with a margin for flat timing at the top
set setup_margin 20
set hold_margin 10
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_connect

# Legalize
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "cts: $violations placement violations"
}
check_supply
estimate_parasitics -placement
report_design_area
report_corner_slack "cts: after repair"

write_db $out_dir/cts.odb
