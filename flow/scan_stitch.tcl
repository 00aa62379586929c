# Scan chains stitched by placement, sourced once the cells have places

set block [ord::get_db_block]

# Clock domain of each scan flop
# The clock net is followed back through buffers and clock gates to its port.
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} {
        return $clock_port_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach input {CLK A} {
                set source [$driver findITerm $input]
                if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                    set port [clock_port [$source getNet]]
                    break
                }
            }
        }
    }
    set clock_port_of($net) $port
    return $port
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_port [[$inst findITerm CLK] getNet]] {
        clk { lappend core_flops $inst }
        pclk { lappend apb_flops $inst }
        default { error "scan flop [$inst getName] is on neither clk nor pclk" }
    }
}

proc x_of {inst} {
    return [lindex [$inst getLocation] 0]
}

proc y_of {inst} {
    return [lindex [$inst getLocation] 1]
}

proc by_x {a b} {
    return [expr {[x_of $a] - [x_of $b]}]
}

proc by_y {a b} {
    return [expr {[y_of $a] - [y_of $b]}]
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $name]
    }
    return [$bterm getNet]
}

# Order along a chain
# Flops behind one clock gate follow each other, in the order of the gate's
# mean height, because every step between two branches of the tree became a
# hold miss in shift mode (2,180 hold buffers in runs/08). Free-running flops
# keep their own height.
proc gate_of {net} {
    global gate_of_net
    if {![info exists gate_of_net($net)]} {
        set gate_of_net($net) ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate_of_net($net) [$net getName]
            }
        }
    }
    return $gate_of_net($net)
}

proc chain_order {flops} {
    array set members {}
    foreach inst $flops {
        set key [gate_of [[$inst findITerm CLK] getNet]]
        if {$key eq ""} {
            set key [$inst getName]
        }
        lappend members($key) $inst
    }
    set groups {}
    foreach key [array names members] {
        set sum 0
        foreach inst $members($key) {
            incr sum [y_of $inst]
        }
        lappend groups [list [expr {double($sum) / [llength $members($key)]}] $key]
    }
    set ordered {}
    foreach group [lsort -real -index 0 $groups] {
        lappend ordered {*}[lsort -command by_y $members([lindex $group 1])]
    }
    return $ordered
}

# Chains
# The core flops are cut into vertical strips of equal count, one chain
# each, and every chain runs from the south to the north of its strip.
proc stitch {index flops} {
    global block
    set previous [port_net "scan_in\[$index\]"]
    foreach inst [chain_order $flops] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The tie that held the output in the netlist is dropped with its buffer.
    set output [$block findBTerm "scan_out\[$index\]"]
    set old_net [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set buffer_input [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
                if {[llength [$buffer_input getITerms]] == 1} {
                    odb::dbInst_destroy [[lindex [$buffer_input getITerms] 0] getInst]
                    odb::dbNet_destroy $buffer_input
                }
            }
        }
        odb::dbNet_destroy $old_net
    }
    puts "scan: chain $index has [llength $flops] flops"
}

set sorted [lsort -command by_x $core_flops]
set count [llength $sorted]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set first [expr {$chain * $count / $scan_chains_core}]
    set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
    stitch $chain [lrange $sorted $first $last]
}
stitch $scan_chains_core $apb_flops
