# Shared steps of the top's back end

# Read the routed partition's timing view of each corner, each written in a session of its own
proc read_partition_views {corners} {
  foreach corner $corners {
    set view $::env(PARTITION_DIR)/ecs_partition_$corner.lib
    if {![file exists $view]} {
      error "no timing view $view of the routed partition"
    }
    read_liberty -corner $corner $view
  }
}

# Take the partition's clock insertion delay at a corner, in ps, as the midpoint of the shortest and the
# longest rising clock tree path that its timing view gives
proc partition_insertion {corner} {
  set handle [open $::env(PARTITION_DIR)/ecs_partition_$corner.lib]
  set text [read $handle]
  close $handle
  set pattern {pin\("clk"\).*?timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  set delays {}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $text -> delay]} {
      error "no ${kind}_clock_tree_path on clk in the partition's $corner view"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Put every loose cell that stands inside a region into that region's group, and with it every loose
# cell off the rows whose nearest rows lie in the region, such as a repeater that repair put over a
# partition beside the spine, up to half a partition's height away. Move every member that global
# placement left outside its region to the region's nearest edge. The legalizer fences regions, so a
# loose cell would be pushed out of the region, up to 50 um at the root arbiters, and a stray member
# would not get back. It is allowed to move a cell 27 um sideways and 54 um up or down, since repair
# puts repeaters over the partitions up to 27 um from the spine.
proc join_regions {tag stage} {
  global block
  set boxes {}
  foreach region [$block getRegions] {
    lappend boxes [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
  }
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set core_y [[$block getCoreArea] yMin]
  set reach [expr {46.0 * [$block getDbUnitsPerMicron]}]
  set joined [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set on_row 0
    set row_y [expr {[$cell yMin] - ([$cell yMin] - $core_y) % $row_height}]
    if {[dict exists $rows $row_y]} {
      foreach span [dict get $rows $row_y] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
          set on_row 1
        }
      }
    }
    foreach {box group} $boxes {
      set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
      set beside [expr {!$on_row && $x >= [$box xMin] && $x < [$box xMax] &&
        $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach}]
      if {$inside || $beside} {
        $group addInst $inst
        dict incr joined [$group getName]
        break
      }
    }
  }
  set moved 0
  foreach {box group} $boxes {
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      lassign [$inst getLocation] x y
      set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$cell getDX])}]
      set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$cell getDY])}]
      if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr moved
      }
    }
  }
  foreach {box group} $boxes {
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set count [expr {[dict exists $joined [$group getName]] ? [dict get $joined [$group getName]] : 0}]
    puts [format "%s: %s, region %s takes %d loose cells, %.0f%% full" $tag $stage [$group getName] $count \
      [expr {100.0 * $area / ([$box getDX] * double([$box getDY]))}]]
  }
  puts "$tag: $stage, $moved members moved back into their regions"
}

# Legalize, stopping on any violation
proc legalize {tag stage} {
  join_regions $tag $stage
  detailed_placement -max_displacement {500 200}
  set violations [check_placement -verbose]
  if {$violations > 0} {
    error "$tag: $stage: $violations placement violations"
  }
}

# Read the flow's constraints with the reset ports' hold paths timed as scan shift drives them: the
# functional mode cuts the hold paths from rst_n and presetn, while scan shift drives both against
# their clocks (minimum delay 0 at the mean arrival), so that the hold checks at the reset
# synchronizers' first flops need repair too. Writes the constraints that it reads to target.
proc read_reset_timed_constraints {source target tag} {
  write_flow_constraints $source $target.flow
  set handle [open $target.flow]
  set lines [split [read $handle] "\n"]
  close $handle
  file delete $target.flow
  set kept {}
  set reset_ports {}
  foreach line $lines {
    if {[regexp {^set_false_path -hold -from \[get_ports (rst_n|presetn)\]$} $line -> port]} {
      lappend reset_ports $port
      if {[string match "# *" [lindex $kept end]]} {
        set kept [lrange $kept 0 end-1]
      }
      continue
    }
    lappend kept $line
  }
  set handle [open $target w]
  puts $handle "# Generated by flow/top_backend.tcl from the flow's constraints, with the reset ports' hold paths timed"
  puts $handle [join $kept "\n"]
  close $handle
  read_constraints $target
  foreach port $reset_ports {
    set clock [expr {$port eq "presetn" ? "pclk" : "clk"}]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
    puts "$tag: hold and removal from $port timed against $clock"
  }
}

# Delay the reset ports' paths into each pin that misses its hold check (or a removal check, where a
# flop has an asynchronous reset) by less than a margin: put a buffer in front of the pin, at the pin,
# and repeat until every such pin clears the margin. repair_timing's hold pass stalls on these pins,
# whose ports also feed the whole reset tree through the scan bypass.
proc pad_reset_paths {tag margin buffer_cell limit} {
  global sta_recovery_removal_checks_enabled
  set sta_recovery_removal_checks_enabled 1
  set ports [get_ports -quiet {rst_n presetn}]
  set block [ord::get_db_block]
  set padded 0
  for {set round 1} {$round <= $limit} {incr round} {
    set paths [find_timing_paths -path_delay min -from $ports -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin]
    if {[llength $paths] == 0} {
      puts "$tag: reset paths clear the $margin ps margin after $padded buffers"
      return $padded
    }
    foreach path $paths {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} {
        error "$tag: reset path ends at $name, which is not an instance pin"
      }
      lassign [$iterm getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      incr padded
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name reset_pad_$padded -net_name reset_pad_net_$padded
      puts [format "%s: round %d, %s at %.1f ps, one buffer in front" $tag $round $name [get_property $path slack]]
    }
  }
  error "$tag: reset paths still miss the $margin ps margin after $limit rounds"
}
