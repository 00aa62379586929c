# Clock balance of clk after the tree, sourced by flow/cts.tcl
#
# The tree builder balances each gated net's tree on its own and the gates
# as plain sinks of the register tree. After the third pass's tree, the
# register groups' mean arrivals at SS spread from 258 to 389 ps, while
# within a group they spread by 13 ps at most (runs/11). So the skew lies
# between leaves, and it is mended at the leaves:
#
#   1. A gated tree whose latest leaf group lies above the target has its
#      gate moved to an earlier buffer of the free-running tree. Each buffer
#      takes one moved gate at most, and a move that leaves the gate's tree
#      later than before is taken back.
#   2. Every leaf driver (a buffer or a clock gate whose loads are all
#      registers, or a macro's buffer) whose group arrives early gets a chain
#      of delay cells on its clock input, sized from the cells' delay at SS.
#      Later rounds top up what the first left short.
#   3. Registers that share their driver with gates or buffers move behind
#      a chain that ends in a buffer of their own.
#
# Every figure of a round is read before any edit of that round, since an
# edited net has no parasitics until they are estimated again, and its loads
# would read early.
#
# The target is the late end of the register groups that are not under a
# gated tree, read as the balance_quantile of their flops' arrivals. Macros
# are aimed at macro_lead ahead of it.
#
# Needs: an estimate of parasitics, propagated clocks, and the variables
# block, dbu and macro_lead of flow/cts.tcl.

set balance_quantile 0.98
set balance_tolerance 6.0
set balance_reach 120.0
# The fourth pass's tree on the floorplan with spaced data macros moved nine
# queue gates onto one trunk buffer, whose added load put the queue's entries
# 60 ps later than before the move (448 ps against a 325 ps target).
set balance_moves_per_buffer 1
# Delay at SS of each cell driving a BUFx12f input, longest first. A one-cell
# run in OpenSTA at a 20 ps input slew gave 74, 61, 48, 37 and 26 ps; in the
# tree, behind long wires, the first trial measured up to a fifth more, so the
# figures are raised by 15% and the chains err short. The later rounds top
# them up.
set balance_cells {
    HB4xp67_ASAP7_75t_L 85.0
    HB3xp67_ASAP7_75t_L 70.0
    HB2xp67_ASAP7_75t_L 55.0
    HB1xp67_ASAP7_75t_L 42.0
    BUFx2_ASAP7_75t_L 30.0
}
set balance_rounds 3
# Registers split from a shared driver get this buffer of their own, whose
# delay at SS into about ten registers is taken as balance_split_delay.
set balance_split_buffer BUFx4_ASAP7_75t_L
set balance_split_delay 30.0

namespace eval balance {
    variable inserted 0
}

proc balance::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc balance::is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc balance::is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc balance::clock_input {inst} {
    if {[balance::is_gate $inst]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# Port that clocks a net, and the clock gates on the way, nearest first.
proc balance::trace {net} {
    set gates {}
    while {[llength [$net getBTerms]] == 0} {
        set driver [balance::driver $net]
        if {$driver eq ""} {
            return [list "" $gates]
        }
        if {[balance::is_gate $driver]} {
            lappend gates $driver
        } elseif {![balance::is_buffer $driver]} {
            return [list "" $gates]
        }
        set net [[balance::clock_input $driver] getNet]
    }
    return [list [[lindex [$net getBTerms] 0] getName] $gates]
}

proc balance::arrival {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Leaf groups of clk: driver -> {kind sinks}, where kind is flop or macro.
# A driver whose loads are not all registers, or all macros, is no leaf.
proc balance::groups {block} {
    set groups {}
    set mixed 0
    set shared 0
    foreach net [$block getNets] {
        set driver [balance::driver $net]
        if {$driver eq "" || !([balance::is_buffer $driver] || [balance::is_gate $driver])} {
            continue
        }
        set flops {}
        set macros {}
        set other 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend macros [list $inst [[$iterm getMTerm] getName]]
            } elseif {![balance::is_gate $inst] && ![balance::is_buffer $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops [list $inst CLK]
            } else {
                incr other
            }
        }
        if {[llength $flops] + [llength $macros] == 0} {
            continue
        }
        if {[llength $flops] && [llength $macros]} {
            incr mixed
            continue
        }
        lassign [balance::trace $net] root gates
        if {$root ne "clk"} {
            continue
        }
        if {$other} {
            # The driver also clocks gates or buffers: its registers are
            # split off behind a buffer of their own if they arrive early.
            if {[llength $macros]} {
                incr mixed
                continue
            }
            set kind split
            incr shared
        } else {
            set kind [expr {[llength $macros] ? "macro" : "flop"}]
        }
        dict set groups $driver [list $kind [concat $flops $macros] $gates]
    }
    puts "balance: [dict size $groups] leaf groups on clk, $shared of them share their driver, $mixed drivers left alone"
    return $groups
}

proc balance::mean {sinks} {
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [balance::arrival {*}$sink]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

proc balance::summary {label groups} {
    set low ""
    set high ""
    set flop_arrivals {}
    dict for {driver group} $groups {
        lassign $group kind sinks
        if {$kind eq "macro"} {
            continue
        }
        foreach sink $sinks {
            lappend flop_arrivals [balance::arrival {*}$sink]
        }
    }
    set flop_arrivals [lsort -real $flop_arrivals]
    set count [llength $flop_arrivals]
    puts [format "balance: %s: %d flops on clk, arrival %.1f to %.1f ps, 2nd to 98th percentile %.1f to %.1f ps" \
        $label $count [lindex $flop_arrivals 0] [lindex $flop_arrivals end] \
        [lindex $flop_arrivals [expr {int(0.02 * $count)}]] [lindex $flop_arrivals [expr {int(0.98 * $count)}]]]
}

# Delay cells for a delay, longest first.
proc balance::chain {need} {
    global balance_cells balance_tolerance
    set chain {}
    set left $need
    while {$left > $balance_tolerance} {
        set picked ""
        foreach {cell delay} $balance_cells {
            if {$delay <= $left + $balance_tolerance / 2.0} {
                set picked [list $cell $delay]
                break
            }
        }
        if {$picked eq ""} {
            if {$left < [lindex $balance_cells end] / 2.0} {
                break
            }
            set picked [lrange $balance_cells end-1 end]
        }
        lappend chain [lindex $picked 0]
        set left [expr {$left - [lindex $picked 1]}]
    }
    return $chain
}

# A chain of cells from a net, placed at x y; returns the chain's output net.
proc balance::build {block net chain x y} {
    variable inserted
    foreach cell $chain {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkdly_$inserted]
        set out [odb::dbNet_create $block clkdly_net_$inserted]
        $out setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net $out
        incr inserted
    }
    return $net
}

# Chain of delay cells ahead of a leaf driver's clock input.
proc balance::delay {block driver need} {
    set chain [balance::chain $need]
    if {![llength $chain]} {
        return 0
    }
    set input [balance::clock_input $driver]
    set net [$input getNet]
    lassign [$driver getLocation] x y
    $input disconnect
    $input connect [balance::build $block $net $chain $x $y]
    return [llength $chain]
}

# Registers that share their driver with gates or buffers move behind a
# chain that ends in a buffer of their own, placed at their centre. Returns
# that buffer, or "" if the registers are too close to the target for the
# buffer's own delay.
proc balance::split {block driver sinks need} {
    global balance_split_buffer balance_split_delay balance_tolerance
    if {$need < $balance_split_delay - $balance_tolerance} {
        return ""
    }
    set sx 0
    set sy 0
    foreach sink $sinks {
        lassign [[lindex $sink 0] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set x [expr {$sx / [llength $sinks]}]
    set y [expr {$sy / [llength $sinks]}]
    set chain [concat [balance::chain [expr {$need - $balance_split_delay}]] $balance_split_buffer]
    set net [[$driver findITerm [expr {[balance::is_gate $driver] ? "GCLK" : "Y"}]] getNet]
    set out [balance::build $block $net $chain $x $y]
    foreach sink $sinks {
        set iterm [[lindex $sink 0] findITerm [lindex $sink 1]]
        $iterm disconnect
        $iterm connect $out
    }
    return [list [balance::driver $out] [llength $chain]]
}

# Buffers of the free-running tree of clk, with their output arrival. Leaf
# drivers are left out, since their chains would delay a gate moved there.
proc balance::free_buffers {block groups} {
    set buffers {}
    foreach inst [$block getInsts] {
        if {![balance::is_buffer $inst] || [dict exists $groups $inst]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
            continue
        }
        lassign [balance::trace $out] root gates
        if {$root eq "clk" && ![llength $gates]} {
            lappend buffers [list $inst [balance::arrival $inst Y]]
        }
    }
    return $buffers
}

proc balance::run {block dbu macro_lead} {
    global balance_quantile balance_tolerance balance_reach balance_moves_per_buffer
    set groups [balance::groups $block]
    balance::summary "before" $groups

    # Target: the late end of the groups that are not under a gated tree
    set arrivals {}
    dict for {driver group} $groups {
        lassign $group kind sinks gates
        if {$kind eq "macro"} {
            continue
        }
        set tree_gate 0
        foreach gate $gates {
            if {$gate ne $driver} {
                set tree_gate 1
            }
        }
        if {!$tree_gate} {
            foreach sink $sinks {
                lappend arrivals [balance::arrival {*}$sink]
            }
        }
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int($balance_quantile * [llength $arrivals])}]]
    puts [format "balance: target %.1f ps for registers, %.1f ps for macros" $target [expr {$target - $macro_lead}]]

    # 1. Gated trees that end late move up the free-running tree.
    set latest {}
    dict for {driver group} $groups {
        lassign $group kind sinks gates
        foreach gate $gates {
            if {$gate ne $driver} {
                set mean [balance::mean $sinks]
                if {![dict exists $latest $gate] || $mean > [dict get $latest $gate]} {
                    dict set latest $gate $mean
                }
            }
        }
    }
    set free [balance::free_buffers $block $groups]
    set reach [expr {$balance_reach * $dbu}]
    set moves {}
    dict for {gate late} $latest {
        if {$late > $target + $balance_tolerance} {
            dict set moves $gate [list $late [balance::arrival $gate CLK]]
        }
    }
    set moved 0
    set taken {}
    set previous {}
    dict for {gate move} $moves {
        lassign $move late now
        set wanted [expr {$now - ($late - $target)}]
        lassign [[$gate findITerm CLK] getAvgXY] found gx gy
        set chosen ""
        set best ""
        foreach candidate $free {
            lassign $candidate buffer arrival
            lassign [$buffer getLocation] x y
            if {abs($x - $gx) + abs($y - $gy) > $reach || $arrival > $wanted} {
                continue
            }
            if {[dict exists $taken $buffer] && [dict get $taken $buffer] >= $balance_moves_per_buffer} {
                continue
            }
            if {$best eq "" || $arrival > $best} {
                set chosen $buffer
                set best $arrival
            }
        }
        if {$chosen eq ""} {
            puts [format "balance: no free buffer within %.0f um to move %s up by %.1f ps" \
                $balance_reach [$gate getName] [expr {$late - $target}]]
            continue
        }
        set clock_pin [$gate findITerm CLK]
        dict set previous $gate [list [$clock_pin getNet] $late]
        dict incr taken $chosen
        $clock_pin disconnect
        $clock_pin connect [[$chosen findITerm Y] getNet]
        puts [format "balance: %s moves from %.1f to %s at %.1f ps, its latest group at %.1f ps" \
            [$gate getName] $now [$chosen getName] $best $late]
        incr moved
    }
    if {$moved} {
        estimate_parasitics -placement
    }

    # Moves that made a gated tree later
    set undone 0
    dict for {gate before} $previous {
        lassign $before old_net old_late
        set new_late ""
        dict for {driver group} $groups {
            lassign $group kind sinks gates
            if {$driver ne $gate && $gate in $gates} {
                set mean [balance::mean $sinks]
                if {$new_late eq "" || $mean > $new_late} {
                    set new_late $mean
                }
            }
        }
        if {$new_late ne "" && $new_late > $old_late} {
            set clock_pin [$gate findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $old_net
            puts [format "balance: %s moves back, its latest group at %.1f ps after the move" [$gate getName] $new_late]
            incr undone
            incr moved -1
        }
    }
    if {$undone} {
        estimate_parasitics -placement
    }

    # 2. Delay chains on the early leaves
    global balance_rounds
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        balance::summary "round $round" $groups
        set needs {}
        dict for {driver group} $groups {
            lassign $group kind sinks
            set aim [expr {$kind eq "macro" ? $target - $macro_lead : $target}]
            set need [expr {$aim - [balance::mean $sinks]}]
            if {$need > $balance_tolerance} {
                dict set needs $driver $need
            }
        }
        set cells 0
        set leaves 0
        set splits 0
        dict for {driver need} $needs {
            lassign [dict get $groups $driver] kind sinks gates
            if {$kind eq "split"} {
                set result [balance::split $block $driver $sinks $need]
                if {$result eq ""} {
                    continue
                }
                lassign $result buffer added
                dict unset groups $driver
                dict set groups $buffer [list flop $sinks $gates]
                incr splits
            } else {
                set added [balance::delay $block $driver $need]
            }
            if {$added} {
                incr cells $added
                incr leaves
            }
        }
        puts "balance: round $round split $splits register groups from shared drivers"
        puts "balance: round $round put $cells delay cells ahead of $leaves leaf drivers"
        detailed_placement
        estimate_parasitics -placement
    }
    balance::summary "after" $groups
    variable inserted
    puts "balance: $moved gated trees moved, $inserted delay cells in all"
}
