# Power grid

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/partition_grid.tcl

read_db $out_dir/scan_swap.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# Lay the grid of flow/partition_grid.tcl
lassign [partition_grid] first_y strap_count

# Check every supply net and pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supply
puts "pdn: $strap_count M6 straps, and [expr {$m6_north_strap ? 1 : 0}] along the north edge"

# List the M7 straps that the partition asks of the top, as x in the partition's coordinates
set plan [partition_landing_xs]
set handle [open $out_dir/landing_xs.txt w]
puts $handle "# net x (um): the M7 straps that ecs_partition asks of the top, written by flow/pdn.tcl"
foreach net {VDD VSS} {
  foreach x [dict get $plan $net] {
    puts $handle "$net $x"
  }
  puts "pdn: $net asks for M7 straps at x = [dict get $plan $net]"
}
close $handle

write_db $out_dir/pdn.odb
