# Failing setup endpoints at SS in func, counted by class (DATABASE=... [SPEF=... | GLOBAL_ROUTE=1] openroad -exit)

source [file join [file dirname [info script]] .. flow config.tcl]

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join [file dirname [info script]] .. constraints kauri_sched_func.sdc]}]
set path_limit [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 20000}]

read_db $::env(DATABASE)
read_libraries SS
set_platform_parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    source [file join [file dirname [info script]] .. flow layer_adjust.tcl]
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Classes
# A path is put in the first class that it fits: a port at either end, a
# macro pin at either end, a clock gate's enable, a path between the two
# clocks, the command-selection loop (both registers in a channel's queue,
# pick and banks, as in the stage reports), and the rest.
proc register_class {pin} {
    if {[string first / [get_full_name $pin]] < 0} {
        return port
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match fake* $master]} {
        return macro
    }
    if {[string match ICG* $master]} {
        return gate
    }
    set name [get_full_name $inst]
    if {[regexp {^channel[01][./]} $name] && ![regexp {^channel[01][./](lookup|intake|completions)[./]} $name]} {
        return loop
    }
    return other
}

# Path ends are read before any pin query, which can free them.
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0] {
    lappend ends [get_property $path startpoint] [get_property $path endpoint] \
        [get_property $path slack] [get_full_name [get_property $path startpoint_clock]] \
        [get_full_name [get_property $path endpoint_clock]]
}
if {[llength $ends] / 5 >= $path_limit} {
    error "endpoint_classes: $path_limit failing endpoints or more, raise PATH_LIMIT"
}

set counts [dict create]
foreach {start end slack start_clock end_clock} $ends {
    set start_class [register_class $start]
    set end_class [register_class $end]
    if {"port" in [list $start_class $end_class]} {
        set class port
    } elseif {"macro" in [list $start_class $end_class]} {
        set class macro
    } elseif {$end_class eq "gate"} {
        set class gate
    } elseif {$start_clock ne $end_clock} {
        set class crossing
    } elseif {$start_class eq "loop" && $end_class eq "loop"} {
        set class loop
    } else {
        set class other
    }
    if {![dict exists $counts $class]} {
        dict set counts $class [list 0 0.0 0.0 ""]
    }
    lassign [dict get $counts $class] count worst total example
    if {$count == 0 || $slack < $worst} {
        set worst $slack
        set example "[get_full_name $start] to [get_full_name $end]"
    }
    dict set counts $class [list [incr count] $worst [expr {$total + $slack}] $example]
}

puts "endpoint_classes: parasitics from $parasitics, [expr {[llength $ends] / 5}] failing endpoints"
puts [format "%-9s %9s %10s %11s  %s" class endpoints "worst ps" "TNS ps" "worst path"]
foreach class {loop macro port gate crossing other} {
    if {[dict exists $counts $class]} {
        lassign [dict get $counts $class] count worst total example
        puts [format "%-9s %9d %10.1f %11.1f  %s" $class $count $worst $total $example]
    } else {
        puts [format "%-9s %9d %10s %11s" $class 0 - -]
    }
}
