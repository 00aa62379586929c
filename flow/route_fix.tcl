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

# Parasitics
# The route's SPEF comes from a session of its own, because extraction drops
# the router's patches from the database in memory. After an extraction in
# this session, a detailed route in the same session met 4 million
# violations in its first iteration (runs/15).
# The SDC is read once the wiring is annotated, so that its port budgets
# count from the register the sign-off picks. The kit's extraction rules
# have one corner, and the SPEF is read into both timing corners.
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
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
# This summary, right after the cells and connections made through odb,
# read -1,151.4 ps on the route of runs/14, while report_checks on the same
# state reads -86.5 ps and shows no path below it; the cause is not traced.
# The repair below starts from report_checks' figure.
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
puts "route_fix: [dict size $nets] nets lose their wires"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/$stage.congestion.rpt

# The nets without wires are routed by flow/droute.tcl in a session of its
# own. Routed in this session, next to the timing data, the router's first
# iteration grew to 47 GB (runs/15), and a session of its own can be run
# again when the router stops on a pin without access point.
write_db $::env(OUTPUT_DB)
