# Top detailed route on the global route's guides

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/top_backend.tcl
set_thread_count $::env(NUM_CORES)

read_db $out_dir/global_route.odb
read_guides $out_dir/route.guide
set_routing_layers -signal M2-M7 -clock M4-M7

# Check antennas on the guides' wires. ASAP7's technology LEF has no antenna rules, so this finds none.
set antenna_violations [check_antennas]
puts "top_detail_route: $antenna_violations antenna violations on the global route"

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
puts "top_detail_route: $drc_markers router violations, $antenna_violations antenna violations"
if {$drc_markers > 0} {
  write_db $out_dir/route_violations.odb
  error "top_detail_route: $drc_markers router violations left"
}
write_db $out_dir/route.odb
