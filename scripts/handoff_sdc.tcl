# Hand-off constraints of one mode

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set design $::env(DESIGN)
set mode $::env(MODE)
set sdc $::env(SDC)
set odb $::env(ODB)
set spef $::env(SPEF)
set out $::env(OUT)
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
puts "handoff_sdc: $design $mode from $sdc"

# Read the SS cells, the wheel macro and any hardened block below
suppress_message STA 1212
foreach lib [concat [corner_libs SS] $macro_lib $block_libs] {
  if {![file exists $lib]} {
    puts "handoff_sdc: FAIL missing Liberty $lib"
    exit 1
  }
  read_liberty $lib
}

# Read the routed database and its parasitics
foreach file [list $odb $spef $sdc] {
  if {![file exists $file]} {
    puts "handoff_sdc: FAIL missing $file"
    exit 1
  }
}
read_db $odb
read_spef $spef
puts "handoff_sdc: read $odb and $spef"

# Resolve the budgets on the built tree
# The database is read rather than the netlist, so that the mean clock arrival leaves out the
# macros' clock pins exactly as sign-off's own session does.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed || [regexp -nocase -line {^\[?(warning|error)} $text]} {
  puts "handoff_sdc: FAIL $sdc did not read cleanly: $message"
  exit 1
}

# Write the constraints as the timer holds them, with their units stated
set written $out.written
write_sdc -no_timestamp -digits 6 $written
set input [open $written]
set body [read $input]
close $input
file delete $written
set output [open $out w]
puts $output "# $design $mode mode, resolved from [file tail $sdc] on the final database at SS by scripts/handoff_sdc.tcl"
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $body
close $output
puts "handoff_sdc: wrote $out"
