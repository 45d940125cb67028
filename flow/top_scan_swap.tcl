# Top scan flop swap: every flop of the top's own logic but the reset synchronizers' becomes its scan
# twin under the same name, with its scan enable on scan_en

source [file dirname [info script]]/common.tcl

read_db $out_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "top_scan_swap: scan_en has no net"
}

# The reset synchronizers' own flops stay out of the chains: test_mode passes each reset port around
# them, so they hold nothing that scan test uses, and they keep their place as synchronizers
set exempt_pattern {^u_(reset|preset)_sync\.}

# Count each placement group's members, which the twin must keep: a flop that dropped out of its
# region would be placed freely, away from the logic that it feeds
proc group_sizes {} {
  global block
  set sizes [dict create]
  foreach group [$block getGroups] {
    dict set sizes [$group getName] [llength [$group getInsts]]
  }
  return $sizes
}
set sizes_before [group_sizes]
set swapped 0
set exempt 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^((?:DFF|DHL|DLL)[A-Z]*x\d+)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $exempt_pattern [string map {\\ {}} $name]]} {
    incr exempt
    continue
  }
  if {![dict exists $scan_swap $base]} {
    error "top_scan_swap: $name is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster "[dict get $scan_swap $base]_ASAP7_75t_$flavour"]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  $inst rename "${name}__old"
  set replacement [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $replacement
  }
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  [$replacement findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
if {$exempt != 4} {
  error "top_scan_swap: $exempt reset synchronizer flops left out, expected 4"
}
set sizes_after [group_sizes]
dict for {group size} $sizes_before {
  if {[dict get $sizes_after $group] != $size} {
    error "top_scan_swap: group $group has [dict get $sizes_after $group] members after the swap, $size before"
  }
  puts "top_scan_swap: group $group keeps its $size members"
}
puts "top_scan_swap: $swapped flops swapped to scan flops, $exempt reset synchronizer flops left out"

write_db $out_dir/scan_swap.odb
