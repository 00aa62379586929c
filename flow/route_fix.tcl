# Timing fixes on the routed kauri_sched, read on extracted parasitics

source [file join [file dirname [info script]] config.tcl]

read_db $::env(INPUT_DB)
read_libraries {SS FF}
set_platform_parasitics
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] layer_adjust.tcl]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(OUTPUT_DB)]]

# Extraction
# The SDC is read once the wiring is extracted, so that its port budgets
# count from the register the sign-off picks.
# The kit's extraction rules have one corner, and the extracted wiring is
# read into both timing corners from its SPEF.
proc extract_both_corners {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner SS $spef
    read_spef -corner FF $spef
}

define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_both_corners $report_dir/$stage.routed.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

proc timing_summary {label} {
    puts [format "route_fix: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $label \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] \
              [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
              [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
timing_summary "routed"
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/$stage.before.rpt

# Repair
# Cells that exist before the repair are locked, so that detailed placement
# moves only what repair adds or resizes.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Useful skew
# The loop's ready flags and the blocked input's state flops are clocked
# earlier than the queue registers that launch into them, which cost the
# loop up to 70 ps after the tree (runs/13).
source [file join [file dirname [info script]] useful_skew.tcl]
timing_summary "skewed"

# Slew and load
# The route left 1,285 pins over the Liberty's 320 ps at SS and the scan
# enable's clock gate pins over it at TT and FF (runs/13). Case analysis holds
# scan_en and test_mode at 0, which hides their nets from repair_design, so
# it is lifted for this step as in flow/groute.tcl.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
timing_summary "slew repaired"

unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 2 -max_buffer_percent 1 -verbose
apply_dont_use
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 2 -skip_last_gasp -verbose

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "route_fix: [llength $changed] cells added or resized"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Reroute
# Every net on a changed cell loses its wires and is routed again.
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route_fix: [dict size $nets] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/$stage.congestion.rpt
file delete $report_dir/$stage.drc.rpt
if {[llength $changed]} {
    detailed_route -output_drc $report_dir/$stage.drc.rpt -verbose 1
}

# Router violations
set violations 0
if {[file exists $report_dir/$stage.drc.rpt]} {
    set report [open $report_dir/$stage.drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $report
}
puts "route_fix: $violations routing violations"

extract_both_corners $report_dir/$stage.fixed.spef
timing_summary "fixed"
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/$stage.after.rpt
if {$violations > 0} {
    write_db [file rootname $::env(OUTPUT_DB)].violations.odb
    error "$violations routing violations left, see $report_dir/$stage.drc.rpt"
}
write_db $::env(OUTPUT_DB)
