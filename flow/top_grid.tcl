# Top grid plan

# Strap sizes; the M5 and M6 straps in the spine follow the partition's
set m7_width 0.544
set m7_landings 7
set bump_pitch 50.0
set bump_size 16.0
# M8 and M9 are a mesh of both rails over the whole die, each strap 1.9 um wide, under the deck's
# 2 um maximum, and 1.04 um or more from its neighbours, over the 1 um that wide straps need. The
# straps of one rail repeat every 5.88 um on M9, two bump pitches over 17, so that a strap of the
# bump's rail runs under the centre of every bump column and two more under each 16 um pad; and
# every 5.9 um on M8, which the bumps do not constrain.
set m89_width 1.9
set m9_pitch [expr {2.0 * $bump_pitch / 17.0}]
set m8_pitch 5.9
# The bands between the die's north and south edges and the partitions hold the port buffers, whose
# rails rise to M7 by stubs of the core straps. pdngen repairs a stub that no M8 strap crosses with a
# narrowed strap of its own: on the south band it laid two strips 0.118 um wide 42 nm apart, against
# the 80 nm of M8.S.5. So each band gets a strap of each rail of its own, 0.3 um wide and 1.04 um
# apart (the deck's 1 um beside an edge of 1 um or more), inside the stubs' span, and the pattern's
# straps keep 1.04 um from them.
set m8_band_width 0.3

# Keep the core grid's straps and rows 1.08 um (four rows) off the partitions' north and south
# edges, where their pins are reached on M5 and M3
set partition_halo_y 1.08
# The grid's halo about the partitions is a third of a row less. Rows begin at the row halo's edge,
# so a rail runs along it; with the same halo, the M5 straps ended on that rail's centre line, and
# pdngen laid no M2 to M5 via where a strap covered only half of the rail. The spine's lowest and
# highest VDD rails then drew their current from the channels alone, 130 um apart, which read as a
# line of drop along the spine's edge above the busiest partition.
set grid_halo_y [expr {$partition_halo_y - 0.09}]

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

# List the core grid's M7 strap centres of each rail, which feed the spine, channels and bands. The
# straps repeat with the column pitch, seven to a rail. One VDD and one VSS strap of each seven fall in
# the channel east of a partition, a quarter of the channel in from each side. Straps within 1 um of
# the west and east die edges are dropped for the pins there, and each end band gets both rails. Over
# the partitions, the partitions' own M7 straps take their place.
proc m7_straps {die_width end_band partition_width column_pitch} {
  global m7_landings
  set pitch [expr {$column_pitch / $m7_landings}]
  set channel_width [expr {$column_pitch - $partition_width}]
  set channel_centre [expr {$end_band + $partition_width + $channel_width / 2.0}]
  set plan [dict create]
  foreach net {VDD VSS} side {-1 1} west_x {2.3 1.2} {
    set x [expr {fmod($channel_centre + $side * $channel_width / 4.0, $pitch)}]
    set positions {}
    for {} {$x < $die_width - 1.0} {set x [expr {$x + $pitch}]} {
      if {$x > 1.0} {
        lappend positions $x
      }
    }
    if {[lindex $positions 0] > $end_band} {
      set positions [linsert $positions 0 $west_x]
    }
    if {[lindex $positions end] < $die_width - $end_band} {
      lappend positions [expr {$die_width - $west_x}]
    }
    dict set plan $net $positions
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
