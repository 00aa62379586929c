# Detailed route of kauri_sched

source [file join [file dirname [info script]] config.tcl]

read_db $::env(INPUT_DB)

set report_dir $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(OUTPUT_DB)]]

if {![grt::have_routes]} {
    error "$::env(INPUT_DB) holds no global route"
}

# Route
# Signals stay on M2 to M7. The supply mesh above M7 is fixed wiring.
set_routing_layers -signal $signal_layers -clock $clock_layers
# END_ITERATION, when set, bounds the router's iterations: a bounded route is
# a trial whose violations are passed on to the later stages and to the
# sign-off's DRC and LVS, which judge them. Unset, the router runs until it
# converges and any violation that is left stops the stage.
set end_iteration [expr {[info exists ::env(END_ITERATION)] ? $::env(END_ITERATION) : ""}]
set bounded [expr {$end_iteration ne ""}]
set bound {}
if {$bounded} {
    lappend bound -droute_end_iter $end_iteration
}
detailed_route \
    -output_drc $report_dir/$stage.drc.rpt \
    -drc_report_iter_step 10 \
    {*}$bound \
    -verbose 1

# Router violations
# The report lists one violation per entry, each opened by its type line.
set violations 0
set report [open $report_dir/$stage.drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
puts "droute: $violations routing violations"

# Antennas
# The kit's technology LEF has no antenna rules, so this check finds nothing
# by construction. It is run to keep the report in the stage's record.
puts "droute: the ASAP7 technology LEF defines no antenna rules, so check_antennas cannot flag a net"
check_antennas -report_file $report_dir/$stage.antenna.rpt

# A routed database with violations is kept aside for inspection.
if {$violations > 0 && $bounded} {
    puts "droute: route bounded at $end_iteration iterations, $violations routing violations passed on"
} elseif {$violations > 0} {
    write_db [file rootname $::env(OUTPUT_DB)].violations.odb
    error "$violations routing violations left, see $report_dir/$stage.drc.rpt"
}
write_db $::env(OUTPUT_DB)
