# Global placement of kauri_sched, with scan stitching and first repair

source [file join [file dirname [info script]] config.tcl]

read_db $::env(INPUT_DB)
read_libraries SS
read_constraints $::env(SDC)
set_platform_parasitics
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] layer_adjust.tcl]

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

# Ties
# Synthesis leaves one tie cell for each constant, and the high one drove 99
# pins across the die, among them the reset synchronizers' set pins at a
# 1.44 ns slew (runs/10). Each load gets a tie of its own.
repair_tie_fanout [join $tie_high /]
repair_tie_fanout [join $tie_low /]

# repair_timing stops after one sweep with endpoints still failing, so it
# runs twice. On the first placed run the second sweep took the loop from
# -200 to -29 ps.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -setup -setup_margin 0 -repair_tns 100
estimate_parasitics -placement

# Vt by slack
# The tree and the route took 50 to 90 ps from the command-selection loop
# after placement (runs/09, runs/10), more than timing repair won back there.
# Logic cells within vt_margin of failing move to SLVT, all chosen from one
# timing of the placed design. Chosen one at a time with the timing updated
# after each swap, only 1,110 cells moved, and the loop kept its LVT cells at
# +2.6 ps (runs/12).
set vt_margin 40.0
set chosen {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $cell -> base] || [regexp {^(DFF|SDF|ICG|TIE|TAP|DLL)} $cell]} {
        continue
    }
    if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[get_property $pin slack_max] < $vt_margin} {
            lappend chosen [get_full_name $inst] ${base}_ASAP7_75t_SL
            break
        }
    }
}
foreach {name cell} $chosen {
    replace_cell [get_cells $name] $cell
}
set swapped [expr {[llength $chosen] / 2}]
puts "gplace: $swapped logic cells moved to SLVT"
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(OUTPUT_DB)
