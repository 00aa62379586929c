# Signal nets with wiring near the markers of a detailed-route report

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(MARGIN) * $dbu)}]

# Markers
# Each entry of the report gives its box in um and its layer on one line.
set markers {}
set report [open $::env(REPORT)]
while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        lappend markers [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                             [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}] $layer]
    }
}
close $report
if {[llength $markers] == 0} {
    error "no marker box read from $::env(REPORT)"
}

# Nets
# A wire shape on the marker's layer or the layers next to it, inside the
# widened box, puts its net on the list.
set tech [[ord::get_db] getTech]
proc neighbours {name} {
    global tech
    set layer [$tech findLayer $name]
    set number [$layer getRoutingLevel]
    set names {}
    foreach other [$tech getLayers] {
        if {[$other getRoutingLevel] > 0 && abs([$other getRoutingLevel] - $number) <= 1} {
            lappend names [$other getName]
        }
    }
    return $names
}
set layer_markers [dict create]
foreach marker $markers {
    foreach name [neighbours [lindex $marker 4]] {
        dict lappend layer_markers $name $marker
    }
}

set path_items [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set found [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set hit 0
    $path_items begin [$net getWire]
    while {!$hit && [$path_items getNextPath $path]} {
        while {!$hit && [$path_items getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set name [[$shape getTechLayer] getName]
            if {![dict exists $layer_markers $name]} {
                continue
            }
            foreach marker [dict get $layer_markers $name] {
                lassign $marker x0 y0 x1 y1
                if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        dict set found [$net getName] 1
    }
}
set out [open $::env(OUT) w]
puts $out [join [lsort [dict keys $found]] "\n"]
close $out
puts "marker_nets: [dict size $found] nets with wiring within $::env(MARGIN) um of [llength $markers] markers"
