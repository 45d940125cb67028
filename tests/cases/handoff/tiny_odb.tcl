# Tiny hand-off block database

source [file dirname [file normalize [info script]]]/../../../flow/settings.tcl
read_lef $tech_lef
read_def $::env(DEF)
write_db $::env(OUT)
puts "tiny_odb: wrote $::env(OUT)"
