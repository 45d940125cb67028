# Routed wire extraction

# Extract the routed database (IN_ODB) to SPEF in a session of its own, so that the session that edits
# the database never runs the extractor, which drops the router's patches from the database it reads
source [file dirname [info script]]/settings.tcl
read_db $::env(IN_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
puts "top_extract: wrote $::env(SPEF)"
