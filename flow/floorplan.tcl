# Floorplan

source [file dirname [info script]]/common.tcl
set design $::env(DESIGN)

# Read the kit and the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_slow_liberty
read_verilog $out_dir/synth.v
link_design $design

# Sum cell area with each flop counted as its scan twin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend macros $inst
    continue
  }
  regsub {_ASAP7_75t_.*} $master_name {} base
  if {[dict exists $scan_swap $base]} {
    regsub $base $master_name [dict get $scan_swap $base] twin_name
    set master [[ord::get_db] findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: %d instances, cell area %.1f um2 (scan flops counted), macro area %.1f um2" \
  [llength [$block getInsts]] $cell_area $macro_area]

# The core of the frozen outline, whose north edge lies on the macros' pin grid
set site_width 0.054
set row_height 0.27
set margin 0.54
set core_width [expr {$core_sites * $site_width}]
set row_count $core_rows
if {[expr {round(($margin + $row_count * $row_height) * 1000) % 48}] != 0} {
  error "floorplan: the north edge of $row_count rows is off the macros' pin grid"
}
set core_height [expr {$row_count * $row_height}]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
set die_urx [expr {$core_urx + $margin}]
set die_ury [expr {$core_ury + $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_urx $die_ury [expr {($cell_area + $macro_area) / ($core_width * $core_height) * 100}]]

# Find the wheel macros by master and ingress index
set macro_by_ingress [dict create]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_name} {
    error "floorplan: unexpected block [$inst getName]"
  }
  if {![regexp {g_ingress\\?\[(\d+)\\?\]} [$inst getName] -> ingress]} {
    error "floorplan: no ingress index in [$inst getName]"
  }
  dict set macro_by_ingress $ingress $inst
}
if {[dict size $macro_by_ingress] != 8} {
  error "floorplan: found [dict size $macro_by_ingress] wheel macros, expected 8"
}

# Place four face-to-face pairs along the north edge, each centred in its quarter
set macro_master [[ord::get_db] findMaster $macro_name]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_y [expr {$core_ury - $macro_height}]
set quarter [expr {$core_width / 4.0}]
if {$quarter < 2 * $macro_width + $channel_width} {
  error "floorplan: core width $core_width um cannot hold four macro pairs"
}
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {$core_llx + ($pair + 0.5) * $quarter}]
  set west_x [expr {round(($centre - $channel_width / 2.0 - $macro_width) * 1000) / 1000.0}]
  set east_x [expr {round(($centre + $channel_width / 2.0) * 1000) / 1000.0}]
  set west [dict get $macro_by_ingress [expr {2 * $pair}]]
  set east [dict get $macro_by_ingress [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $west_x $macro_y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $macro_y] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

# Check macro legality
proc check_macros {block macros core_llx core_lly core_urx core_ury} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    set llx [$box xMin]; set lly [$box yMin]; set urx [$box xMax]; set ury [$box yMax]
    if {$llx < round($core_llx * $dbu) || $lly < round($core_lly * $dbu) ||
        $urx > round($core_urx * $dbu) || $ury > round($core_ury * $dbu)} {
      error "floorplan: macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "floorplan: macro [$inst getName] is not fixed"
    }
    # The first pin's centre sits 60 nm above the origin, so M4 tracks at 12 + 48k nm need the origin on 48 nm.
    if {$lly % 48 != 0} {
      error "floorplan: macro [$inst getName] pins are off the M4 tracks"
    }
    foreach other $boxes {
      lassign $other name ollx olly ourx oury
      if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
        error "floorplan: macro [$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] $llx $lly $urx $ury]
  }
  puts "floorplan: [llength $macros] macros inside the core, on grid and apart"
}
check_macros $block $macros $core_llx $core_lly $core_urx $core_ury

# Keep cells off a band around each macro, where its pins and the row ends need room
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, round($core_llx * $dbu))}] [expr {[$box yMin] - $halo}] \
    [expr {min([$box xMax] + $halo, round($core_urx * $dbu))}] [$box yMax]
}

# Insert taps and end caps, cutting rows around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep M5 pins off the tracks of the M5 straps
proc free_m5_track {x core_llx} {
  global m5_strap_width m5_strap_pitch m5_strap_offset
  set half_pitch [expr {$m5_strap_pitch / 2.0}]
  set keep_out [expr {$m5_strap_width / 2.0 + 0.1}]
  set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  for {set step 0} {$step < 20} {incr step} {
    foreach candidate [list [expr {$track + $step * 0.048}] [expr {$track - $step * 0.048}]] {
      set phase [expr {fmod($candidate - $core_llx - $m5_strap_offset, $half_pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $half_pitch}]
      }
      if {$phase > $keep_out && $phase < $half_pitch - $keep_out} {
        return $candidate
      }
    }
  }
  error "floorplan: no free M5 track near $x"
}

# Put a pin on the nearest track of its layer at the die edge
proc place_edge_pin {name layer x edge} {
  global core_llx die_ury
  if {$layer eq "M5"} {
    set x [free_m5_track $x $core_llx]
    set size {0.024 0.4}
  } else {
    set x [expr {0.009 + round(($x - 0.009) / 0.036) * 0.036}]
    set size {0.018 0.4}
  }
  set y [expr {$edge eq "north" ? $die_ury - 0.2 : 0.2}]
  place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] [format %.3f $y]] -pin_size $size
}

# Place each ingress's pins on M5 above its own pair's channel
set pin_step 0.576
for {set ingress 0} {$ingress < 8} {incr ingress} {
  set pair [expr {$ingress / 2}]
  set centre [expr {$core_llx + ($pair + 0.5) * $quarter}]
  set start [expr {$ingress % 2 == 0 ? $centre - $channel_width / 2.0 + 0.6 : $centre + 0.6}]
  set names [list "ing_valid\[$ingress\]" "ing_set\[$ingress\]"]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend names "ing_dest\[[expr {6 * $ingress + $bit}]\]"
  }
  lappend names "ing_ready\[$ingress\]"
  foreach name $names {
    place_edge_pin $name $ingress_pin_layer $start north
    set start [expr {$start + $pin_step}]
  }
}

# Order the spine pins by destination, with the shared inputs in the middle
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc destination_pins {first last} {
  set names {}
  for {set dest $first} {$dest <= $last} {incr dest} {
    lappend names "cand_valid\[$dest\]"
    for {set bit 0} {$bit < 3} {incr bit} {
      lappend names "cand_ingress\[[expr {3 * $dest + $bit}]\]"
    }
    lappend names "win\[$dest\]"
  }
  return $names
}
set west_pins [concat [bus_bits scan_in $scan_chains] [destination_pins 0 31] \
  rst_n test_mode scan_en mbist_mode ivl_valid [bus_bits ivl_dest 6] [bus_bits ivl_value 7] \
  mbist_start [bus_bits mbist_select 3]]
set east_pins [concat ivl_refresh_valid [bus_bits ivl_refresh_dest 6] [bus_bits ivl_refresh_value 7] \
  mbist_done [bus_bits mbist_result 8] [destination_pins 32 63] [bus_bits scan_out $scan_chains]]

# Spread each half evenly, alternating M5 and M3, with clk at the middle
set middle [expr {$core_llx + $core_width / 2.0}]
place_edge_pin clk M5 $middle south
set west_step [expr {($middle - 0.5 - $core_llx - 1.0) / ([llength $west_pins] - 1)}]
set east_step [expr {($core_urx - 1.0 - $middle - 0.5) / ([llength $east_pins] - 1)}]
set index 0
foreach name $west_pins {
  set x [expr {$core_llx + 1.0 + $index * $west_step}]
  place_edge_pin $name [lindex $spine_pin_layers [expr {$index % 2}]] $x south
  incr index
}
set index 0
foreach name $east_pins {
  set x [expr {$middle + 0.5 + $index * $east_step}]
  place_edge_pin $name [lindex $spine_pin_layers [expr {$index % 2}]] $x south
  incr index
}

# Check that every port is placed
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a pin: $unplaced"
}
puts "floorplan: [llength [$block getBTerms]] pins placed"

write_db $out_dir/floorplan.odb
