# Detailed route of the ECO's unwired nets, with every other wire held

source [file join [file dirname [info script]] config.tcl]

read_db $::env(INPUT_DB)

set report_dir $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set start [clock milliseconds]

# Released nets
# A patch pin can lie where only a neighbour's held wire leaves room to reach
# it, and the router then ends on shorts it cannot mend. The nets of such
# markers, listed in RELEASE from an earlier route, lose their wires here
# and are routed with the patch from their global route.
if {[info exists ::env(RELEASE)] && [file exists $::env(RELEASE)]} {
    set listed [open $::env(RELEASE)]
    foreach name [lsort -unique [split [string trim [read $listed]] "\n"]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$name, listed in $::env(RELEASE), is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    close $listed
}

# Guides
# A route does not keep the guides of the nets it draws, so a round that
# starts from an earlier round's wiring takes its released nets' guides from
# the placed database, written by flow/dump_guides.tcl into GUIDES.
if {[info exists ::env(GUIDES)]} {
    set tech_layers [dict create]
    foreach layer [$tech getLayers] {
        dict set tech_layers [$layer getName] $layer
    }
    set guide_file [open $::env(GUIDES)]
    set restored 0
    set restored_nets [dict create]
    while {[gets $guide_file line] >= 0} {
        lassign $line name layer via x0 y0 x1 y1 congested
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$name, in $::env(GUIDES), is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            error "$name has a wire, so its guides cannot be restored"
        }
        if {![dict exists $restored_nets $net] && [llength [$net getGuides]]} {
            continue
        }
        dict set restored_nets $net 1
        set via_layer [expr {$via eq "" ? "NULL" : [dict get $tech_layers $via]}]
        odb::dbGuide_create $net [dict get $tech_layers $layer] $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested
        incr restored
    }
    close $guide_file
    puts "eco_route: $restored guides restored on [dict size $restored_nets] nets"
}

proc wire_digest {wire} {
    set words {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend words [$wire getOpcode $i] [$wire getData $i]
    }
    return $words
}

# Nets to route and nets to hold
set held {}
set unwired {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        if {[llength [$net getSWires]]} {
            error "net [$net getName] has special wiring beside its wire"
        }
        dict set held $net [wire_digest [$net getWire]]
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
        if {[llength [$net getGuides]] == 0} {
            error "net [$net getName] has neither wire nor global route in $::env(INPUT_DB)"
        }
        lappend unwired $net
    }
}
if {[llength $unwired] == 0} {
    error "$::env(INPUT_DB) has no unwired net to route"
}
puts "eco_route: [dict size $held] nets held, [llength $unwired] nets to route"

# Held nets
# The router never routes a special net, so every held net is made special
# for the session. It reads only the special wiring of a special net, and it
# destroys every unfixed dbWire when it writes its result. Each held wire is
# therefore copied into special wiring of its net, shape for shape, and the
# wire itself is detached until the route is done.
set path_items [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set copies {}
set detached {}
foreach net [dict keys $held] {
    set wire [$net getWire]
    set copy [odb::dbSWire_create $net ROUTED]
    $path_items begin $wire
    while {[$path_items getNextPath $path]} {
        while {[$path_items getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set point [$path_shape cget -point]
            set x [$point getX]
            set y [$point getY]
            if {![$shape isVia]} {
                odb::dbSBox_create $copy [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
            } elseif {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $copy [$shape getTechVia] $x $y COREWIRE
            } else {
                odb::dbSBox_create $copy [$shape getVia] $x $y COREWIRE
            }
        }
    }

    # The path iterator skips the router's patches, so they are decoded from
    # the wire's entries. The low five bits of an opcode give the entry
    # (0 path, 2 junction, 7 via, 8 technology via, 14 rectangle). Shorts and
    # virtual wires (1 and 13) are not written by the router or the ECO.
    # A rectangle is stored as four offsets from the last point, on the layer
    # of its path.
    set layers {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        set opcode [$wire getOpcode $i]
        set data [$wire getData $i]
        switch [expr {$opcode & 0x1f}] {
            0 {
                set layer [odb::dbTechLayer_getTechLayer $tech $data]
            }
            1 - 13 {
                error "net [$net getName] has a short or virtual wire, which cannot be held"
            }
            2 {
                set layer [lindex $layers $data]
            }
            7 {
                set via [odb::dbVia_getVia $block $data]
                set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            8 {
                set via [odb::dbTechVia_getTechVia $tech $data]
                set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            14 {
                lassign [$wire getCoord $i] x y
                set bottom [$wire getData [expr {$i + 1}]]
                set right [$wire getData [expr {$i + 2}]]
                set top [$wire getData [expr {$i + 3}]]
                odb::dbSBox_create $copy $layer [expr {$x + $data}] [expr {$y + $bottom}] \
                    [expr {$x + $right}] [expr {$y + $top}] COREWIRE
            }
        }
        lappend layers $layer
    }
    dict set copies $net $copy
    dict set detached $net $wire

    # Pin access passes over the pins of special nets but leaves their stored
    # preferred access points in place, and the router then crashes in
    # dbITerm::setAccessPoint as it writes its result. The held pins lose
    # them here, and the next route computes them again.
    $wire detach
    $net setSpecial
    $net clearGuides
    foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
    }
}

# Route
set_routing_layers -signal $signal_layers -clock $clock_layers
set end_iteration [expr {[info exists ::env(END_ITERATION)] ? $::env(END_ITERATION) : ""}]
set bounded [expr {$end_iteration ne ""}]
set bound {}
if {$bounded} {
    lappend bound -droute_end_iter $end_iteration
}
set route_start [clock milliseconds]
detailed_route \
    -output_drc $report_dir/$stage.drc.rpt \
    -drc_report_iter_step 10 \
    {*}$bound \
    -verbose 1
set route_time [expr {([clock milliseconds] - $route_start) / 1000.0}]

# Restore and compare
set overwritten {}
set changed {}
set still_special {}
dict for {net wire} $detached {
    odb::dbSWire_destroy [dict get $copies $net]
    if {[$net getWire] ne "NULL"} {
        lappend overwritten [$net getName]
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    $net clearSpecial
    if {[wire_digest $wire] ne [dict get $held $net]} {
        lappend changed [$net getName]
    }
    if {[$net isSpecial]} {
        lappend still_special [$net getName]
    }
}
set missing {}
foreach net $unwired {
    if {[$net getWire] eq "NULL"} {
        lappend missing [$net getName]
    }
}
if {[llength $overwritten]} {
    error "[llength $overwritten] held nets were given a wire by the router: [lrange $overwritten 0 9]"
}
if {[llength $changed]} {
    error "[llength $changed] held wires changed: [lrange $changed 0 9]"
}
if {[llength $still_special]} {
    error "[llength $still_special] held nets are still special: [lrange $still_special 0 9]"
}
if {[llength $missing]} {
    error "[llength $missing] nets were left without a wire: [lrange $missing 0 9]"
}

# Router violations
# The report lists one violation per entry, each opened by its type line.
set violations 0
set report [open $report_dir/$stage.drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $report
puts "eco_route: [dict size $held] nets held, [llength $unwired] nets routed, $violations routing violations"
puts [format "eco_route: detailed route %.1f s, whole run %.1f s" $route_time [expr {([clock milliseconds] - $start) / 1000.0}]]

# Antennas
puts "eco_route: the ASAP7 technology LEF defines no antenna rules, so check_antennas cannot flag a net"
check_antennas -report_file $report_dir/$stage.antenna.rpt

if {$violations > 0 && $bounded} {
    puts "eco_route: route bounded at $end_iteration iterations, $violations routing violations passed on"
} elseif {$violations > 0} {
    write_db [file rootname $::env(OUTPUT_DB)].violations.odb
    error "$violations routing violations left, see $report_dir/$stage.drc.rpt"
}
write_db $::env(OUTPUT_DB)
