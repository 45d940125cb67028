# Top scan chain stitching: the top's own scan flops in 13 chains on clk and one on pclk, bits 72 to 85
# of scan_in and scan_out (bits 0 to 71 are the partitions' chains), each stitched by location

source [file dirname [info script]]/common.tcl
set_thread_count $::env(NUM_CORES)

read_db $out_dir/global_place.odb
set block [ord::get_db_block]

set first_bit 72
set clk_chains 13

# Find the clock port that a flop's clock pin comes from, through the clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Collect the scan flops by clock, with their placed centres
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port $inst]
  if {![dict exists $flops $port]} {
    error "top_scan_stitch: [$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the net of a port, making one if the port has none
proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "top_scan_stitch: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $term connect $net
  }
  return $net
}

# Find the net on a flop's QN, making one if QN is unused
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove cells left driving nothing, such as the ties on scan_out
proc remove_dangling {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Order a group of flops in columns 2 um wide, west to east, running north and south in turn, which
# keeps a hop in the dense root region under about 1 um
proc snake_order {group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {2 * $dbu}]
  set columns [dict create]
  foreach entry $group {
    dict lappend columns [expr {[lindex $entry 1] / $width}] $entry
  }
  set order {}
  set north 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    if {!$north} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set north [expr {!$north}]
  }
  return $order
}

# Stitch one chain from scan_in[bit] to scan_out[bit]. No chain ends on a synchronizer's first stage,
# whose scan_out path would start a crossing: such a last flop swaps places with the one before it.
proc stitch_chain {block bit order chain_file} {
  set last [lindex $order end]
  if {[string match "*sync_stage1*" [[lindex $last 0] getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  puts $chain_file "chain $bit scan_in\[$bit\] scan_out\[$bit\] [llength $order]"
  set previous [port_net $block "scan_in\[$bit\]"]
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $block $inst]
    puts $chain_file "$position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    remove_dangling $block $old_net
  }
  $out_term connect $previous
}

set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# SDFH has only QN, so every stage inverts the shifted bit"
puts $chain_file "# chain <index> <scan_in> <scan_out> <length>, then <position> <flop> per line, names as in the netlist without escapes"

# The clk flops, cut west to east into groups of equal count
set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set clk_count [llength $clk_flops]
if {$clk_count == 0 || $clk_count > $clk_chains * $scan_max_length} {
  error "top_scan_stitch: $clk_count clk flops do not fit $clk_chains chains of $scan_max_length"
}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $clk_count / $clk_chains}]
  set last [expr {($chain + 1) * $clk_count / $clk_chains - 1}]
  stitch_chain $block [expr {$first_bit + $chain}] [snake_order [lrange $clk_flops $first $last]] $chain_file
}

# The pclk flops in one chain
set pclk_flops [dict get $flops pclk]
if {[llength $pclk_flops] == 0 || [llength $pclk_flops] > $scan_max_length} {
  error "top_scan_stitch: [llength $pclk_flops] pclk flops do not fit one chain of $scan_max_length"
}
stitch_chain $block [expr {$first_bit + $clk_chains}] [snake_order $pclk_flops] $chain_file
close $chain_file
puts [format "top_scan_stitch: %d clk flops in %d chains, at most %d a chain; %d pclk flops in one chain" \
  $clk_count $clk_chains [expr {($clk_count + $clk_chains - 1) / $clk_chains}] [llength $pclk_flops]]

# Check every scan input
dict for {port entries} $flops {
  foreach entry $entries {
    if {[[[lindex $entry 0] findITerm SI] getNet] eq "NULL"} {
      error "top_scan_stitch: [[lindex $entry 0] getName] has no scan input"
    }
  }
}

# Connect the supplies of the cells that timing-driven placement added
global_connect
check_supply

write_db $out_dir/scan_stitch.odb
