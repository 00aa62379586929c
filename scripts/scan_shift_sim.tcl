# Netlist, chain table and cell models for the scan shift run (DATABASE=... OUTPUT_DIR=... openroad -exit)

source [file join [file dirname [info script]] .. flow config.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set out $::env(OUTPUT_DIR)
file mkdir $out

# Loads of a scan net
# Buffers and inverters that repair put on the way are passed through, and
# each inverter flips the polarity of what lies behind it.
proc scan_loads {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $parity]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list SI $inst $parity]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName] $parity]
    }
    return $found
}

proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input {CLK A} {
                set source [[$iterm getInst] findITerm $input]
                if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                    return [clock_port [$source getNet]]
                }
            }
        }
    }
    return ""
}

# Chains
# Every SDFH flop inverts, because the kit gives it only QN.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
set failures 0
set table [open $out/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parity 0
    set flops {}
    set status ""
    while {$status eq ""} {
        if {$net eq "NULL"} {
            set status "open net after [llength $flops] flops"
            break
        }
        set scan_inputs {}
        set output ""
        foreach load [scan_loads $net $parity] {
            lassign $load kind object load_parity
            if {$kind eq "SI"} {
                lappend scan_inputs [list $object $load_parity]
            } elseif {$object eq "scan_out\[$chain\]"} {
                set output $load_parity
            }
        }
        if {[llength $scan_inputs] == 1} {
            lassign [lindex $scan_inputs 0] flop load_parity
            if {[dict exists $flops $flop]} {
                set status "loops at [$flop getName]"
                break
            }
            dict set flops $flop 1
            set parity [expr {1 - $load_parity}]
            set net [[$flop findITerm QN] getNet]
        } elseif {[llength $scan_inputs] == 0 && $output ne ""} {
            set parity $output
            set status ok
        } else {
            set status "[llength $scan_inputs] scan inputs on [$net getName]"
        }
    }
    set length [dict size $flops]
    set clock ""
    if {$length} {
        set clock [clock_port [[[lindex [dict keys $flops] 0] findITerm CLK] getNet]]
    }
    if {$status ne "ok" || $length == 0} {
        puts "FAIL chain $chain: $status"
        incr failures
        continue
    }
    puts [format "chain %2d: %4d flops on %s, %s" $chain $length $clock [expr {$parity ? "inverting" : "not inverting"}]]
    puts $table "$chain $length $parity $clock"
    set chain_flops($chain) [dict keys $flops]
}
close $table
if {$failures} {
    puts "scan: $failures of $chain_count chains could not be traced"
    exit 1
}

# Broken copy
# With BREAK_CHAIN the middle flop of that chain is bypassed in the written
# netlist only, so the run must fail on that chain.
if {[info exists ::env(BREAK_CHAIN)] && $::env(BREAK_CHAIN) ne ""} {
    set flops $chain_flops($::env(BREAK_CHAIN))
    set middle [expr {[llength $flops] / 2}]
    set skipped [lindex $flops $middle]
    set next_input [[lindex $flops [expr {$middle + 1}]] findITerm SI]
    set bypass [[$skipped findITerm SI] getNet]
    $next_input disconnect
    $next_input connect $bypass
    puts "scan: chain $::env(BREAK_CHAIN) broken, [$skipped getName] bypassed onto net [$bypass getName]"
}

write_verilog $out/netlist.v

# Cell models
# Yosys builds the standard cells from their Liberty functions. It skips the
# clock gates, which the kit describes by a state table, so they and the
# cells without signal pins get models written here.
set liberty_files {}
foreach file [cell_libraries SS] {
    if {[file extension $file] eq ".gz"} {
        set plain $out/[file rootname [file tail $file]]
        exec gzip -dc $file > $plain
        set file $plain
    }
    lappend liberty_files "read_liberty -ignore_miss_func $file;"
}
exec yosys -q -p "[join $liberty_files { }] write_verilog -noattr $out/cells.v" >& $out/cells.log
file delete {*}[glob -nocomplain $out/*.lib]
set modelled {}
set models [open $out/cells.v]
foreach line [split [read $models] "\n"] {
    if {[regexp {^module (\S+)\(} $line -> name]} {
        dict set modelled $name 1
    }
}
close $models

set extra [open $out/extra_cells.v w]
set macro_models {}
set used {}
foreach inst [$block getInsts] {
    dict set used [$inst getMaster] 1
}
foreach master [dict keys $used] {
    set name [$master getName]
    if {[dict exists $modelled $name]} {
        continue
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend pins [$mterm getName]
        }
    }
    if {[$master isBlock]} {
        set model [file join [file dirname [info script]] .. sim $name.v]
        if {![file exists $model]} {
            puts "FAIL no model for macro $name"
            exit 1
        }
        lappend macro_models [file normalize $model]
    } elseif {[string match ICG* $name]} {
        puts $extra "module $name (output GCLK, input ENA, input SE, input CLK);"
        puts $extra "  reg enable_latch;"
        puts $extra "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;"
        puts $extra "  assign GCLK = CLK & enable_latch;"
        puts $extra "endmodule"
    } elseif {![llength $pins]} {
        puts $extra "module $name ();"
        puts $extra "endmodule"
    } else {
        puts "FAIL no model for cell $name with pins $pins"
        exit 1
    }
}
close $extra

set list [open $out/models.f w]
puts $list [join [concat $out/cells.v $out/extra_cells.v $macro_models] "\n"]
close $list
puts "scan: $chain_count chains traced, netlist and models in $out"
