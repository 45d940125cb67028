# Re-read of a hand-off SDC

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set design $::env(DESIGN)
set netlist $::env(NETLIST)
set handoff_sdc $::env(HANDOFF_SDC)
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
puts "handoff_sdc_reread: $handoff_sdc on $netlist"

# Link the final netlist with the SS cells
foreach file [concat [corner_libs SS] $macro_lib $block_libs $netlist $handoff_sdc] {
  if {![file exists $file]} {
    puts "handoff_sdc_reread: FAIL missing $file"
    exit 1
  }
}
foreach lib [concat [corner_libs SS] $macro_lib $block_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# Read the hand-off SDC alone, stopping on any warning
sta::redirect_string_begin
set failed [catch {read_sdc $handoff_sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed || [regexp -nocase -line {^\[?(warning|error)} $text]} {
  puts "handoff_sdc_reread: FAIL $handoff_sdc did not read cleanly: $message"
  exit 1
}

# Write it back and compare with the file below its two title lines
set again [file rootname $handoff_sdc].reread
write_sdc -no_timestamp -digits 6 $again
set handle [open $again]
set rewritten [read $handle]
close $handle
file delete $again
set handle [open $handoff_sdc]
set original [join [lrange [split [read $handle] "\n"] 2 end] "\n"]
close $handle
if {$rewritten ne $original} {
  puts "handoff_sdc_reread: FAIL $handoff_sdc does not write back the same after a re-read"
  exit 1
}
set commands [llength [regexp -all -inline -line {^[a-z_]+ } $original]]
puts "handoff_sdc_reread: $handoff_sdc re-read cleanly, $commands commands written back unchanged"
