# Global placement of kauri_sched, with scan stitching and first repair

source [file join [file dirname [info script]] config.tcl]

read_db $::env(INPUT_DB)
read_libraries SS
read_constraints $::env(SDC)
set_platform_parasitics
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Placement
# A first pass without the pins lets the pins move to their logic within
# their edges. The second pass is routability driven. Timing-driven mode is
# left off, because each of its reweights cost about ten minutes of
# single-threaded buffering here, and the repair below closed the loop as well.
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
source [file join [file dirname [info script]] pin_place.tcl]
global_placement -density $place_density -pad_left 1 -pad_right 1 -routability_driven

source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair
estimate_parasitics -placement
# Scan enable and test mode are held at 0 by case analysis in this SDC,
# which makes buffer_ports and repair_design pass over them. They are
# released for buffering, because scan_en reaches every scan flop and clock
# gate.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
# repair_timing stops after one sweep with endpoints still failing, so it
# runs twice. On the first placed run the second sweep took the loop from
# -200 to -29 ps.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -setup -setup_margin 0 -repair_tns 100
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(OUTPUT_DB)
