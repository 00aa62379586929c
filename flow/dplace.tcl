# Detailed placement of kauri_sched, with the placement timing and congestion

source [file join [file dirname [info script]] config.tcl]

read_db $::env(INPUT_DB)
read_libraries SS
read_constraints $::env(SDC)
set_platform_parasitics
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report_timing.tcl]

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# Congestion
# A global route of the placed cells, for its overflow only. It is not
# saved, because the clock tree comes first.
source [file join [file dirname [info script]] layer_adjust.tcl]
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
