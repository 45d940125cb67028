# Partition power grid: the pdngen recipe, and the M7 landings that the partition asks of the top

# Lay the grid on the loaded database. The recipe's sizes are in flow/settings.tcl.
proc partition_grid {} {
  global rail_width m5_strap_width m5_strap_pitch m5_strap_offset macro_strap_pitch
  global m6_strap_width m6_strap_pitch macro_name m6_north_strap m6_north_offset
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Rails and M5 straps. The offsets name strap centres from the core's edge, as the pin placement assumes.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -spacing [expr {$m5_strap_pitch / 2.0 - $m5_strap_width}] -offset $m5_strap_offset

  # M6 straps centred in the core's height, alternating from VDD at the south, so that each rail has
  # a strap within one pitch of both the north and the south edge when the count is even
  set count [expr {int(floor(($core_height - 2.0) / $m6_strap_pitch)) + 1}]
  set first_y [expr {($core_height - ($count - 1) * $m6_strap_pitch) / 2.0}]
  set vdd_count [expr {($count + 1) / 2}]
  add_pdn_stripe -grid core -layer M6 -nets VDD -width $m6_strap_width -pitch [expr {2 * $m6_strap_pitch}] \
    -offset $first_y -number_of_straps $vdd_count
  add_pdn_stripe -grid core -layer M6 -nets VSS -width $m6_strap_width -pitch [expr {2 * $m6_strap_pitch}] \
    -offset [expr {$first_y + $m6_strap_pitch}] -number_of_straps [expr {$count - $vdd_count}]
  # The macro row lies along the north edge, where the alternation leaves one rail's last strap a pitch
  # short of the edge: give that rail one more strap just inside the edge
  if {$m6_north_strap} {
    set last_net [expr {$count % 2 == 1 ? "VDD" : "VSS"}]
    set north_net [expr {$last_net eq "VDD" ? "VSS" : "VDD"}]
    set north_y [expr {$first_y + ($count - 1) * $m6_strap_pitch + $m6_north_offset}]
    add_pdn_stripe -grid core -layer M6 -nets $north_net -width $m6_strap_width -pitch $m6_strap_pitch \
      -offset $north_y -number_of_straps 1
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Feed the macros' M4 stripes through dense M5 straps up to the M6 straps, since each macro draws
  # its current in 8.4 um of width
  define_pdn_grid -name wheel_macros -voltage_domains CORE -macro -cells $macro_name -halo {0 0 0 0}
  add_pdn_stripe -grid wheel_macros -layer M5 -width $m5_strap_width -pitch $macro_strap_pitch \
    -spacing [expr {$macro_strap_pitch / 2.0 - $m5_strap_width}] -offset 0.3
  add_pdn_connect -grid wheel_macros -layers {M4 M5}
  add_pdn_connect -grid wheel_macros -layers {M5 M6}

  pdngen
  return [list $first_y $count]
}

# Outlines of the wheel macros, west to east: llx lly urx ury in um
proc macro_boxes {} {
  global macro_name
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_name} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return [lsort -real -index 0 $boxes]
}

# The x of each M7 strap that the partition asks of the top, in the partition's coordinates. The
# macros draw most of the current, so each gets four straps at its odd eighths, VDD and VSS in turn;
# each pair's pin channel, where the macros' interface logic sits, gets one strap of each rail either
# side of its centre.
proc partition_landing_xs {} {
  global landing_channel_offset
  set plan [dict create VDD {} VSS {}]
  set boxes [macro_boxes]
  foreach box $boxes {
    lassign $box llx lly urx ury
    set eighth [expr {($urx - $llx) / 8.0}]
    foreach step {1 3 5 7} net {VDD VSS VDD VSS} {
      dict lappend plan $net [format %.3f [expr {$llx + $step * $eighth}]]
    }
  }
  foreach {west east} $boxes {
    set centre [expr {([lindex $west 2] + [lindex $east 0]) / 2.0}]
    dict lappend plan VSS [format %.3f [expr {$centre - $landing_channel_offset}]]
    dict lappend plan VDD [format %.3f [expr {$centre + $landing_channel_offset}]]
  }
  foreach net {VDD VSS} {
    dict set plan $net [lsort -real [dict get $plan $net]]
  }
  return $plan
}
