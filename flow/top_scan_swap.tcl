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

# The reset synchronizers' own flops stay out of the chains: their asynchronous reset must act while
# scan shifts, and no scan flop of the kit has one
set exempt_pattern {^u_(reset|preset)_sync\.}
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
  $inst rename "${name}__old"
  set replacement [odb::dbInst_create $block $twin $name]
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
puts "top_scan_swap: $swapped flops swapped to scan flops, $exempt reset synchronizer flops left out"

write_db $out_dir/scan_swap.odb
