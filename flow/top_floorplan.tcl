# Top floorplan

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/top_grid.tcl
set_thread_count $::env(NUM_CORES)

# Read the kit, the partition's abstract and the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_slow_liberty
read_verilog $out_dir/synth.v
link_design ecs_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Take the partition's size from its abstract
set partition_master [$db findMaster ecs_partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
puts [format "top_floorplan: partition %.3f x %.3f um" $partition_width $partition_height]

# Find the partitions by master and index
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecs_partition"} {
    continue
  }
  if {![regexp {^g_partition\\?\[(\d+)\\?\]\.u_partition$} [$inst getName] -> index]} {
    error "top_floorplan: unexpected partition instance [$inst getName]"
  }
  dict set partitions $index $inst
}
if {[dict size $partitions] != 8} {
  error "top_floorplan: found [dict size $partitions] partitions, expected 8"
}

# Size the spine for its busiest cut, east of the root arbiters: four partitions' candidates and
# wins, the grant bus, both broadcast lanes and four MBIST interfaces
set row_height 0.27
set spine_signals [expr {4 * (64 + 192 + 64) + (64 + 384) + 2 * 14 + 4 * 13}]
set spine_tracks_per_um 40.0
set spine_track_share 0.8
set spine_minimum [expr {$spine_signals / ($spine_tracks_per_um * $spine_track_share)}]

# Size the channels and bands. Partition origins sit on a 0.432 um grid, the common multiple of
# the site width and the M3 and M5 pitches, so that every copy's pins stay on the top's tracks.
set column_grid 0.432
set channel_target 10.0
set channel_limit 12.0
set column_pitch [snap_up [expr {$partition_width + $channel_target}] $column_grid]
set channel_width [expr {$column_pitch - $partition_width}]
if {$channel_width > $channel_limit} {
  error "top_floorplan: channel of $channel_width um exceeds $channel_limit um"
}
set edge_band [snap_up 3.0 $row_height]
set end_band [snap_up 3.0 $column_grid]

# Stack the rows, the spine rounded up so that the top row's origin lies on a cell row
set bottom_row_y $edge_band
set spine_lly [expr {$bottom_row_y + $partition_height}]
set top_row_y [snap_up [expr {$spine_lly + $spine_minimum}] $row_height]
set spine_ury $top_row_y
set spine_height [expr {$spine_ury - $spine_lly}]
set die_width [expr {2 * $end_band + 3 * $column_pitch + $partition_width}]
set die_height [expr {$top_row_y + $partition_height + $edge_band}]
set spine_centre_y [expr {($spine_lly + $spine_ury) / 2.0}]
set die_centre_x [expr {$die_width / 2.0}]
puts [format "top_floorplan: spine %.2f um for %d signals (at least %.2f), channels %.3f um, bands %.2f um north and south, %.3f um west and east" \
  $spine_height $spine_signals $spine_minimum $channel_width $edge_band $end_band]
puts [format "top_floorplan: die %.3f x %.3f um" $die_width $die_height]

# Make the die, with rows everywhere but the outer row height north and south, where rails would stand half outside
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# Place the top row R0 and the bottom row MX, so that every partition's outer edge faces a die edge
proc column_x {column} {
  global end_band column_pitch
  return [expr {$end_band + $column * $column_pitch}]
}
dict for {index inst} $partitions {
  set column [expr {$index % 4}]
  if {$index < 4} {
    set y $top_row_y
    set orientation R0
  } else {
    set y $bottom_row_y
    set orientation MX
  }
  set x [column_x $column]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    error "top_floorplan: [$inst getName] landed at [microns [$box xMin]] [microns [$box yMin]], not $x $y"
  }
}
puts "top_floorplan: 8 partitions placed, top row R0 and bottom row MX"

# Group the spine logic by the registers that it feeds
proc anchor_group {name} {
  if {[regexp {^g_root\\?\[} $name]} {
    return root
  }
  if {[regexp {^u_(rate|apb|regs|reset_sync|preset_sync)\.} $name]} {
    return west
  }
  if {[regexp {^grant_(valid|ingress)\\?\[} $name]} {
    return east
  }
  return ""
}
proc is_anchor {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[$inst isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || [string match TAP* $master]}]
}

# Collect the groups of the nearest registers and ports in a cell's fan-out. Logic whose fan-out
# ends only in one group's registers joins that group; the rest is placed freely.
set fanout_groups [dict create]
proc fanout_of {inst} {
  global fanout_groups
  set name [$inst getName]
  if {[dict exists $fanout_groups $name]} {
    return [dict get $fanout_groups $name]
  }
  dict set fanout_groups $name {}
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend groups port
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[is_anchor $load_inst]} {
        set group [anchor_group [$load_inst getName]]
        lappend groups [expr {$group eq "" ? "free" : $group}]
      } else {
        lappend groups {*}[fanout_of $load_inst]
      }
    }
  }
  set groups [lsort -unique $groups]
  dict set fanout_groups $name $groups
  return $groups
}

set members [dict create root {} west {} east {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAP* [$master getName]]} {
    continue
  }
  if {[is_anchor $inst]} {
    set group [anchor_group [$inst getName]]
  } else {
    set groups [fanout_of $inst]
    set group [expr {[llength $groups] == 1 && [lindex $groups 0] in {root west east} ? [lindex $groups 0] : ""}]
  }
  if {$group ne ""} {
    dict lappend members $group $inst
  }
}

# Sum each group's area with every flop counted as its scan twin
proc group_area {insts} {
  global db scan_swap
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    regsub {_ASAP7_75t_.*} [$master getName] {} base
    if {[dict exists $scan_swap $base]} {
      regsub $base [$master getName] [dict get $scan_swap $base] twin_name
      set master [$db findMaster $twin_name]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Make inclusive regions, which hold their members and still take repair and clock buffers, sized for
# 50% with every flop counted as its scan twin. With scan, a root region sized for 35% left 169 tracks
# of overflow at its east edge after the global route's ten rounds, and one sized for 50% left 15: the
# wider region lengthens the candidate buses inside it more than it eases the crowding.
set region_utilization 0.50
proc make_region {name insts llx lly urx ury} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "top_floorplan: region %s, %d cells, %.2f to %.2f by %.2f to %.2f um" \
    $name [llength $insts] $llx $urx $lly $ury]
}

# Place the root arbiters across the middle channel, between the second and third columns
foreach group {root west east} {
  set insts [dict get $members $group]
  set area [group_area $insts]
  set width [snap_up [expr {$area / $region_utilization / ($spine_height - 2 * $partition_halo_y)}] $column_grid]
  switch $group {
    root {
      set llx [expr {$die_centre_x - $width / 2.0}]
      set urx [expr {$die_centre_x + $width / 2.0}]
    }
    west {
      set llx 0.0
      set urx $width
    }
    east {
      set llx [expr {$die_width - $width}]
      set urx $die_width
    }
  }
  puts [format "top_floorplan: %s logic %.0f um2 with scan flops, region %.2f um wide at %.0f%%" \
    $group $area $width [expr {$region_utilization * 100}]]
  make_region $group $insts $llx [expr {$spine_lly + $partition_halo_y}] $urx [expr {$spine_ury - $partition_halo_y}]
}

# Put a pin on the nearest track of its layer at a die edge
set track_grid [dict create \
  M3 {0.009 0.036 0.018} M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} \
  M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}]
set pin_depth 0.4
proc place_edge_pin {name layer edge position} {
  global track_grid pin_depth die_width die_height
  lassign [dict get $track_grid $layer] offset pitch width
  set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
  switch $edge {
    north {set location [list $position [expr {$die_height - $pin_depth / 2.0}]]}
    south {set location [list $position [expr {$pin_depth / 2.0}]]}
    west  {set location [list [expr {$pin_depth / 2.0}] $position]}
    east  {set location [list [expr {$die_width - $pin_depth / 2.0}] $position]}
  }
  if {$edge in {north south}} {
    set size [list $width $pin_depth]
  } else {
    set size [list $pin_depth $width]
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [format %.3f [lindex $location 0]] [format %.3f [lindex $location 1]]] -pin_size $size
}

# Find the centre of a partition pin along the partition's edge
proc partition_pin_x {pin} {
  global partition_master
  set mterm [$partition_master findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "top_floorplan: the partition has no pin $pin"
  }
  set box [[lindex [$mterm getMPins] 0] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Keep the north and south pins off the M5 straps and the M5 pads of the rails' vias to M7
set keepouts {}
foreach x [m5_straps $die_width] {
  lappend keepouts [list [expr {$x - $m5_strap_width / 2.0 - 0.1}] [expr {$x + $m5_strap_width / 2.0 + 0.1}]]
}
dict for {net positions} [m7_straps $die_width $end_band $partition_width $column_pitch] {
  foreach x $positions {
    lappend keepouts [list [expr {$x - $m7_width / 2.0 - 0.1}] [expr {$x + $m7_width / 2.0 + 0.1}]]
  }
}
set used_tracks [dict create]
proc free_m5_position {edge x} {
  global keepouts used_tracks
  set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  for {set step 0} {$step < 40} {incr step} {
    foreach candidate [list [expr {$track + $step * 0.048}] [expr {$track - $step * 0.048}]] {
      set free [expr {![dict exists $used_tracks "$edge [format %.3f $candidate]"]}]
      foreach keepout $keepouts {
        if {$candidate > [lindex $keepout 0] && $candidate < [lindex $keepout 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        dict set used_tracks "$edge [format %.3f $candidate]" 1
        return $candidate
      }
    }
  }
  error "top_floorplan: no free M5 track near $x"
}

# Place each ingress port straight outside its partition pin, on the nearest free M5 track
set ingress_pins 0
set largest_shift 0.0
dict for {index inst} $partitions {
  set edge [expr {$index < 4 ? "north" : "south"}]
  set origin [column_x [expr {$index % 4}]]
  for {set local 0} {$local < 8} {incr local} {
    set global [expr {8 * $index + $local}]
    set pairs [list "ing_valid\[$local\]" "ing_valid\[$global\]" "ing_set\[$local\]" "ing_set\[$global\]" \
      "ing_ready\[$local\]" "ing_ready\[$global\]"]
    for {set bit 0} {$bit < 6} {incr bit} {
      lappend pairs "ing_dest\[[expr {6 * $local + $bit}]\]" "ing_dest\[[expr {6 * $global + $bit}]\]"
    }
    foreach {partition_pin top_pin} $pairs {
      set target [expr {$origin + [partition_pin_x $partition_pin]}]
      set x [free_m5_position $edge $target]
      set largest_shift [expr {max($largest_shift, abs($x - $target))}]
      place_edge_pin $top_pin M5 $edge $x
      incr ingress_pins
    }
  }
}
puts [format "top_floorplan: %d ingress pins above and below their partitions, at most %.3f um off their partition pins" \
  $ingress_pins $largest_shift]

# Lead each partition's chains out through the gap beside it: scan_in west of it, scan_out east
proc spread_pins {names layer edge first last} {
  set step [expr {($last - $first) / ([llength $names] + 1)}]
  set index 1
  foreach name $names {
    place_edge_pin $name $layer $edge [free_m5_position $edge [expr {$first + $index * $step}]]
    incr index
  }
}
for {set row 0} {$row < 2} {incr row} {
  set edge [expr {$row == 0 ? "north" : "south"}]
  for {set gap 0} {$gap <= 4} {incr gap} {
    set names {}
    set west_partition [expr {4 * $row + $gap - 1}]
    set east_partition [expr {4 * $row + $gap}]
    if {$gap > 0} {
      for {set chain 0} {$chain < 9} {incr chain} {
        lappend names "scan_out\[[expr {9 * $west_partition + $chain}]\]"
      }
    }
    if {$gap < 4} {
      for {set chain 0} {$chain < 9} {incr chain} {
        lappend names "scan_in\[[expr {9 * $east_partition + $chain}]\]"
      }
    }
    set first [expr {$gap == 0 ? 0.0 : [column_x [expr {$gap - 1}]] + $partition_width}]
    set last [expr {$gap == 4 ? $die_width : [column_x $gap]}]
    spread_pins $names M5 $edge $first $last
  }
}
puts "top_floorplan: 144 partition scan pins in the channels and end bands"

# List the bits of a bus
proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread pins along the spine's end on M4, under the spine's M6 straps
proc spine_end_pins {names edge first last} {
  set step [expr {($last - $first) / ([llength $names] + 1)}]
  set index 1
  foreach name $names {
    place_edge_pin $name M4 $edge [expr {$first + $index * $step}]
    incr index
  }
}

# Place the west end's ports, APB to the north of clk and feedback, reset and test to the south
set west_north [concat pclk presetn [bus_bits apb_paddr 0 11] apb_psel apb_penable apb_pwrite \
  [bus_bits apb_pwdata 0 31] [bus_bits apb_prdata 0 31] apb_pready apb_pslverr]
set scan_last -1
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> bit]} {
    set scan_last [expr {max($scan_last, $bit)}]
  }
}
set west_south [concat fb_valid [bus_bits fb_port 0 5] [bus_bits fb_occupancy 0 7] fb_mark rst_n \
  test_mode scan_en mbist_mode [bus_bits scan_in 72 $scan_last] [bus_bits scan_out 72 $scan_last]]
set clock_gap 1.0
place_edge_pin clk M4 west $spine_centre_y
spine_end_pins $west_north west [expr {$spine_centre_y + $clock_gap}] [expr {$spine_ury - 0.5}]
spine_end_pins $west_south west [expr {$spine_lly + 0.5}] [expr {$spine_centre_y - $clock_gap}]
puts "top_floorplan: [expr {[llength $west_north] + [llength $west_south] + 1}] pins at the spine's west end"

# Place the grant bus at the east end in destination order, destination 0 to the north
set grant_pins {}
for {set dest 63} {$dest >= 0} {incr dest -1} {
  lappend grant_pins {*}[lreverse [bus_bits grant_ingress [expr {6 * $dest}] [expr {6 * $dest + 5}]]] "grant_valid\[$dest\]"
}
spine_end_pins $grant_pins east [expr {$spine_lly + 0.5}] [expr {$spine_ury - 0.5}]
puts "top_floorplan: [llength $grant_pins] grant pins at the spine's east end"

# Check that every port has a pin, each on its own spot
set unplaced {}
set spots [dict create]
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set spot "[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] [$box xMin] [$box yMin]"
  if {[dict exists $spots $spot]} {
    error "top_floorplan: [$term getName] and [dict get $spots $spot] share one spot"
  }
  dict set spots $spot [$term getName]
}
if {[llength $unplaced] > 0} {
  error "top_floorplan: ports without a pin: $unplaced"
}
puts "top_floorplan: [llength [$block getBTerms]] pins placed"

# Insert taps and end caps, cutting rows at the partitions
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 \
  -halo_width_y $partition_halo_y

write_db $out_dir/floorplan.odb
