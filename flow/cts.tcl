# Clock tree of kauri_sched, with timing repair at both corners

source [file join [file dirname [info script]] config.tcl]

read_db $::env(INPUT_DB)
read_libraries {SS FF}
read_constraints $::env(SDC)
set_platform_parasitics
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their pins leave clk now and join the register
# tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend macro_clock_pins $inst $iterm
    }
}
dict for {inst iterms} $macro_clock_pins {
    foreach iterm $iterms {
        $iterm disconnect
    }
}
puts "cts: [dict size $macro_clock_pins] macros taken off clk"

# Nets that get a tree
# A clock gate drives up to gate_fanout flops on its own. The builder gave
# each of the 512 replacement rows' seven-flop nets three BUFx12f, which
# packed the lookup region between the macros to over 95% (runs/09).
set gate_fanout 16
set tree_nets [list clk pclk]
set direct_nets 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {[llength [$gated_net getITerms]] - 1 > $gate_fanout} {
        lappend tree_nets [$gated_net getName]
    } else {
        incr direct_nets
    }
}
puts "cts: [llength $tree_nets] clock nets get a tree, $direct_nets gated nets are driven by their gate alone"

# Tree
# The builder gives the clock gates a tree of their own and balances it
# against the register tree by their insertion delay. Wires are estimated on
# M5, where the trunks run. Dummy loads are off, because the builder looks
# them up in the fast corner's Liberty, where it finds no physical cell. The
# net list is passed as one string, because the builder does not read a Tcl
# list whose names hold escaped brackets.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 20 \
    -dont_use_dummy_load \
    -repair_clock_nets \
    -clk_nets [join $tree_nets " "]

# Macros on the register tree
# Each macro gets a BUFx12f of its own for its 25 fF clock pin, driven by a
# buffer of the free-running tree. Of the buffers within macro_reach, the one
# is taken whose arrival puts the macro about macro_lead ahead of the
# registers' mean, counting macro_stage for the new buffer and its input wire
# at SS. The early clock saves hold buffers on the macros' 50 ps input hold
# and costs the short address and write paths little. Buffers under a clock
# gate are passed over, since the macros need every edge.
set macro_lead 40.0
set macro_reach 120.0
set macro_stage 70.0

proc clock_root {inst} {
    set net [[$inst findITerm A] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk SS] - $macro_lead - $macro_stage}]

set free_buffers {}
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [clock_root $inst] eq "clk"} {
        lappend free_buffers [list $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
    }
}

set reach [expr {$macro_reach * $dbu}]
set index 0
dict for {inst iterms} $macro_clock_pins {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set chosen ""
    set best_error ""
    foreach candidate $free_buffers {
        lassign $candidate buffer arrival
        lassign [$buffer getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
            continue
        }
        set error [expr {abs($arrival - $target)}]
        if {$best_error eq "" || $error < $best_error} {
            set chosen $buffer
            set best_error $error
        }
    }
    if {$chosen eq ""} {
        error "no free clock buffer within $macro_reach um of [$inst getName]"
    }
    set macro_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_macro_$index]
    set macro_net [odb::dbNet_create $block clknet_macro_$index]
    $macro_net setSigType CLOCK
    [$macro_buffer findITerm A] connect [[$chosen findITerm Y] getNet]
    [$macro_buffer findITerm Y] connect $macro_net
    foreach iterm $iterms {
        $iterm connect $macro_net
    }
    set side [expr {[$inst getOrient] in {MY R180} ? 2 : -2}]
    $macro_buffer setLocation [expr {$pin_x + $side * $dbu}] $pin_y
    $macro_buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] on clknet_macro_$index, from [$chosen getName]"
    incr index
}

estimate_parasitics -placement
puts [format "cts: register mean arrival %.1f ps at SS" [mean_clock_arrival clk SS]]
dict for {inst iterms} $macro_clock_pins {
    foreach iterm $iterms {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        puts [format "cts: %s arrives at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
}

# Clock gate sizes
# With ICGx1, a gate that drives its flops alone gave them a 160 ps slew at
# TT against the 60 ps limit (runs/10). Each such gate takes the smallest
# size whose slew at SS stays under gate_slew, about 40 ps at TT, since TT
# slews read two thirds of SS here. ICGx2 drives no more than ICGx1.
set gate_slew 60.0
set gate_sizes {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set resized [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[[$inst findITerm GCLK] getNet] getName] in $tree_nets} {
        continue
    }
    set pin [get_pins [$inst getName]/GCLK]
    foreach size $gate_sizes {
        if {[get_property $pin slew_max] <= $gate_slew} {
            break
        }
        replace_cell [get_cells [$inst getName]] $size
    }
    dict incr resized [[$inst getMaster] getName]
}
puts "cts: gate sizes [dict get $resized]"
set worst_gate 0.0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm GCLK] getNet] getName] ni $tree_nets} {
        set worst_gate [expr {max($worst_gate, [get_property [get_pins [$inst getName]/GCLK] slew_max])}]
    }
}
puts [format "cts: worst slew at a gate that drives its flops alone %.1f ps at SS" $worst_gate]
detailed_placement
estimate_parasitics -placement

# Balance
# The leaves of clk are brought to one arrival by delay chains, and gated
# trees that end late move up the free-running tree (flow/clock_balance.tcl).
source [file join [file dirname [info script]] clock_balance.tcl]
balance::run $block $dbu $macro_lead

global_connect

# Constraints on the built tree
# Port budgets count from the registers' mean arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency

# The tree before repair is kept, so repair can be rerun from it.
write_db [file rootname $::env(OUTPUT_DB)]_tree.odb

# Repair
# Setup repair takes the worst 5% of the failing endpoints, two passes each
# and no last-gasp phase, because a move costs seconds on this design and a
# full pass over two thousand endpoints takes hours without closing the
# command-selection loop.
# Hold is repaired with a margin for the difference between flat and block
# timing. Most hold misses are scan inputs behind a neighbour on an earlier
# branch, about 45 ps short at FF, so the kit's hold buffers are freed for
# this step. With plain buffers only, repair placed 3,000 of them and stalled
# at -33 ps.
repair_timing -setup -setup_margin 10 -repair_tns 5 -max_passes 2 -skip_last_gasp -verbose
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
apply_dont_use
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report_timing.tcl]
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set summary [open $::env(REPORT_DIR)/$stage.timing.txt a]
puts $summary [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_design_area

write_db $::env(OUTPUT_DB)
