# Parasitics of a routed kauri_sched, written as SPEF

source [file join [file dirname [info script]] config.tcl]

read_db $::env(INPUT_DB)

# Extraction drops the router's patches from the database held in memory,
# so it runs in a session of its own that writes no database.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
