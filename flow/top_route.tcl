# Top global route

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/top_backend.tcl
set_thread_count $::env(NUM_CORES)

read_corner_liberty {SS FF}
read_partition_views {SS FF}
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_reset_timed_constraints $::env(SDC) $out_dir/route.sdc top_route
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Keep signals on M2 to M7 and clocks on M4 to M7, since M8 and M9 carry the bump straps
set_routing_layers -signal M2-M7 -clock M4-M7
# Hold back a quarter of M2 to M5 for pin access and detailed routing, but only a tenth of M6 and M7,
# which carry no cell pins and were 24% and 0.5% used: at a quarter there too, the root region's east
# edge, where the eastern candidate buses and the grant bus meet it, kept 15 tracks of overflow
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Route, keeping the result where it overflows so that the congestion map can be read. Rip-up stops
# after forty rounds: ten left one track over in one gcell at the root region's south-east corner on
# this layout, where the eastern candidate buses enter the spine, and forty cleared it in 2.4 minutes
# for the whole route; an early congested floorplan took about two minutes a round.
file delete $out_dir/congestion.rpt $out_dir/congestion_repair.rpt
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose -congestion_iterations 40

# Draw the congestion map over the placement, without the supply straps
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $out_dir/congestion.png
puts "top_route: congestion map in $out_dir/congestion.png"

# Sum the overflow of the congested gcells in the report by direction and layer, and stop on any. The
# router writes no report when no gcell overflows.
proc congestion {file} {
  if {![file exists $file]} {
    return {}
  }
  set report [open $file]
  set overflow [dict create]
  while {[gets $report line] >= 0} {
    regexp {^violation type: (\S+) congestion} $line -> direction
    regexp {overflow:(-?\d+)} $line -> excess
    if {[regexp {on Layer (\S+)} $line -> layer]} {
      dict incr overflow "$direction $layer" $excess
    }
  }
  close $report
  return $overflow
}
set overflow [congestion $out_dir/congestion.rpt]
dict for {where excess} $overflow {
  puts "top_route: overflow of $excess tracks, $where"
}
if {[dict size $overflow] > 0} {
  write_db $out_dir/global_route_congested.odb
  error "top_route: global route overflows"
}
puts "top_route: no gcell overflows"

# Repair slew, capacitance, setup and hold on the global route's parasitics
estimate_parasitics -global_routing
report_corner_slack "top_route: before repair"
# Slew and capacitance keep a margin, since the routed wires read up to 0.1 ns slower than these
# estimates on the first pass. Hold keeps 20 ps, since on the first pass the routed and extracted wires
# read up to 32 ps less hold slack at FF than the estimates here (+10 ps) on the same scan-in paths.
# The reset synchronizers' hold from rst_n and presetn is padded first, since the hold pass stalls on it.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100
pad_reset_paths top_route 20 BUFx2_ASAP7_75t_R 16
repair_timing -hold -hold_margin 20
global_connect

# Legalize the repairs and route their nets again
global_route -start_incremental
legalize top_route repair
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
if {[dict size [congestion $out_dir/congestion_repair.rpt]] > 0} {
  error "top_route: global route overflows after repair"
}
estimate_parasitics -global_routing
report_corner_slack "top_route: after repair"
report_design_area

write_guides $out_dir/route.guide
write_db $out_dir/global_route.odb
