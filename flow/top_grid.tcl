# Top grid plan

# Strap sizes; the M5 and M6 straps in the spine follow the partition's
set m7_width 0.544
set m89_width 1.6
set m8_pitch 10.0
set bump_pitch 50.0
set bump_size 16.0
set m9_under_bump {-5.0 0.0 5.0}

# Keep the core grid's straps and rows 1.08 um (four rows) off the partitions' north and south
# edges, where their pins are reached on M5 and M3
set partition_halo_y 1.08

# Read the M7 straps that the partition asks for, as x in its own coordinates, from the list that its
# grid stage writes
proc partition_landing_plan {} {
  set path $::env(PARTITION_LANDINGS)
  set handle [open $path]
  set plan [dict create VDD {} VSS {}]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(VDD|VSS) ([0-9.]+)$} $line -> net x]} {
      error "top_grid: unparsed line in $path: $line"
    }
    dict lappend plan $net $x
  }
  close $handle
  foreach net {VDD VSS} {
    if {[llength [dict get $plan $net]] == 0} {
      error "top_grid: $path asks for no $net strap"
    }
  }
  return $plan
}

# List the M7 strap centres of each rail across the die. Over each column of partitions the straps lie
# where the partition asks for them, so that every copy, R0 or MX, is fed at the same x. Each channel
# between columns gets one VDD and one VSS strap, a quarter of the channel in from each side, and
# each end band both rails, 1.2 and 2.3 um in from the die's edge, clear of the pins there.
proc m7_straps {die_width end_band partition_width column_pitch} {
  set landing_plan [partition_landing_plan]
  set columns [expr {int(round(($die_width - 2 * $end_band + $column_pitch - $partition_width) / $column_pitch))}]
  set channel_width [expr {$column_pitch - $partition_width}]
  set plan [dict create VDD [list 2.3 [expr {$die_width - 2.3}]] VSS [list 1.2 [expr {$die_width - 1.2}]]]
  for {set column 0} {$column < $columns} {incr column} {
    set origin [expr {$end_band + $column * $column_pitch}]
    foreach net {VDD VSS} {
      foreach x [dict get $landing_plan $net] {
        dict lappend plan $net [expr {$origin + $x}]
      }
    }
    if {$column < $columns - 1} {
      set channel_west [expr {$origin + $partition_width}]
      dict lappend plan VDD [expr {$channel_west + $channel_width / 4.0}]
      dict lappend plan VSS [expr {$channel_west + 3.0 * $channel_width / 4.0}]
    }
  }
  foreach net {VDD VSS} {
    dict set plan $net [lsort -real [dict get $plan $net]]
  }
  return $plan
}

# List the M5 strap centres that the core grid lays from the die's west edge, both rails
proc m5_straps {die_width} {
  global m5_strap_offset m5_strap_pitch
  set positions {}
  for {set x $m5_strap_offset} {$x < $die_width} {set x [expr {$x + $m5_strap_pitch / 2.0}]} {
    lappend positions $x
  }
  return $positions
}
