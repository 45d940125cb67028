# Destination enable ECO of the top

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/top_backend.tcl
set_thread_count $::env(NUM_CORES)
set corners {SS TT FF}

read_corner_liberty $corners
read_partition_views $corners
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Time the release's own extraction, with the mode pins free so that scan shift is timed too
write_flow_constraints $::env(SDC) $out_dir/flow.sdc
set ::clock_tree_built 1
read_constraints $out_dir/flow.sdc
foreach corner $corners {
  read_spef -corner $corner $::env(IN_SPEF)
}
report_corner_slack "enable_eco: start"

# Follow the edits in an incremental global route, with the routing layers and adjustments of the
# stage that routed the start
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Record every instance's cell and place, to tell the changes afterwards
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Index the instances by their names without escapes, and the flops by the RTL register that each
# holds, which synthesis follows with its flop type after a dollar sign
set by_name [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  dict set by_name $plain $inst
  set dollar [string first "\$" $plain]
  if {$dollar > 0} {
    dict lappend registers [string range $plain 0 [expr {$dollar - 1}]] $inst
  }
}

proc register {name} {
  global registers
  set found [expr {[dict exists $registers $name] ? [dict get $registers $name] : {}}]
  if {[llength $found] != 1} {
    error "enable_eco: [llength $found] flops hold the register $name"
  }
  return [lindex $found 0]
}

# Return a flop's output net and whether it carries the stored value inverted
proc flop_output {inst} {
  foreach {pin inverted} {QN 1 Q 0} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] $inverted]
    }
  }
  error "enable_eco: [$inst getName] drives no net"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Collect the core reset tree through buffers and inverters, from the cell after the synchronizer's
# last flop, where test_mode takes the port instead. Its nets fall in two classes of opposite polarity.
set reset_nets [dict create 0 {} 1 {}]
lassign [flop_output [register u_reset_sync.reset_stage2]] net inverted
set selector ""
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    if {$selector ne ""} {
      error "enable_eco: the reset synchronizer drives more than one cell"
    }
    set selector [$iterm getInst]
  }
}
set queue {}
foreach iterm [$selector getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend queue [$iterm getNet] 0
  }
}
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net inverted]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  dict lappend reset_nets $inverted $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set kind [expr {[string match BUF* [$master getName]] ? 0 : [string match INV* [$master getName]] ? 1 : -1}]
    if {$kind < 0} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet] [expr {$inverted ^ $kind}]
      }
    }
  }
}

# Find the register that is low in the first cycle out of the core reset and high after it: the one flop
# that loads a net of the tree itself. Synthesis merged the register block's own one with an equal rate
# unit register. Its net's class is the reset's true polarity (high while running).
set class_of [dict create]
dict for {class nets} $reset_nets {
  foreach net $nets {
    dict set class_of [$net getName] $class
  }
}
set running {}
foreach inst [$block getInsts] {
  set d [$inst findITerm D]
  if {[string match SDFH* [[$inst getMaster] getName]] && $d ne "NULL" && [$d getNet] ne "NULL" &&
      [dict exists $class_of [[$d getNet] getName]]} {
    lappend running $inst
  }
}
if {[llength $running] != 1} {
  error "enable_eco: [llength $running] scan flops load the core reset tree itself, expected one"
}
set running [lindex $running 0]
set true_class [dict get $class_of [[[$running findITerm D] getNet] getName]]
set true_reset [dict create]
foreach net [dict get $reset_nets $true_class] {
  dict set true_reset [$net getName] 1
}
puts [format "enable_eco: core reset tree of %d true and %d inverted nets; the register block's running flag is %s" \
  [dict size $true_reset] [llength [dict get $reset_nets [expr {1 - $true_class}]]] [$running getName]]

# Find the true reset net with a load nearest to a point
proc nearest_reset {point} {
  global true_reset block
  set best ""
  set best_distance 1e18
  foreach name [dict keys $true_reset] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set d [distance $point [center [$iterm getInst]]]
        if {$d < $best_distance} {
          set best $net
          set best_distance $d
        }
      }
    }
  }
  return $best
}

# Track every net whose connections change, and every new instance
set changed_nets [dict create]
set new_insts {}
proc mark {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

# Make a cell at a point, its inputs on the given nets, its output on a new net
proc add_cell {master name point inputs {output ""}} {
  global block db new_insts
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "enable_eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    mark $net
  }
  if {$output ne ""} {
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $output] connect $net
    mark $net
    return $net
  }
  return $inst
}

# Move a pin onto another net
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

# Start nets near the slew limit, read on the release's own extraction. The ECO lays every signal net
# again, and the new wires differ from the release's by a few percent: the test mode net to 33 root
# arbiters' clock gates went from 0.318 ns to 0.3255 ns at SS (limit 0.32), and a root flop's scan
# output from 0.296 to 0.303 ns. Each net whose worst load is over SPLIT_SLEW gets its loads in groups of
# up to eight, split by halves along the longer side, each group behind a buffer at its centre, or,
# for a single group, halfway between the driver and the group.
proc load_groups {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [center [$iterm getInst]] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}

set split_slew [expr {$::env(SPLIT_SLEW) * 1000.0}]
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [string map {\\ {}} [$iterm getName]]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst > $split_slew} {
    lappend split_nets $net $worst
  }
}
set split_count 0
foreach {net worst} $split_nets {
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [load_groups $loads]
  foreach group $groups {
    set xs 0
    set ys 0
    set pins {}
    foreach iterm $group {
      lassign [center [$iterm getInst]] x y
      incr xs $x
      incr ys $y
      lappend pins [get_pins [string map {\\ {}} [$iterm getName]]]
    }
    set x [expr {$xs / [llength $group]}]
    set y [expr {$ys / [llength $group]}]
    if {[llength $groups] == 1} {
      lassign [center [$driver getInst]] dx dy
      set x [expr {($x + $dx) / 2}]
      set y [expr {($y + $dy) / 2}]
    }
    incr split_count
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_split_$split_count -net_name eco_split_net_$split_count
    lappend new_insts [[[[lindex $group 0] getNet] getFirstOutput] getInst]
  }
  puts [format "enable_eco: %s at %.1f ps of slew, %d loads in %d groups behind buffers" [$net getName] $worst \
    [llength $loads] [llength $groups]]
}
puts "enable_eco: [expr {[llength $split_nets] / 2}] start nets over [format %.0f $split_slew] ps split with $split_count buffers"

# Start scan inputs near the hold limit, read on the release's own extraction: a rerouted scan hop
# lost 6.8 ps of hold at FF (+8.8 ps in release 1.0, +2.0 ps with every signal net laid again). Each
# scan input under START_HOLD_MARGIN gets a buffer in front; shift paths have setup to spare.
set start_hold_margin $::env(START_HOLD_MARGIN)
set start_padded {}
set start_hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $start_hold_margin] {
  set pin [get_property $path endpoint]
  if {[string match */SI [get_full_name $pin]]} {
    lappend start_hold_pins $pin [get_property $path slack]
  }
}
foreach {pin slack} $start_hold_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set count [expr {[llength $start_padded] + 1}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_start_hold_$count -net_name eco_start_hold_net_$count
  lappend start_padded [[[$iterm getNet] getFirstOutput] getInst]
  lappend new_insts [lindex $start_padded end]
  puts [format "enable_eco: %s at %.1f ps of hold, a buffer in front" [get_full_name $pin] $slack]
}
puts "enable_eco: [llength $start_padded] start scan inputs under $start_hold_margin ps of hold given a buffer"

# Place the register logic among the read data flops at the west end
set read_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend read_flops [register "u_regs.read_data\[$bit\]"]
}
set xs 0
set ys 0
foreach inst $read_flops {
  lassign [center $inst] x y
  incr xs $x
  incr ys $y
}
set registers_point [list [expr {$xs / 32}] [expr {$ys / 32}]]
puts [format "enable_eco: register logic placed about (%.1f, %.1f) um" \
  [expr {[lindex $registers_point 0] / double($dbu)}] [expr {[lindex $registers_point 1] / double($dbu)}]]

# Take the access's inputs, most as inverted flop outputs
set reset [nearest_reset $registers_point]
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  lassign [flop_output [register "u_apb.address\[$bit\]"]] net inverted
  if {!$inverted} {
    error "enable_eco: u_apb.address\[$bit\] has no inverted output"
  }
  set address_n($bit) $net
}
foreach {key name} {write u_apb.write request u_regs.u_request_sync.sync_stage2 acknowledge u_regs.acknowledge_n} {
  lassign [flop_output [register $name]] net inverted
  if {!$inverted} {
    error "enable_eco: $name has no inverted output"
  }
  set flag_n($key) $net
}
lassign [flop_output $running] net inverted
if {!$inverted} {
  error "enable_eco: [$running getName] has no inverted output"
}
set flag_n(running) $net

# Decode the access: perform is request & acknowledge_n & running, words 0x00C and 0x00D share a prefix
set p $registers_point
set reset_n [add_cell INVx2_ASAP7_75t_R eco_reset_n $p [list A $reset] Y]
set perform [add_cell NOR3x1_ASAP7_75t_R eco_perform $p [list A $flag_n(request) B $flag_n(acknowledge) C $flag_n(running)] Y]
set high_zero_a [add_cell AND3x1_ASAP7_75t_R eco_address_high_a $p [list A $address_n(9) B $address_n(8) C $address_n(7)] Y]
set high_zero_b [add_cell AND3x1_ASAP7_75t_R eco_address_high_b $p [list A $address_n(6) B $address_n(5) C $address_n(4)] Y]
set bits_32 [add_cell NOR2x1_ASAP7_75t_R eco_address_bits_32 $p [list A $address_n(3) B $address_n(2)] Y]
set enable_word [add_cell AND4x1_ASAP7_75t_R eco_enable_word $p [list A $high_zero_a B $high_zero_b C $bits_32 D $address_n(1)] Y]
set id_bits [add_cell AND4x1_ASAP7_75t_R eco_id_bits $p [list A $address_n(3) B $address_n(2) C $address_n(1) D $address_n(0)] Y]
set address_0 [add_cell INVx2_ASAP7_75t_R eco_address_0 $p [list A $address_n(0)] Y]
set write [add_cell INVx2_ASAP7_75t_R eco_write $p [list A $flag_n(write)] Y]
set read_access [add_cell AND3x1_ASAP7_75t_R eco_read_access $p [list A $perform B $reset C $flag_n(write)] Y]
set write_access [add_cell AND3x1_ASAP7_75t_R eco_write_access $p [list A $perform B $reset C $write] Y]
set read_lo [add_cell AND3x1_ASAP7_75t_R eco_read_lo $p [list A $read_access B $enable_word C $address_n(0)] Y]
set read_hi [add_cell AND3x1_ASAP7_75t_R eco_read_hi $p [list A $read_access B $enable_word C $address_0] Y]
set write_lo [add_cell AND3x1_ASAP7_75t_R eco_write_lo $p [list A $write_access B $enable_word C $address_n(0)] Y]
set write_hi [add_cell AND3x1_ASAP7_75t_R eco_write_hi $p [list A $write_access B $enable_word C $address_0] Y]
set read_id [add_cell AND4x1_ASAP7_75t_R eco_read_id $p [list A $read_access B $high_zero_a C $high_zero_b D $id_bits] Y]

# Gate each word's clock on its write or the core reset, from the nearest leaf of the core clock tree
set leaf_flop ""
set leaf_distance 1e18
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match u_regs.* $name] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set d [distance $registers_point [center $inst]]
  if {$d < $leaf_distance} {
    set leaf_flop $inst
    set leaf_distance $d
  }
}
# Hang the gates one level above that leaf, on the net that feeds its buffer, so that the gate takes the
# place of a leaf buffer and the new flops are clocked with their neighbours. On the leaf net itself the
# gated flops were clocked late, and the shift path into the first new flop of each chain run missed hold
# by up to 76 ps on placement estimates.
set leaf [[$leaf_flop findITerm CLK] getNet]
set leaf_buffer [[$leaf getFirstOutput] getInst]
if {![string match *BUF* [[$leaf_buffer getMaster] getName]]} {
  error "enable_eco: the leaf net [$leaf getName] is not driven by a clock buffer"
}
set trunk [[$leaf_buffer findITerm A] getNet]
puts "enable_eco: the clock gates join [$trunk getName], which feeds the leaf [$leaf getName] of [$leaf_flop getName]"
set test_mode ""
set gate_distance 1e18
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $new_insts $inst] < 0} {
    set d [distance $registers_point [center $inst]]
    if {$d < $gate_distance} {
      set test_mode [[$inst findITerm SE] getNet]
      set gate_distance $d
    }
  }
}
# Each gate is of the x5 size: at x4, the 32 flops of a word met 60.08 ps of clock slew at TT against 60.
set gated_clock [dict create]
foreach word {lo hi} {
  set load [add_cell OR2x2_ASAP7_75t_R eco_dest_enable_${word}_load $p [list A [set write_$word] B $reset_n] Y]
  set gate [add_cell ICGx5_ASAP7_75t_L u_regs.u_dest_enable_${word}_gate.u_icg $p \
    [list CLK $trunk ENA $load SE $test_mode]]
  set net [odb::dbNet_create $block u_regs.dest_enable_${word}_clk]
  $net setSigType CLOCK
  [$gate findITerm GCLK] connect $net
  mark $net
  dict set gated_clock $word $net
}

# Make the 64 enable flops, each beside the read data flop of its bit, with its data cleared in reset
set enable_flops {}
set enable_nets {}
for {set bit 0} {$bit < 64} {incr bit} {
  set word [expr {$bit < 32 ? "lo" : "hi"}]
  set data_bit [expr {$bit % 32}]
  set point [center [lindex $read_flops $data_bit]]
  lassign [flop_output [register "u_apb.write_data\[$data_bit\]"]] data_n inverted
  if {!$inverted} {
    error "enable_eco: u_apb.write_data\[$data_bit\] has no inverted output"
  }
  set data [add_cell NOR2x1_ASAP7_75t_R eco_dest_enable_data_$bit $point [list A $reset_n B $data_n] Y]
  set flop [add_cell SDFHx1_ASAP7_75t_L "u_regs.dest_enable\\\[$bit\\\]\$_DFF_P_" $point \
    [list CLK [dict get $gated_clock $word] D $data]]
  set state_n [odb::dbNet_create $block eco_dest_enable_n_$bit]
  [$flop findITerm QN] connect $state_n
  mark $state_n
  lappend enable_flops $flop
  lappend enable_nets [add_cell INVx4_ASAP7_75t_R eco_dest_enable_$bit $point [list A $state_n] Y]
}

# Answer reads of the two words, and the new ID (bit 4 set), on the read data and error flops' inputs
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [lindex $read_flops $bit]
  set d [$flop findITerm D]
  set old [$d getNet]
  set point [center $flop]
  if {$bit == 4} {
    set old [add_cell OR2x2_ASAP7_75t_R eco_read_data_id_$bit $point [list A $old B $read_id] Y]
  }
  set value [add_cell AO221x1_ASAP7_75t_R eco_read_data_$bit $point \
    [list A1 [lindex $enable_nets $bit] A2 $read_lo B1 [lindex $enable_nets [expr {$bit + 32}]] B2 $read_hi C $old] Y]
  reconnect $d $value
}
set error_flop [register u_regs.error]
set mapped_n [add_cell NAND3x1_ASAP7_75t_R eco_error_mapped_n [center $error_flop] \
  [list A $perform B $reset C $enable_word] Y]
set d [$error_flop findITerm D]
reconnect $d [add_cell AND2x2_ASAP7_75t_R eco_error [center $error_flop] [list A [$d getNet] B $mapped_n] Y]

# Carry each enable to its root arbiter through a repeater every 70 um. Unbuffered, the 270 um from the
# west end missed setup at SS by up to 146 ps on placement estimates.
set repeater_pitch [expr {70 * $dbu}]
set repeaters 0

# Gate each root arbiter's candidate register: the eight AND gates ahead of it (past any repair buffer)
# take the reset ANDed with the enable in place of the reset. The gate is of the x4 size, since at x2 its
# eight loads across the root region were up to 16 ps over the slew limit at SS.
set roots 0
for {set dest 0} {$dest < 64} {incr dest} {
  set terms {}
  set points {}
  for {set part 0} {$part < 8} {incr part} {
    set flop [register "g_root\[$dest\].u_root.offer_valid\[$part\]"]
    set gate [[[$flop findITerm D] getNet] getFirstOutput]
    while {$gate ne "NULL" && [string match BUF* [[[$gate getInst] getMaster] getName]]} {
      set gate [[[[$gate getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$gate eq "NULL" || ![string match AND2* [[[$gate getInst] getMaster] getName]]} {
      error "enable_eco: offer_valid\[$part\] of root $dest is not loaded by an AND gate"
    }
    set term ""
    foreach pin {A B} {
      set iterm [[$gate getInst] findITerm $pin]
      if {[dict exists $true_reset [[$iterm getNet] getName]]} {
        set term $iterm
      }
    }
    if {$term eq ""} {
      error "enable_eco: the AND gate of offer_valid\[$part\] of root $dest takes no core reset"
    }
    lappend terms $term
    lappend points [center [$gate getInst]]
  }
  set xs 0
  set ys 0
  foreach point $points {
    incr xs [lindex $point 0]
    incr ys [lindex $point 1]
  }
  set point [list [expr {$xs / 8}] [expr {$ys / 8}]]
  set enable [lindex $enable_nets $dest]
  set source [center [lindex $enable_flops $dest]]
  set segments [expr {int(ceil([distance $source $point] / double($repeater_pitch)))}]
  for {set step 1} {$step < $segments} {incr step} {
    set x [expr {int([lindex $source 0] + ([lindex $point 0] - [lindex $source 0]) * $step / double($segments))}]
    set y [expr {int([lindex $source 1] + ([lindex $point 1] - [lindex $source 1]) * $step / double($segments))}]
    set enable [add_cell BUFx4f_ASAP7_75t_R eco_dest_enable_${dest}_repeater_$step [list $x $y] [list A $enable] Y]
    incr repeaters
  }
  set gated [add_cell AND2x4_ASAP7_75t_R "g_root\\\[$dest\\\].eco_enable" $point \
    [list A [[lindex $terms 0] getNet] B $enable] Y]
  foreach term $terms {
    reconnect $term $gated
  }
  incr roots
}
puts "enable_eco: $roots root arbiters gated, $repeaters repeaters on the enables"

# Seed spare cells along the spine's centre line, each group's inputs on a tie cell of its own
set spare_kinds {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R
  OR2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R AND3x1_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_L
}
set core [$block getCoreArea]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spare_groups 18
set spares 0
for {set group 0} {$group < $spare_groups} {incr group} {
  set x [expr {[$core xMin] + ($group + 0.5) * [$core dx] / $spare_groups}]
  set point [list [expr {int($x)}] $spine_y]
  set tie [add_cell TIELOx1_ASAP7_75t_L spare_${group}_tie $point {} L]
  set index 0
  foreach kind $spare_kinds {
    set inst [add_cell $kind spare_${group}_$index $point {}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
    incr index
    incr spares
  }
}
puts "enable_eco: $spares spare cells in $spare_groups groups along the spine"

# Stitch the new flops into the nearest core chains, at most 500 flops each, as runs of consecutive bits
set handle [open $::env(IN_CHAINS)]
set chain_lines [split [read $handle] "\n"]
close $handle
set chains [dict create]
set headers [dict create]
set current ""
foreach line $chain_lines {
  if {[regexp {^chain (\d+) } $line -> bit]} {
    set current $bit
    dict set headers $bit $line
    dict set chains $bit {}
  } elseif {[regexp {^(\d+) (\S+)$} $line -> position name] && $current ne ""} {
    dict lappend chains $current $name
  }
}
# Take the new flops' scan enable from the leaf of the nearest scan flop at the west end, through a
# buffer for each word. A chain's anchor can be a root arbiter's flop 270 um away, whose leaf would then
# run back to the west end, and on the leaf itself the 64 new loads took its slew to 0.353 ns at SS.
set west_scan_enable ""
set best 1e18
foreach inst $read_flops {
  set d [distance $registers_point [center $inst]]
  if {$d < $best} {
    set west_scan_enable [[$inst findITerm SE] getNet]
    set best $d
  }
}
set scan_enables {}
foreach word {lo hi} {
  lappend scan_enables [add_cell BUFx4f_ASAP7_75t_R eco_scan_enable_$word $registers_point [list A $west_scan_enable] Y]
}

# Fill the chains nearest the west end first, up to 500 flops each, so that as few runs as possible
# hang on chains that run through the root region, each of which needs two wires across the spine
set scan_limit 500
set order {}
dict for {bit flops} $chains {
  if {![regexp {scan_in\[(\d+)\]} [dict get $headers $bit] -> scan_bit]} {
    error "enable_eco: chain $bit has no scan_in in its header"
  }
  if {[lsearch -glob $flops "u_apb.*"] >= 0} {
    continue
  }
  set best 1e18
  foreach name $flops {
    set best [expr {min($best, [distance $registers_point [center [dict get $by_name $name]]])}]
  }
  lappend order [list $bit $best $scan_bit]
}
set placed 0
foreach entry [lsort -real -index 1 $order] {
  lassign $entry bit -> scan_bit
  set flops [dict get $chains $bit]
  set room [expr {$scan_limit - [llength $flops]}]
  if {$room <= 0 || $placed >= 64} {
    continue
  }
  set run [lrange $enable_flops $placed [expr {min(63, $placed + $room - 1)}]]
  set placed [expr {$placed + [llength $run]}]

  # Insert the run after the chain flop nearest to its first flop. The run takes the net that fed the
  # next stage, hold buffers included, and the next stage takes the run's last flop.
  set anchor 0
  set best 1e18
  set index 0
  foreach name $flops {
    set d [distance [center [lindex $run 0]] [center [dict get $by_name $name]]]
    if {$d < $best} {
      set best $d
      set anchor $index
    }
    incr index
  }
  set next_si ""
  set out ""
  if {$anchor + 1 < [llength $flops]} {
    set next_si [[dict get $by_name [lindex $flops [expr {$anchor + 1}]]] findITerm SI]
    set previous [$next_si getNet]
  } else {
    set out [$block findBTerm "scan_out\[$scan_bit\]"]
    set previous [$out getNet]
  }
  foreach flop $run {
    [$flop findITerm SI] connect $previous
    set scan_enable [lindex $scan_enables [expr {[lsearch -exact $enable_flops $flop] / 32}]]
    [$flop findITerm SE] connect $scan_enable
    mark $previous
    mark $scan_enable
    set previous [[$flop findITerm QN] getNet]
  }
  if {$next_si ne ""} {
    reconnect $next_si $previous
  } else {
    mark [$out getNet]
    $out disconnect
    $out connect $previous
    mark $previous
  }
  set names {}
  foreach flop $run {
    lappend names [string map {\\ {}} [$flop getName]]
  }
  dict set chains $bit [linsert $flops [expr {$anchor + 1}] {*}$names]
  puts "enable_eco: chain $scan_bit takes [llength $run] flops after position $anchor, [llength [dict get $chains $bit]] long"
}
if {$placed != 64} {
  error "enable_eco: only $placed of the 64 enable flops found room in the core chains"
}
set handle [open $out_dir/scan_chains.txt w]
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    puts $handle $line
  }
}
dict for {bit flops} $chains {
  regsub { \d+$} [dict get $headers $bit] " [llength $flops]" header
  puts $handle $header
  set position 0
  foreach name $flops {
    puts $handle "$position $name"
    incr position
  }
}
close $handle

# Take the fill out, and place the new cells in the free rows nearest their points with every start
# cell held in place. The finish stage fills the rows again.
remove_fillers
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize enable_eco "new cells"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Repair slew and capacitance with a margin on placement estimates, with every start cell held as it is.
# The new logic's control nets drive up to 66 loads from one cell, and four scan runs hang 270 um from
# their chains: unrepaired, sign-off found 503 pins over the slew limit at SS (worst 0.81 ns on a scan
# input at the end of such a hop).
# Any start cell that the repair resized gets its own cell back, so that it keeps its place; the repair
# cannot be held off them with dont_touch, which stops it buffering a net that they load (RSZ-3006).
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster [lindex [dict get $start_cells $name] 0]]
    incr restored
  }
}
puts "enable_eco: $restored start cells resized by the repair got their own cells back"
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend new_insts $inst
    dict set is_new [$inst getName] 1
    incr repaired
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
legalize enable_eco "repair buffers"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "enable_eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left after $repaired repair buffers"

# Check hold on the new cells' inputs with placement estimates, and put a buffer in front of a scan or
# data input that misses the margin. The enable flops are clocked behind their gates, so the first
# flop of each run in a chain sees its old neighbour's shift data early.
estimate_parasitics -placement
set hold_margin $::env(HOLD_MARGIN)
set padded 0
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  set pin_iterms [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {D SI}} {
        set pin [get_pins [$iterm getName]]
        lappend pins $pin
        dict set pin_iterms [get_full_name $pin] $iterm
      }
    }
  }
  set paths [find_timing_paths -path_delay min -to $pins -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  if {[llength $paths] == 0} {
    break
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    set iterm [dict get $pin_iterms [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    incr padded
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_hold_$padded -net_name eco_hold_net_$padded
    lappend new_insts [[[$iterm getNet] getFirstOutput] getInst]
    puts [format "enable_eco: round %d, %s at %.1f ps of hold, a buffer in front" $round [get_full_name $pin] \
      [get_property $path slack]]
  }
}
if {$padded > 0} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  legalize enable_eco "hold buffers"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
puts "enable_eco: $padded hold buffers"

# Report the new logic's worst paths on the estimates
set enable_pins {}
set root_pins {}
foreach inst $new_insts {
  if {[string match "*dest_enable*DFF_P_" [$inst getName]]} {
    lappend enable_pins [get_pins [[$inst findITerm D] getName]]
  } elseif {[string match "*eco_enable" [$inst getName]]} {
    lappend root_pins [get_pins [[$inst findITerm Y] getName]]
  }
}
report_checks -path_delay max -through $root_pins -format end -group_path_count 5 > $out_dir/enable_eco_paths.txt
report_checks -path_delay max -through $root_pins -fields {slew cap fanout} -digits 1 >> $out_dir/enable_eco_paths.txt
report_checks -path_delay max -to $enable_pins -format end -group_path_count 5 >> $out_dir/enable_eco_paths.txt
report_checks -path_delay min -to $pins -format end -group_path_count 5 >> $out_dir/enable_eco_paths.txt
report_corner_slack "enable_eco: placed, on estimates"

# Tell the changes from the start
set added 0
set removed 0
set resized 0
set moved 0
set fillers_removed 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        mark [$iterm getNet]
      }
    }
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
dict for {name entry} $start_cells {
  if {![dict exists $present $name]} {
    if {[string match FILLER* [lindex $entry 0]]} {
      incr fillers_removed
    } else {
      incr removed
    }
  }
}
puts "enable_eco: $added cells added, $removed removed, $resized resized, $moved moved, $fillers_removed fillers taken out"


# Give the changed nets new guides, and write the placed database with the list of changed nets for the
# route stage
global_route -end_incremental -congestion_report_file $out_dir/enable_eco_congestion.rpt
if {[file exists $out_dir/enable_eco_congestion.rpt] && [file size $out_dir/enable_eco_congestion.rpt] > 0} {
  error "enable_eco: the incremental global route overflows"
}
set handle [open $out_dir/enable_eco_changes.txt w]
puts $handle "cells_added $added"
puts $handle "cells_removed $removed"
puts $handle "cells_resized $resized"
puts $handle "cells_moved $moved"
puts $handle "fillers_removed $fillers_removed"
puts $handle "spare_cells $spares"
puts $handle "repeaters $repeaters"
puts $handle "repair_buffers $repaired"
puts $handle "hold_buffers $padded"
puts $handle "nets_changed [dict size $changed_nets]"
close $handle
set handle [open $out_dir/enable_eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $handle $name
}
close $handle
puts "enable_eco: [dict size $changed_nets] nets changed"
write_db $::env(OUT_ODB)
