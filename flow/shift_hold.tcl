# Hold and removal in the shift mode, after the clock tree

source [file join [file dirname [info script]] config.tcl]

read_db $::env(INPUT_DB)
read_libraries {SS FF}
set_platform_parasitics
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Constraints
# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so in this mode it times only the free-running registers, and check_setup
# reports the gated ones as unclocked. Those share the functional mode's
# tree and chains, which the tree stage repairs. What is left here are the
# resets and scan ports, timed for hold only in this mode: presetn missed
# removal at the APB reset synchronizer by 32.7 ps at SS (runs/10).
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -from [get_ports {rst_n presetn}] -format end

unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
apply_dont_use
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -from [get_ports {rst_n presetn}] -format end

write_db $::env(OUTPUT_DB)
