# Nets that keep their wires and would stop or block a route of an ECO's changed nets alone
#
# Run on the ECO's placed database, before its route:
#   IN_ODB     the ECO's placed database (build/ecs_top/enable_eco.odb)
#   NETS       the changed nets, one a line (build/ecs_top/enable_eco_nets.txt)
#   START_DEF  the DEF that the ECO started from (release 1.0's top final.def); a component that
#              it does not list is a cell that the ECO added
#   HALO       optional, in database units: also list every kept signal net with a wire on M2 to M4
#              within this distance of an added cell (0 or unset: off)
#   OUT        the listed nets, one a line
#
# The classes, as the run record on the release 1.1 ECO explains:
#   touch    the wire meets one of the net's own pins on an M2 pin shape outside the gcell of the
#            pin's preferred access point. While nets keep wires, the router's first iterations find
#            a kept net's pins where its wire touches them, and stop with DRT-1231 when the touch lies
#            in a worker's box and none of the pin's access points does.
#   overlap  the wire's M2 overlaps an M2 shape (pin or obstruction) of an added cell
#   halo     the wire passes within HALO of an added cell
# Clock nets are counted but not listed: they keep their wires and have no guides to be routed by.

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set gcell 570
set halo [expr {[info exists ::env(HALO)] && $::env(HALO) ne "" ? $::env(HALO) : 0}]

set changed [dict create]
set handle [open $::env(NETS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $handle

# Components of the start DEF
set start_cells [dict create]
set handle [open $::env(START_DEF)]
set in_components 0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start_cells $name 1
  }
}
close $handle
if {[dict size $start_cells] == 0} {
  error "eco_kept_nets: no components in $::env(START_DEF)"
}

# A master's rectangle in the design's coordinates
proc place_rect {inst x1 y1 x2 y2} {
  lassign [$inst getLocation] lx ly
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$lx + $x1}] [expr {$ly + $y1}] [expr {$lx + $x2}] [expr {$ly + $y2}]] }
    MX { return [list [expr {$lx + $x1}] [expr {$ly + $h - $y2}] [expr {$lx + $x2}] [expr {$ly + $h - $y1}]] }
    MY { return [list [expr {$lx + $w - $x2}] [expr {$ly + $y1}] [expr {$lx + $w - $x1}] [expr {$ly + $y2}]] }
    R180 { return [list [expr {$lx + $w - $x2}] [expr {$ly + $h - $y2}] [expr {$lx + $w - $x1}] [expr {$ly + $h - $y1}]] }
    default { error "eco_kept_nets: orientation [$inst getOrient] of [$inst getName]" }
  }
}

# Put a rectangle and its payload into 1 um buckets
proc bucket_add {dict_name x1 y1 x2 y2 payload} {
  upvar $dict_name buckets
  for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
    for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
      dict lappend buckets "$bx,$by" $payload
    }
  }
}

# The added cells: their M2 shapes and their outlines grown by the halo
set m2_shapes [dict create]
set halo_boxes [dict create]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  incr added
  set box [$inst getBBox]
  if {$halo > 0} {
    set grown [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    bucket_add halo_boxes {*}$grown $grown
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    set net_name ""
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net_name [[$iterm getNet] getName]
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M2"} {
          set rect [place_rect $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          bucket_add m2_shapes {*}$rect [list $net_name {*}$rect [$inst getName]]
        }
      }
    }
  }
  foreach shape [[$inst getMaster] getObstructions] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M2"} {
      set rect [place_rect $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      bucket_add m2_shapes {*}$rect [list "" {*}$rect [$inst getName]]
    }
  }
}
puts "eco_kept_nets: $added cells added to the start DEF's [dict size $start_cells] components"

# Does a rectangle meet any entry of the buckets (optionally of another net)?
proc bucket_hit {dict_name x1 y1 x2 y2 {skip_net ""}} {
  upvar $dict_name buckets
  for {set bx [expr {$x1 / 1000}]} {$bx <= $x2 / 1000} {incr bx} {
    for {set by [expr {$y1 / 1000}]} {$by <= $y2 / 1000} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} {
        continue
      }
      foreach entry [dict get $buckets "$bx,$by"] {
        if {[llength $entry] == 6} {
          lassign $entry net_name rx1 ry1 rx2 ry2 inst_name
          if {$net_name ne "" && $net_name eq $skip_net} {
            continue
          }
        } else {
          lassign $entry rx1 ry1 rx2 ry2
          set inst_name ""
        }
        if {$x2 > $rx1 && $x1 < $rx2 && $y2 > $ry1 && $y1 < $ry2} {
          return [list 1 $inst_name]
        }
      }
    }
  }
  return [list 0 ""]
}

set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
set listed [dict create]
set counts [dict create touch 0 overlap 0 halo 0 clock 0]
set examples {}
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $changed $name] || $wire eq "NULL"} {
    continue
  }
  incr kept
  set is_clock [expr {[$net getSigType] eq "CLOCK"}]

  # The net's pin shapes on M2, each with its pin's preferred access point
  set pin_shapes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set access ""
    set points [$iterm getPrefAccessPoints]
    if {[llength $points] > 0} {
      lassign [$inst getLocation] lx ly
      lassign [[lindex $points 0] getPoint] ax ay
      set access [list [expr {$lx + $ax}] [expr {$ly + $ay}]]
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M2"} {
          lappend pin_shapes [list [$iterm getName] $access \
                                {*}[place_rect $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
      }
    }
  }

  # The wire's points on M2 (wire ends and vias) and its pieces on M2 to M4
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set m2_points {}
  set pieces {}
  set previous ""
  while 1 {
    set opcode [lindex $opcodes [$decoder next]]
    if {$opcode eq "END_DECODE" || $opcode eq ""} {
      break
    }
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set previous ""
      }
      POINT - POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        set layer [[$decoder getLayer] getName]
        if {$layer eq "M2"} {
          lappend m2_points $point
        }
        if {$previous ne "" && $layer in {M2 M3 M4}} {
          lappend pieces [list $layer {*}$previous {*}$point]
        }
        set previous $point
      }
      TECH_VIA {
        set via [$decoder getTechVia]
        if {$previous ne "" && "M2" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          lappend m2_points $previous
          lappend pieces [list M2 {*}$previous {*}$previous]
        }
      }
      default {
      }
    }
  }

  # touch
  set reasons {}
  foreach point $m2_points {
    lassign $point px py
    foreach pin $pin_shapes {
      lassign $pin pin_name access x1 y1 x2 y2
      if {$px < $x1 || $px > $x2 || $py < $y1 || $py > $y2} {
        continue
      }
      if {$access ne ""} {
        lassign $access ax ay
        if {$px / $gcell == $ax / $gcell && $py / $gcell == $ay / $gcell && $px % $gcell != 0 && $py % $gcell != 0} {
          continue
        }
      }
      lappend reasons touch
      if {[llength $examples] < 8} {
        lappend examples "touch: $name meets $pin_name on M2 at $px $py, its access point at $access"
      }
      break
    }
    if {"touch" in $reasons} {
      break
    }
  }

  # overlap and halo
  foreach piece $pieces {
    lassign $piece layer sx1 sy1 sx2 sy2
    set x1 [expr {min($sx1, $sx2)}]
    set x2 [expr {max($sx1, $sx2)}]
    set y1 [expr {min($sy1, $sy2)}]
    set y2 [expr {max($sy1, $sy2)}]
    if {$layer eq "M2" && "overlap" ni $reasons} {
      # the default M2 wire is 18 nm wide
      lassign [bucket_hit m2_shapes [expr {$x1 - 9}] [expr {$y1 - 9}] [expr {$x2 + 9}] [expr {$y2 + 9}] $name] hit inst_name
      if {$hit} {
        lappend reasons overlap
        if {[llength $examples] < 16} {
          lappend examples "overlap: $name on M2 over $inst_name at $sx1 $sy1 $sx2 $sy2"
        }
      }
    }
    if {$halo > 0 && "halo" ni $reasons} {
      lassign [bucket_hit halo_boxes $x1 $y1 [expr {$x2 + 1}] [expr {$y2 + 1}]] hit inst_name
      if {$hit} {
        lappend reasons halo
      }
    }
  }
  if {[llength $reasons] == 0} {
    continue
  }
  if {$is_clock} {
    dict incr counts clock
    continue
  }
  foreach reason $reasons {
    dict incr counts $reason
  }
  dict set listed $name 1
}

puts "eco_kept_nets: $kept nets keep their wires; listed [dict size $listed] signal nets:\
  [dict get $counts touch] touch a pin away from its access point, [dict get $counts overlap] overlap an\
  added cell's M2, [dict get $counts halo] pass within $halo of an added cell;\
  [dict get $counts clock] clock nets meet a class and are not listed"
foreach example $examples {
  puts "eco_kept_nets: $example"
}
set handle [open $::env(OUT) w]
foreach name [lsort [dict keys $listed]] {
  puts $handle $name
}
close $handle
