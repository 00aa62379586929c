# Clock tree insertion delay and skew of a kauri_sched database at SS (DATABASE=... openroad -exit)

source [file join [file dirname [info script]] .. flow config.tcl]

# Limits are given as clock:insertion:skew in ps, with - for a figure that
# is reported only, for example CLOCK_LIMITS="clk:-:20 pclk:-:-".
set limits [expr {[info exists ::env(CLOCK_LIMITS)] ? $::env(CLOCK_LIMITS) : ""}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join [file dirname [info script]] .. constraints kauri_sched_func.sdc]}]
set fanout_limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 64}]

read_db $::env(DATABASE)
read_libraries SS
read_constraints $sdc
set_platform_parasitics
set block [ord::get_db_block]
set failures 0

proc result {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item $detail"
    } else {
        puts "FAIL $item $detail"
        incr failures
    }
}

# Tree structure
# From each clock port the network is followed through buffers, inverters
# and clock gates. A built tree has buffers, and no net of it drives more
# sinks than a leaf buffer should.
proc clock_network {net} {
    set buffers 0
    set gates 0
    set largest 0
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                incr buffers
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr gates
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
        set largest [expr {max($largest, $loads)}]
    }
    return [list $buffers $gates $largest]
}

set built 1
foreach clock {clk pclk} {
    lassign [clock_network [[$block findBTerm $clock] getNet]] buffers gates largest
    set ok [expr {$buffers > 0 && $largest <= $fanout_limit}]
    puts "$clock network: $buffers buffers and inverters, $gates clock gates, largest fanout $largest"
    if {!$ok} {
        set built 0
        puts "FAIL tree_built $clock: the clock tree is not built (no buffers, or a net above $fanout_limit sinks)"
        incr failures
    }
}

# Arrivals
# Clocks are propagated here even on a database without a tree, so that the
# figures show what the flops would see. A routed database is read with its
# extracted SS parasitics (SPEF); otherwise wires are estimated from placement.
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "clock_tree_report: parasitics from $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "clock_tree_report: parasitics estimated from placement"
}

proc arrival_figures {pins} {
    set early {}
    set late {}
    foreach pin $pins {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $late]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
                 [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
}

set macro_clock_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        lappend macro_clock_pins $pin
    }
}

foreach clock {clk pclk} {
    set registers [all_registers -clock_pins -clock $clock]
    set macros {}
    foreach pin $macro_clock_pins {
        set clocks [get_full_name [get_property $pin clocks]]
        if {$clock in $clocks} {
            lappend macros $pin
        }
    }
    set register_figures [arrival_figures $registers]
    if {![llength $register_figures]} {
        result 0 insertion_delay "$clock reaches no register"
        continue
    }
    lassign $register_figures register_min register_max register_late_min register_mean
    set insertion_min $register_min
    set insertion_max $register_max
    puts [format "%s registers: %d clock pins, arrival %.1f to %.1f ps, late mean %.1f ps" \
              $clock [llength $registers] $register_min $register_max $register_mean]
    if {[llength $macros]} {
        lassign [arrival_figures $macros] macro_min macro_max
        puts [format "%s macros: %d clock pins, arrival %.1f to %.1f ps" $clock [llength $macros] $macro_min $macro_max]
        set insertion_min [expr {min($insertion_min, $macro_min)}]
        set insertion_max [expr {max($insertion_max, $macro_max)}]
    }

    # Skew is the spread of the late arrivals at the registers, so the
    # derate between early and late is not counted in it.
    set skew [expr {$register_max - $register_late_min}]

    set insertion_limit -
    set skew_limit -
    foreach entry $limits {
        lassign [split $entry :] name insertion skew_value
        if {$name eq $clock} {
            set insertion_limit $insertion
            set skew_limit $skew_value
        }
    }
    set detail [format "%s %.1f to %.1f ps, limit %s" $clock $insertion_min $insertion_max $insertion_limit]
    if {$insertion_limit eq "-"} {
        puts "INFO insertion_delay $detail"
    } else {
        result [expr {$built && $insertion_max <= $insertion_limit}] insertion_delay $detail
    }
    set detail [format "%s %.1f ps at the registers, limit %s" $clock $skew $skew_limit]
    if {$skew_limit eq "-"} {
        puts "INFO register_skew $detail"
    } else {
        result [expr {$built && $skew <= $skew_limit}] register_skew $detail
    }
}

# Skew on the command-selection loop
# The loop budget allows 20 ps for a capture clock that arrives before its
# launch clock. The worst path into each of the LOOP_ENDPOINTS worst clk
# endpoints is read, and where it runs from one loop register to another its
# adverse skew is held to LOOP_SKEW_LIMIT. Loop registers are named as in
# the stage reports. Paths are taken by endpoint because a search from and to
# 4,000 registers takes minutes for a few hundred paths.
set loop_skew_limit [expr {[info exists ::env(LOOP_SKEW_LIMIT)] ? $::env(LOOP_SKEW_LIMIT) : "-"}]
set loop_endpoints [expr {[info exists ::env(LOOP_ENDPOINTS)] ? $::env(LOOP_ENDPOINTS) : 3000}]
proc loop_register {inst} {
    set name [get_full_name $inst]
    return [expr {[regexp {^channel[01][./]} $name] && ![regexp {^channel[01][./](lookup|intake|completions)[./]} $name]}]
}
proc register_clock_pin {pin} {
    set inst [get_cells -of_objects $pin]
    set clock_pins [get_pins -of_objects $inst -filter "is_clock==1"]
    if {[llength $clock_pins] != 1} {
        return ""
    }
    return $clock_pins
}
set loop_paths 0
set adverse 0
set worst_skew ""
set worst_path ""
# Pin arrivals are read only after every path's ends are taken, because a
# pin query can free the path objects (a crash in get_property otherwise).
set path_pins {}
foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count $loop_endpoints -endpoint_path_count 1] {
    lappend path_pins [get_property $path startpoint] [get_property $path endpoint]
}
foreach {start_pin end_pin} $path_pins {
    if {![loop_register [get_cells -of_objects $end_pin]]} {
        continue
    }
    if {[get_cells -quiet -of_objects $start_pin] eq "" || ![loop_register [get_cells -of_objects $start_pin]]} {
        continue
    }
    set launch_pin [register_clock_pin $start_pin]
    set capture_pin [register_clock_pin $end_pin]
    if {$launch_pin eq "" || $capture_pin eq ""} {
        continue
    }
    set skew [expr {[get_property $launch_pin arrival_max_rise] - [get_property $capture_pin arrival_max_rise]}]
    incr loop_paths
    if {$skew > 0} {
        incr adverse
    }
    if {$worst_skew eq "" || $skew > $worst_skew} {
        set worst_skew $skew
        set worst_path "[get_full_name $launch_pin] to [get_full_name $capture_pin]"
    }
}
if {!$loop_paths} {
    result 0 loop_skew "no loop path among the $loop_endpoints worst clk endpoints"
} else {
    set detail [format "%.1f ps worst adverse on %d loop paths of the %d worst clk endpoints (%d adverse), %s, limit %s" \
                    $worst_skew $loop_paths $loop_endpoints $adverse $worst_path $loop_skew_limit]
    if {$loop_skew_limit eq "-"} {
        puts "INFO loop_skew $detail"
    } else {
        result [expr {$built && $worst_skew <= $loop_skew_limit}] loop_skew $detail
    }
}

puts "clock tree report: $failures failures"
if {$failures} {
    exit 1
}
