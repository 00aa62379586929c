# Shared settings of the kauri_sched flow, read by Yosys and OpenROAD

# Platform
set platform ""
foreach candidate [list \
    [expr {[info exists ::env(ASAP7_PLATFORM)] ? $::env(ASAP7_PLATFORM) : ""}] \
    [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : ""}] \
    /opt/orfs/flow/platforms/asap7] {
    if {$candidate ne "" && [file isdirectory $candidate]} {
        set platform [file normalize $candidate]
        break
    }
}
if {$platform eq ""} {
    error "ASAP7 platform not found: set ASAP7_PLATFORM or FLOW_HOME"
}
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

set design kauri_sched

# Threshold voltages
# Synthesis maps logic to LVT, and repair may swap it to SLVT or RVT. Flops,
# clock gates and ties stay LVT.
set vt_flavours {LVT SLVT RVT}
set vt_suffix {LVT L SLVT SL RVT R}

# Corners are the kit's SS (0.63 V, 100 C) for setup, FF for hold and TT.
proc cell_libraries {corner {flavours ""}} {
    global lib_dir vt_flavours
    if {$flavours eq ""} {
        set flavours $vt_flavours
    }
    set files {}
    foreach vt $flavours {
        foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz \
                           INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                           OA_${vt}_${corner}_nldm_211120.lib.gz \
                           SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                           SEQ_${vt}_${corner}_nldm_220123.lib] {
            lappend files $lib_dir/asap7sc7p5t_$group
        }
    }
    return $files
}

# Macros
# The kit has typical views only, so every corner reads the same file and the
# SDC derates the macros by 10%.
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64}

proc macro_libraries {} {
    global lib_dir macro_masters
    set files {}
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    return $files
}

# Cells kept away from synthesis and repair
# DFFHQx4 has no scan twin, the xp cells are too weak for 800 MHz wires, and
# flops and clock gates stay LVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}

# Floorplan
set core_utilization 0.52
set core_aspect 1.3
set core_margin 2.16
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
# The tree, its balance and hold repair added 7 to 10 points to the densest
# bins of the lookup region, which reached 68% after the global route
# (runs/09). A target of 0.60 keeps them near 70% at the route.
set place_density 0.60

# OpenROAD session setup
# The floorplan reads the technology and every flavour's cells with the
# macros. Later stages take them from the database and read only Liberty.
proc read_technology {} {
    global lef_dir vt_flavours vt_suffix macro_masters
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $lef_dir/$master.lef
    }
}

proc read_libraries {{session_corners {SS}}} {
    global platform
    source $platform/liberty_suppressions.tcl
    define_corners {*}$session_corners
    foreach corner $session_corners {
        foreach file [concat [cell_libraries $corner] [macro_libraries]] {
            read_liberty -corner $corner $file
        }
    }
}

# Constraints
# Every object query in the SDC must match something, and check_setup must
# come back empty, so a stale name or an untimed endpoint stops the stage.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_clocks get_nets get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} {
        error $message
    }
    with_output_to_variable problems {check_setup -verbose}
    if {[string trim $problems] ne ""} {
        puts $problems
        error "check_setup found unconstrained or unclocked paths in $file"
    }
}

proc set_platform_parasitics {} {
    global platform
    source $platform/setRC.tcl
    # Clock nets run on M5 and above, so the kit's 51 ohm/um estimate is too slow.
    set_wire_rc -clock -layer M5
    # The kit gives the supply mesh layers no resistance, which stops drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.15
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.15
}

proc apply_dont_use {} {
    global dont_use_cells
    set_dont_use [get_lib_cells $dont_use_cells]
}

# Scan
# Synchronizer stages stay plain flops and out of the chains. The first stage
# keeps its RTL name (sync_stage), but synthesis names the second after the
# wire it drives, so it is found as the flop that the first one feeds.
set scan_chains_core 15
set scan_chains_apb 1

proc synchronizer_stages {block} {
    set stages {}
    foreach inst [$block getInsts] {
        if {[string match *sync_stage* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
            lappend stages $inst
        }
    }
    foreach first $stages {
        set nets [list [[$first findITerm QN] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {[regexp {^DFF} $master] && [[$iterm getMTerm] getName] eq "D" && $inst ni $stages} {
                    lappend stages $inst
                }
            }
        }
    }
    return $stages
}
