# Global route of kauri_sched, with repair on its parasitics

source [file join [file dirname [info script]] config.tcl]

read_db $::env(INPUT_DB)
read_libraries {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_platform_parasitics
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(OUTPUT_DB)]]

source [file join [file dirname [info script]] layer_adjust.tcl]

# Scan enable
# Scan enable and test mode are held at 0 by case analysis in this SDC, which
# makes repair_design pass over their nets. Left alone, scan_en goes to the
# router as one net of 10,312 pins, so it is buffered before the route.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Route
# Overflow that is left stops the stage once the database has been saved for
# inspection beside the congestion report.
pin_access
global_route -verbose -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $report_dir/$stage.congestion.rpt
set congestion_report $report_dir/$stage.congestion.rpt
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    write_db [file rootname $::env(OUTPUT_DB)].congested.odb
    error "global route left overflow, see $congestion_report"
}

# Port budgets count from the register nearest the mean clock arrival. The
# SDC picks that register when it is read, so it is read again once the
# routes' parasitics exist. Read at the start, it picked a register that the
# route's wires put 49 ps after the mean (runs/10).
estimate_parasitics -global_routing
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Cells that repair adds or moves are legalized and their nets routed again
# inside the same global route. On the converged route of runs/14 the
# extracted wires left 1,432 pins over the 320 ps slew at SS (396 after the
# flavour fixes of runs/16), where this repair on global-route parasitics had
# left none, and the scan-enable pins of the queue's flops were over at TT and
# FF. Slew is therefore repaired here with slew_margin percent of the limit
# in hand, and with scan enable and test mode free, so that their nets are
# repaired on the route's parasitics too and not only on placement's.
set slew_margin 15
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion_design.rpt

# Setup repair is bounded as after the clock tree.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 5 -max_passes 2 -skip_last_gasp -verbose
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
apply_dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
source [file join [file dirname [info script]] report_timing.tcl]
set summary [open $report_dir/$stage.timing.txt a]
puts $summary [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_design_area

write_db $::env(OUTPUT_DB)
