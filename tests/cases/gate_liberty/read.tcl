# Liberty mend case

source [file dirname [file normalize [info script]]]/../../../scripts/gate_liberty.tcl
read_gate_mended_liberty $::env(LIB) gate_liberty
puts "gate_liberty: read $::env(LIB)"
