# Top power grid

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/top_grid.tcl
set_thread_count $::env(NUM_CORES)

read_db $out_dir/scan_swap.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Find the partitions, the spine between the rows and the column pitch
set partitions {}
set spine_lly 0.0
set spine_ury $die_height
set column_origins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecs_partition"} {
    continue
  }
  lappend partitions $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_lly [expr {max($spine_lly, [microns [$box yMax]])}]
  } else {
    set spine_ury [expr {min($spine_ury, [microns [$box yMin]])}]
    lappend column_origins [microns [$box xMin]]
  }
}
set column_origins [lsort -real $column_origins]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set column_pitch [expr {[lindex $column_origins 1] - [lindex $column_origins 0]}]
puts [format "top_pdn: %d partitions, spine %.2f to %.2f um, column pitch %.3f um" \
  [llength $partitions] $spine_lly $spine_ury $column_pitch]

# Connect every supply pin, the partitions' M6 straps included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE

# Rails under every row outside the partitions, M5 straps as in the partition
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -spacing [expr {$m5_strap_pitch / 2.0 - $m5_strap_width}] -offset $m5_strap_offset

# Strap the spine's height with M6 as in the partition. Offsets count from the core's south edge.
set core_lly [microns [[$block getCoreArea] yMin]]
set spine_height [expr {$spine_ury - $spine_lly}]
foreach net {VDD VSS} start {0.5 1.5} {
  set first [expr {$start * $m6_strap_pitch}]
  set count [expr {int(floor(($spine_height - $first - $m6_strap_width) / (2 * $m6_strap_pitch))) + 1}]
  add_pdn_stripe -grid top -layer M6 -nets $net -width $m6_strap_width -pitch [expr {2 * $m6_strap_pitch}] \
    -offset [expr {$spine_lly - $core_lly + $first}] -number_of_straps $count
}

# Cross the spine, channels and bands on M7
set m7_plan [m7_straps $die_width [lindex $column_origins 0] $partition_width $column_pitch]
dict for {net positions} $m7_plan {
  foreach x $positions {
    add_pdn_stripe -grid top -layer M7 -nets $net -width $m7_width -pitch $column_pitch -offset $x \
      -number_of_straps 1
  }
  puts [format "top_pdn: %d core M7 straps %.3f um wide on %s, %.3f um apart" \
    [llength $positions] $m7_width $net [expr {$column_pitch / $m7_landings}]]
}

# Lay the bump array over the die, centred, VDD and VSS in alternating columns
set bump_columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
puts [format "top_pdn: bump array %d columns by %d rows at %.0f um, first bump at %.2f %.2f um" \
  $bump_columns $bump_rows $bump_pitch $bump_x0 $bump_y0]

# Lay M9 over the whole die in both rails, alternating, with a strap of the bump's rail under the
# centre of every bump column and its neighbours of that rail either side under the pad, so that a
# bump feeds its pad's width. pdngen's offsets count from the core's west edge to a strap's centre.
# One stripe rule lays both rails: with a rule for each strap, pdngen laid no VSS strap beside the
# VDD ones.
set core_llx [microns [[$block getCoreArea] xMin]]
set m9_first [expr {$bump_x0 - $m9_pitch * floor(($bump_x0 - $m89_width / 2.0 - 0.5) / $m9_pitch)}]
add_pdn_stripe -grid top -layer M9 -nets {VDD VSS} -width $m89_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2.0 - $m89_width}] -offset [expr {$m9_first - $core_llx}]
puts [format "top_pdn: M9 straps %.3f um wide, each rail every %.3f um, the first VDD strap at %.3f um" \
  $m89_width $m9_pitch $m9_first]

# Spread the current across the die on M8 straps of both rails, alternating VDD and VSS, with a
# narrow strap of each rail in each band between a die edge and the partitions, where the core
# straps' stubs end. Offsets count from the core's south edge to a strap's centre.
set core_box [$block getCoreArea]
set core_lly [microns [$core_box yMin]]
set core_ury [microns [$core_box yMax]]
set partitions_lly $die_height
set partitions_ury 0.0
foreach inst $partitions {
  set box [$inst getBBox]
  set partitions_lly [expr {min($partitions_lly, [microns [$box yMin]])}]
  set partitions_ury [expr {max($partitions_ury, [microns [$box yMax]])}]
}
set m8_space 1.04
set band_straps [list \
  VDD [expr {$core_lly + 0.03 + $m8_band_width / 2.0}] \
  VSS [expr {$core_lly + 0.03 + 1.5 * $m8_band_width + $m8_space}] \
  VDD [expr {$core_ury - 0.15 - 1.5 * $m8_band_width - $m8_space}] \
  VSS [expr {$core_ury - 0.15 - $m8_band_width / 2.0}]]
foreach {net centre} $band_straps {
  set low [expr {$centre - $m8_band_width / 2.0}]
  set high [expr {$centre + $m8_band_width / 2.0}]
  if {!($high < $partitions_lly - $grid_halo_y - 0.1 || $low > $partitions_ury + $grid_halo_y + 0.1)} {
    error [format "top_pdn: the band's M8 %s strap at %.3f um leaves the stubs' span" $net $centre]
  }
  add_pdn_stripe -grid top -layer M8 -nets $net -width $m8_band_width -pitch $die_height \
    -offset [expr {$centre - $core_lly}] -number_of_straps 1
}
set pattern_low [expr {$core_lly + 0.03 + 2 * $m8_band_width + 2 * $m8_space + $m89_width / 2.0}]
set pattern_high [expr {$core_ury - 0.15 - 2 * $m8_band_width - 2 * $m8_space - $m89_width / 2.0}]
set m8_groups [expr {int(floor(($pattern_high - $pattern_low - $m8_pitch / 2.0) / $m8_pitch)) + 1}]
set m8_first [expr {($pattern_low + $pattern_high - ($m8_groups - 0.5) * $m8_pitch) / 2.0}]
add_pdn_stripe -grid top -layer M8 -width $m89_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2.0 - $m89_width}] -offset [expr {$m8_first - $core_lly}] \
  -number_of_straps $m8_groups
puts [format "top_pdn: %d M8 strap pairs from %.3f um, and band straps %.3f um wide at %s um" \
  $m8_groups $m8_first $m8_band_width [join [lmap {net centre} $band_straps {format %.3f $centre}] " "]]
puts [format "top_pdn: M8 straps %.3f um wide, each rail every %.3f um" $m89_width $m8_pitch]

# Join the layers. The M6 to M7 and M8 to M9 cut pitches keep the via arrays within the
# deck's cut spacing, which pdngen's default arrays break above M6: its M6 to M7 arrays stand 34 nm
# apart at a pitch of 0.078 um in both directions, against the 45 nm of V6.S.1-2-3, so the columns
# of those arrays stand 0.34 um apart. The M2 to M7 stacks in the channels hold a V6 array too
# (one row of eight cuts 34 nm apart, without a pitch of their own), so they take the same pitch,
# which pdngen applies to every cut layer of the stack.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Give each partition the M7 straps that it asks for, landing on its M6 straps, in place of the core
# grid's over it. The offsets count from the partition's west edge, which R0 and MX share. The halo
# keeps the core grid's rails and straps off the partitions' pin edges.
set landing_plan [partition_landing_plan]

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ecs_partition \
  -halo [list 0 $grid_halo_y 0 $grid_halo_y]
foreach net {VDD VSS} {
  foreach x [dict get $landing_plan $net] {
    add_pdn_stripe -grid partitions -layer M7 -nets $net -width $m7_width -pitch $partition_width \
      -offset $x -number_of_straps 1
  }
}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# Check every supply net and pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "top_pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "top_pdn: $open_pins supply pins are not connected"
}
puts "top_pdn: every supply pin connected"

# Check that every M8 and M9 strap is whole: pdngen narrows a strap that crosses the grid's edge,
# and a narrowed one stands too near its neighbour
set narrow 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      set width [microns [expr {min([$sbox getDX], [$sbox getDY])}]]
      set layer [[$sbox getTechLayer] getName]
      if {abs($width - $m89_width) > 0.001 && !($layer eq "M8" && abs($width - $m8_band_width) < 0.001)} {
        puts [format "top_pdn: %s %s strap %.3f um wide at %.3f %.3f um" $net [[$sbox getTechLayer] getName] \
          $width [microns [$sbox xMin]] [microns [$sbox yMin]]]
        incr narrow
      }
    }
  }
}
if {$narrow > 0} {
  error "top_pdn: $narrow M8 or M9 straps are narrower than planned"
}

# Check that neighbouring M8 straps stand at least the deck's 1 um apart
set m8_spans {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
        lappend m8_spans [list [microns [$sbox yMin]] [microns [$sbox yMax]] $net]
      }
    }
  }
}
set m8_spans [lsort -unique -real -index 0 $m8_spans]
set close 0
for {set i 1} {$i < [llength $m8_spans]} {incr i} {
  set gap [expr {[lindex $m8_spans $i 0] - [lindex $m8_spans [expr {$i - 1}] 1]}]
  if {$gap < 1.0} {
    puts [format "top_pdn: M8 straps %.3f um apart at %.3f um" $gap [lindex $m8_spans $i 0]]
    incr close
  }
}
if {$close > 0} {
  error "top_pdn: $close pairs of M8 straps stand closer than 1 um"
}
puts "top_pdn: [llength $m8_spans] M8 straps, each 1 um or more from the next"

# Find the M9 straps that pdngen laid, by rail, as centres in um
set m9_straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        dict lappend m9_straps $net [format %.3f [microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]]
      }
    }
  }
  dict set m9_straps $net [lsort -unique -real [dict get $m9_straps $net]]
  puts [format "top_pdn: %d M9 straps of %s" [llength [dict get $m9_straps $net]] $net]
}

# Write the bumps as the top's sources, points on the M9 straps under each pad
set sources [open $out_dir/power_sources.toml w]
puts $sources "# Bump feed points of ecs_top, written by flow/top_pdn.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set points {}
  for {set column [expr {$net eq "VDD" ? 0 : 1}]} {$column < $bump_columns} {incr column 2} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set under {}
    foreach strap [dict get $m9_straps $net] {
      if {abs($strap - $x) + $m89_width / 2.0 <= $bump_size / 2.0} {
        lappend under $strap
      }
    }
    if {[llength $under] != 3} {
      error [format "top_pdn: %d %s M9 straps under the bump column at x = %.3f um, planned 3; the first at %s um" \
        [llength $under] $net $x [join [lrange [dict get $m9_straps $net] 0 3] " "]]
    }
    for {set row 0} {$row < $bump_rows} {incr row} {
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      foreach strap $under {
        foreach step {-5.0 0.0 5.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "top_pdn: [llength $points] $net feed points"
}
close $sources

# Write the partition's landing points: every crossing of one of its M7 straps with its own M6 strap of
# the same rail, in the partition's coordinates, after checking that the straps over the first
# partition lie where the plan puts them
set first [lindex $partitions 0]
set first_box [$first getBBox]
foreach net {VDD VSS} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {$x > [$first_box xMin] && $x < [$first_box xMax] && [$sbox yMin] < [$first_box yMax] && [$sbox yMax] > [$first_box yMin]} {
        lappend found [format %.3f [microns [expr {$x - [$first_box xMin]}]]]
      }
    }
  }
  set found [lsort -unique -real $found]
  set planned [lsort -real [lmap x [dict get $landing_plan $net] {format %.3f $x}]]
  if {$found ne $planned} {
    error "top_pdn: $net M7 straps over [$first getName] at x = $found, planned $planned"
  }
}
set landings [open $out_dir/partition_landings.toml w]
puts $landings "# M7 landing points on ecs_partition's M6 straps, written by flow/top_pdn.tcl"
puts $landings "\[power\]"
foreach net {VDD VSS} {
  set points {}
  set mterm [$partition_master findMTerm $net]
  set ys {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  # The abstract writes each strap in pieces, so take each strap's height once
  foreach y [lsort -unique -real $ys] {
    foreach x [dict get $landing_plan $net] {
      lappend points [format {["M6", %.3f, %.3f]} $x $y]
    }
  }
  puts $landings "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts [format "top_pdn: %s lands on the partition at x = %s um, %d points" $net \
    [join [dict get $landing_plan $net] " "] [llength $points]]
}
close $landings

write_db $out_dir/pdn.odb
