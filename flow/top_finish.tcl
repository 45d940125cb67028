# Top finish: fill, final database, DEF, netlist and parasitics

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/top_backend.tcl
set_thread_count $::env(NUM_CORES)

read_corner_liberty {SS TT FF}
read_partition_views {SS TT FF}
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# One Verilog module cannot hold an instance and a net of the same name. The clock stage names its
# buffers apart from their nets; any other instance that bears a net's name takes a suffix here, before
# the netlist is written. A name is not drawn, so the routed layout stays as it is.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  if {[$block findInst ${name}_buf] ne "NULL" || [$block findNet ${name}_buf] ne "NULL"} {
    error "top_finish: ${name}_buf is taken"
  }
  $inst rename ${name}_buf
  incr renamed
}
puts "top_finish: $renamed instances renamed from the names of nets"
set ::clock_tree_built 1
read_constraints $out_dir/flow.sdc
source $platform_dir/setRC.tcl

# Fill every row gap, with fillers of each threshold flavour so that the implant matches its neighbours
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
set violations [check_placement -verbose]
if {$violations > 0} {
  error "top_finish: $violations placement violations"
}

# Connect every supply pin, fill included
global_connect
check_supply

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/final.v

# Extract the top's own wires with the kit's one set of rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $out_dir/final.spef
}

# Report the extracted timing of the flow's constraints at every corner, the partitions by their views
report_corner_slack "top_finish: extracted"
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -format end > $out_dir/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format end >> $out_dir/final_paths.txt
report_design_area
