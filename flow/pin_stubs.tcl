# Stubs on the macros' unloaded output pins, sourced by flow/finish.tcl
#
# Some read-data pins drive nothing: rdata_out[13] to rdata_out[45] of each
# register file, since the queue's payload uses bits 0 to 12, and 64 of the
# 128 rd_out pins of each tag memory. The router leaves them bare. Each is a
# 24 nm square on M4, and the deck's M4.W.5 wants M4 at least 44 nm long in
# x: the sign-off's sample of windows found 66 such markers on channel 1's
# register file (runs/15). Each unloaded pin gets a short M4 wire on its own
# net, drawn outward from the macro edge, so that pin and wire are 48 nm long.
# The wire lies in the macro's halo and needs room from other M4 (below); a
# pin without it keeps no stub and is listed.

# The room asked of each stub: 60 nm ahead of it on its track, and 13 nm
# above and below it, for M4.S.2's 40 nm and the LEF's end-of-line keep-out
# (EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031). With 40 nm on the track
# alone, two stubs of channel 0's register file stood 47 nm from a via's M4
# and the sign-off's routing check found six Lef58EolKeepOut markers there
# (runs/16).
namespace eval pin_stubs {
    variable length_min 0.044
    variable spacing_min 0.060
    variable side_min 0.013
}

# M4 rectangles of every routed net that lie within a box, as {x1 y1 x2 y2}
proc pin_stubs::m4_shapes_in {block layer boxes} {
    set found {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    # A via counts with its whole outline where M4 is one of
                    # its layers, which is at least as large as its M4 box.
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} {
                        continue
                    }
                    set rects [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                } elseif {[$shape getTechLayer] eq $layer} {
                    set rects [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                } else {
                    continue
                }
                foreach rect $rects {
                    lassign $rect x1 y1 x2 y2
                    foreach window $boxes {
                        lassign $window wx1 wy1 wx2 wy2
                        if {$x2 > $wx1 && $x1 < $wx2 && $y2 > $wy1 && $y1 < $wy2} {
                            lappend found [list [$net getName] {*}$rect]
                            break
                        }
                    }
                }
            }
        }
    }
    return $found
}

proc pin_stubs::run {block {release 0}} {
    variable length_min
    variable spacing_min
    variable side_min
    set dbu [$block getDbUnitsPerMicron]
    set layer [[$block getTech] findLayer M4]
    set width [$layer getWidth]
    set need [expr {round($length_min * $dbu)}]
    set space [expr {round($spacing_min * $dbu)}]
    set side [expr {round($side_min * $dbu)}]

    # Unloaded signal pins of the macros: nets with this pin alone and no wire
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                continue
            }
            set box [$iterm getBBox]
            set x1 [$box xMin]
            set x2 [$box xMax]
            if {$x1 == [$outline xMin]} {
                set side -1
            } elseif {$x2 == [$outline xMax]} {
                set side 1
            } else {
                error "pin_stubs: [$inst getName]/[[$iterm getMTerm] getName] is not on a left or right macro edge"
            }
            if {[$box yMax] - [$box yMin] != $width} {
                error "pin_stubs: [$inst getName]/[[$iterm getMTerm] getName] is not one M4 track high"
            }
            set extra [expr {max(0, $need - ($x2 - $x1))}]
            # Round the stub up to whole 24 nm steps, as the router's wires end.
            set extra [expr {int(ceil(double($extra) / $width)) * $width}]
            if {$extra == 0} {
                continue
            }
            if {$side < 0} {
                set stub [list [expr {$x1 - $extra}] [$box yMin] $x1 [$box yMax]]
            } else {
                set stub [list $x2 [$box yMin] [expr {$x2 + $extra}] [$box yMax]]
            }
            lappend pins [list $iterm $net $side $stub]
        }
    }
    set per_macro [dict create]
    foreach pin $pins {
        dict lappend per_macro [[[lindex $pin 0] getInst] getName] [[[lindex $pin 0] getMTerm] getName]
    }
    dict for {macro names} $per_macro {
        puts "pin_stubs: $macro: [llength $names] unloaded pins, [lindex $names 0] to [lindex $names end]"
    }
    puts "pin_stubs: [llength $pins] unloaded macro pins below $need dbu in x"
    if {![llength $pins]} {
        return 0
    }

    # Room on each stub's track: the search box is the stub widened by the
    # spacing rule in x, on the stub's own track.
    set windows {}
    foreach pin $pins {
        lassign [lindex $pin 3] x1 y1 x2 y2
        lappend windows [list [expr {$x1 - $space}] [expr {$y1 - $side}] [expr {$x2 + $space}] [expr {$y2 + $side}]]
    }
    set near [m4_shapes_in $block $layer $windows]
    # Without room, a pin keeps no stub and its M4.W.5 marker stays for the
    # sign-off to count. With release set, the nets in the way lose their
    # wires instead, so that a route after this one goes round the stubs.
    set kept {}
    set blocked 0
    set released [dict create]
    foreach pin $pins window $windows {
        lassign $pin iterm net side_of stub
        lassign $window wx1 wy1 wx2 wy2
        set free 1
        foreach shape $near {
            lassign $shape other x1 y1 x2 y2
            if {$x2 > $wx1 && $x1 < $wx2 && $y2 > $wy1 && $y1 < $wy2} {
                puts "pin_stubs: no room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $other at $x1 $y1 $x2 $y2"
                dict set released $other 1
                set free 0
            }
        }
        if {$free || $release} {
            lappend kept $pin
        } else {
            incr blocked
        }
    }
    if {$release} {
        foreach name [dict keys $released] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "pin_stubs: [dict size $released] nets in the way lose their wires: [dict keys $released]"
        set ::pin_stubs::released [dict keys $released]
    }
    puts "pin_stubs: $blocked pins without room keep no stub"
    set pins $kept

    # Stubs: one path on M4 along the pin's track centre. A path ends half
    # its width beyond its last points, as the router's wires do.
    set encoder [odb::dbWireEncoder]
    foreach pin $pins {
        lassign $pin iterm net side stub
        lassign $stub x1 y1 x2 y2
        set yc [expr {($y1 + $y2) / 2}]
        set half [expr {$width / 2}]
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        $encoder newPath $layer ROUTED
        if {$side < 0} {
            $encoder addPoint [expr {$x1 + $half}] $yc
            $encoder addPoint [expr {$x2 + $half}] $yc
        } else {
            $encoder addPoint [expr {$x2 - $half}] $yc
            $encoder addPoint [expr {$x1 - $half}] $yc
        }
        $encoder addITerm $iterm
        $encoder end
    }
    puts "pin_stubs: [llength $pins] stubs drawn"
    set ::pin_stubs::blocked $blocked
    return [llength $pins]
}
