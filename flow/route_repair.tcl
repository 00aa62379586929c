# Repair of the routed kauri_sched on its extracted wiring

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

# Connectivity and places before repair
proc pin_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_nets {} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
    dict set places $inst [$inst getLocation]
}
set signatures [dict create]
foreach net [signal_nets] {
    dict set signatures [$net getName] [pin_signature $net]
}

# Setup
# The sizes come from flow/route_sizing.tcl. repair_timing takes the wire off
# every net around a cell that it tries to resize, kept or undone, so the
# sizes are chosen in a session of their own and set here by replace_cell,
# which leaves the wires in place.
set sizes [open $::env(SIZES)]
foreach line [split [read $sizes] "\n"] {
    if {[llength $line] == 2} {
        lassign $line name master
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
}
close $sizes

# Parasitics
# Nets that repair changes are estimated from the incremental global route,
# and every other net keeps the route's SPEF, read after the estimate so
# that it wins.
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Worst slack and failing endpoints from the path search, since OpenSTA's
# worst-slack query reads wrong after edits through odb (runs/16).
proc summary {label} {
    set line "route_repair: $label"
    foreach min_max {max min} name {setup hold} {
        set worst 1e9
        foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
        set failing [llength [find_timing_paths -path_delay $min_max -slack_max 0 \
                                  -group_path_count 100000 -endpoint_path_count 1]]
        append line [format " %s %.1f ps on %d endpoints," $name $worst $failing]
    }
    puts [string trimright $line ,]
}
summary sized

# Slew and capacitance
# Scan enable and test mode are freed as in flow/groute.tcl, so that their
# nets are repaired too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
summary "slew repaired"

# Hold
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1 -verbose
apply_dont_use
summary "hold repaired"

# Legalization
# Cells that repair left alone are locked, so that only the added and
# resized cells move. A flavour swap keeps the cell's layout (flow/vt_fix.tcl)
# and counts as unchanged.
proc footprint {master} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} name
    return $name
}

set changed {}
set is_changed [dict create]
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] ||
            [footprint [dict get $masters $inst]] ne [footprint [[$inst getMaster] getName]]} {
        lappend changed $inst
        dict set is_changed $inst 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Stubs
# The macros' unloaded pins get their stubs now, and the nets whose wires
# leave no room for one are routed again round them (flow/pin_stubs.tcl).
source [file join [file dirname [info script]] pin_stubs.tcl]
set ::pin_stubs::released {}
pin_stubs::run $block 1

# Reroute
# A net loses its wire when its pins changed (new or removed cells, swapped
# pins) or when a cell on it was resized or moved. flow/eco_route.tcl routes
# these with every other wire held.
set moved 0
set nets [dict create]
foreach inst [$block getInsts] {
    set in_place [expr {[dict exists $places $inst] && [dict get $places $inst] eq [$inst getLocation]}]
    if {!$in_place} {
        incr moved
    }
    if {$in_place && ![dict exists $is_changed $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets $net 1
        }
    }
}
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [pin_signature $net]} {
        dict set nets $net 1
    }
}
set unwired 0
foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
set added 0
foreach inst $changed {
    if {![dict exists $masters $inst]} {
        incr added
    }
}
set unrouted 0
foreach net [signal_nets] {
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
    }
}
puts "route_repair: $added cells added, [expr {[llength $changed] - $added}] resized, $moved moved, [dict size $nets] nets to route again ($unwired had wires), [llength $::pin_stubs::released] for stubs, $unrouted without a wire in all"
global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion.rpt
if {[file exists $report_dir/$stage.congestion.rpt] && [file size $report_dir/$stage.congestion.rpt] > 0} {
    error "route_repair: global route left overflow, see $report_dir/$stage.congestion.rpt"
}

# The summary keeps the estimates of the repair, taken before legalization.
summary "legalized"
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/$stage.endpoints.rpt

write_db $::env(OUTPUT_DB)
