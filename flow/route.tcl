# Routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

read_corner_liberty {SS FF}
read_db $out_dir/cts.odb
set ::clock_tree_built 1
write_flow_constraints $::env(SDC) $out_dir/flow.sdc
read_constraints $out_dir/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Route signals on M2 to M6 and the clock on M4 to M6, with a quarter of every layer's
# capacity held back for the detailed router's pin access
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment $bottom_signal_layer-$top_signal_layer 0.25
pin_access
global_route -congestion_report_file $out_dir/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_corner_slack "route: global route"

# Repair slew and capacitance on the routed wires, with margins for the extracted parasitics that
# sign-off reads, then timing with the same margins as the tree. The slew margin is 25%: at 15%, ten
# pins of INVx1-driven long nets read up to 334 ps on the extracted wires of the arbiter's first
# layout, against 320 ps, where the global route's estimate had kept them under 272 ps.
proc reroute_changed {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::out_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
}
set setup_margin 20
set hold_margin 10
repair_design -slew_margin 25 -cap_margin 10
reroute_changed
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
reroute_changed
global_connect
report_corner_slack "route: after repair"
write_db $out_dir/global_route.odb

# Stop before detailed routing while timing is clearly missed, since repair there is slow
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_setup < -20.0 || $worst_hold < -5.0} {
  error [format "route: setup %.1f ps, hold %.1f ps after global route; detailed routing not started" $worst_setup $worst_hold]
}

# Check antennas on the global routes. ASAP7's technology LEF has no antenna rules, so this finds none.
set antenna_violations [check_antennas]
puts "route: $antenna_violations antenna violations after global route"
if {$antenna_violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement
}

# Route in detail within the layers set above, so that nothing is routed above M6
detailed_route -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/route_maze.log \
  -drc_report_iter_step 10 -verbose 1
set antenna_violations [check_antennas -report_file $out_dir/route_antennas.rpt]
set drc_markers 0
if {[file exists $out_dir/route_drc.rpt]} {
  set report [open $out_dir/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr drc_markers
    }
  }
  close $report
}
puts "route: $drc_markers router violations, $antenna_violations antenna violations after detailed route"
report_design_area

write_db $out_dir/route.odb
