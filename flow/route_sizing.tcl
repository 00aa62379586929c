# Sizes for the setup repair of the routed kauri_sched, chosen on its extracted wiring

source [file join [file dirname [info script]] config.tcl]

read_db $::env(INPUT_DB)
read_libraries {SS FF}
set_platform_parasitics
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] layer_adjust.tcl]

set block [ord::get_db_block]

# Parasitics
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Sizing
# Only sizes and flavours, so that no net changes its pins and the route of
# every net around a resized cell can stay.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -max_passes 10 \
    -skip_gate_cloning -skip_buffering -skip_pin_swap -skip_buffer_removal

set lines {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $master} {
        lappend lines "[$inst getName] $master"
    }
}
set sizes [open $::env(SIZES) w]
puts -nonewline $sizes [join [lsort $lines] "\n"]
close $sizes
puts "route_sizing: [llength $lines] cells resized"
