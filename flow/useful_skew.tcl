# Useful skew at failing registers of clk, sourced after the tree
#
# A register whose setup fails while the paths it launches have slack to
# spare gets a later clock: a delay cell between its leaf net and its clock
# pin. The delay is the smaller of what its input needs and what its output
# paths and its input's hold can give, and is made of one cell. Registers on
# one leaf net that take the same cell share it.
#
# Needs: parasitics, propagated clocks and the SDC, and the variable block.
# Sets: skew_inserted, the new cells.

set skew_endpoints 20000
set skew_setup_margin 5.0
set skew_output_margin 10.0
set skew_hold_margin 10.0
# Delay at SS of each cell into one to ten registers, shortest first, taken
# low so that a register never gets more than its outputs can give.
set skew_cells {
    BUFx2_ASAP7_75t_L 18.0
    HB1xp67_ASAP7_75t_L 28.0
    HB2xp67_ASAP7_75t_L 40.0
    HB3xp67_ASAP7_75t_L 52.0
    HB4xp67_ASAP7_75t_L 64.0
}

# Path ends are taken before any pin query, which can free them.
set skew_ends {}
foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count $skew_endpoints \
                  -endpoint_path_count 1 -slack_max 0] {
    lappend skew_ends [get_property $path endpoint] [get_property $path slack]
}

set skew_groups [dict create]
set skew_considered 0
set skew_short 0
foreach {end_pin slack} $skew_ends {
    if {![regexp {/(D|SI)$} [get_full_name $end_pin]]} {
        continue
    }
    set cell [get_cells -of_objects $end_pin]
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    incr skew_considered
    set clock_iterm [$inst findITerm CLK]
    set output_slack ""
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set value [get_property $pin slack_max]
        if {$output_slack eq "" || $value < $output_slack} {
            set output_slack $value
        }
    }
    set hold_slack [get_property $end_pin slack_min]
    set need [expr {-$slack + $skew_setup_margin}]
    set room [expr {min($output_slack - $skew_output_margin, $hold_slack - $skew_hold_margin)}]
    set give [expr {min($need, $room)}]
    set picked ""
    foreach {cell delay} $skew_cells {
        if {$delay <= $give} {
            set picked $cell
        }
    }
    if {$picked eq ""} {
        incr skew_short
        continue
    }
    dict lappend skew_groups [list [[$clock_iterm getNet] getName] $picked] [$inst getName]
}

# Each group's cell stands at the mean of its registers and is legalized
# with the next detailed placement.
set skew_inserted {}
set skew_registers 0
dict for {key registers} $skew_groups {
    lassign $key net_name cell
    set net [$block findNet $net_name]
    set index [llength $skew_inserted]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkskew_$index]
    set out [odb::dbNet_create $block clkskew_net_$index]
    $out setSigType CLOCK
    set x 0
    set y 0
    foreach register_name $registers {
        set register [$block findInst $register_name]
        set clock_iterm [$register findITerm CLK]
        $clock_iterm disconnect
        $clock_iterm connect $out
        lassign [$register getLocation] register_x register_y
        incr x $register_x
        incr y $register_y
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
    $inst setPlacementStatus PLACED
    lappend skew_inserted [list $inst $net $out $registers]
    incr skew_registers [llength $registers]
}
puts "useful_skew: $skew_considered failing registers, $skew_registers later by [llength $skew_inserted] delay cells, $skew_short without room"

# Trim
# A cell's delay in place can exceed the table's, so a group whose outputs
# now fail steps down one cell, or goes back on its leaf net, until none do.
set skew_cell_names [dict keys $skew_cells]
set skew_removed 0
set skew_stepped 0
for {set round 0} {$round < 4} {incr round} {
    set kept {}
    set changes 0
    foreach entry $skew_inserted {
        lassign $entry inst net out registers
        set worst ""
        foreach register_name $registers {
            set cell [get_cells -quiet $register_name]
            if {[llength $cell] != 1} {
                error "useful_skew: $register_name not found in the timing graph"
            }
            foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
                set value [get_property $pin slack_max]
                if {$worst eq "" || $value < $worst} {
                    set worst $value
                }
            }
        }
        if {$worst eq "" || $worst >= 0} {
            lappend kept $entry
            continue
        }
        incr changes
        set position [lsearch -exact $skew_cell_names [[$inst getMaster] getName]]
        if {$position > 0} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $skew_cell_names [expr {$position - 1}]]]
            incr skew_stepped
            lappend kept $entry
        } else {
            foreach register_name $registers {
                set clock_iterm [[$block findInst $register_name] findITerm CLK]
                $clock_iterm disconnect
                $clock_iterm connect $net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr skew_removed
        }
    }
    set skew_inserted $kept
    if {!$changes} {
        break
    }
}
set skew_inserted [lmap entry $skew_inserted {lindex $entry 0}]
puts "useful_skew: $skew_stepped steps down and $skew_removed removals for failing outputs, [llength $skew_inserted] delay cells kept"
