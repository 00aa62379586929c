# Targets of kauri_sched that signoff does not measure (DATABASE=... START_DATABASE=... openroad -exit)

set script_dir [file dirname [file normalize [info script]]]
set failures 0

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc result {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item $detail"
    } else {
        puts "FAIL $item $detail"
        incr failures
    }
}

# The project's own scripts run in sessions of their own, because both end
# with exit. Their exit status is kept, and a missing figure fails.
proc run_check {script database} {
    global script_dir
    set status 0
    if {[catch {exec env DATABASE=$database openroad -no_splash -exit $script_dir/$script 2>@1} output options]} {
        set code [lindex [dict get $options -errorcode] 0]
        if {$code ne "CHILDSTATUS"} {
            return [list -1 $output]
        }
        set status [lindex [dict get $options -errorcode] 2]
    }
    return [list $status $output]
}

set database $::env(DATABASE)
set start_database [setting START_DATABASE [file join [file dirname $database] 4_scan.odb]]
foreach file [list $database $start_database] {
    if {![file isfile $file]} {
        puts "FAIL database $file is missing"
        exit 1
    }
}

# Outline
# The specification asks for a rectangle about 1.3 times wider than tall.
set aspect_target [setting ASPECT 1.3]
set aspect_tolerance [setting ASPECT_TOLERANCE 0.05]

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$width / $height}]
result [expr {$width > $height && abs($aspect - $aspect_target) <= $aspect_tolerance}] outline \
    [format "%.2f x %.2f um, aspect %.3f, target %.2f within %.2f" $width $height $aspect $aspect_target $aspect_tolerance]

# Starting utilization
# It is measured by the floorplan check on the database before placement and
# repair, where that check reports it as the utilization at the start.
set utilization_target [setting UTILIZATION 0.52]
set utilization_tolerance [setting UTILIZATION_TOLERANCE 0.02]

lassign [run_check check_floorplan.tcl $start_database] status output
if {[regexp {(?:PASS|FAIL) utilization ([0-9.]+) at the start} $output -> utilization]} {
    result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
        [format "%.3f at the start (%s), target %.2f within %.2f" $utilization [file tail $start_database] \
             $utilization_target $utilization_tolerance]
} else {
    result 0 utilization "no starting utilization from check_floorplan.tcl on $start_database (status $status)"
}

# SLVT share
# vt_share.tcl holds the specification's limit of 32%. A tighter limit given
# here is applied to its figure as well.
set slvt_limit [setting SLVT_LIMIT 0.32]

lassign [run_check vt_share.tcl $database] status output
if {[regexp {slvt_share ([0-9.]+) of ([0-9]+) cells} $output -> share cells]} {
    result [expr {$status == 0 && $share <= $slvt_limit}] slvt_share \
        [format "%.3f of %d cells, limit %.2f, vt_share.tcl status %d" $share $cells $slvt_limit $status]
} else {
    result 0 slvt_share "no figure from vt_share.tcl on $database (status $status)"
}

# Routing layers
# Signal and clock wires, their vias and the signal pins must stay at or
# below TOP_LAYER. A database without routed signal wires fails, because the
# rule cannot be judged on it.
set top_layer [setting TOP_LAYER M7]

set tech [ord::get_db_tech]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set routed 0
set above {}
set shapes_above 0
# One decoder serves every wire. Created and deleted for each net, it crashed
# the session with a double free on the first routed database.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set count 0
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        }
        if {[$layer getRoutingLevel] > $highest} {
            incr count
        }
    }
    if {$count} {
        lappend above [$net getName]
        incr shapes_above $count
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest} {
                lappend above [$bterm getName]
                incr shapes_above
            }
        }
    }
}
if {$routed == 0} {
    result 0 routing_layers "[file tail $database] has no routed signal wires"
} else {
    result [expr {$shapes_above == 0}] routing_layers \
        "$routed routed nets, $shapes_above wire elements on [llength $above] nets or pins above $top_layer"
    foreach name [lrange $above 0 9] {
        puts "  above $top_layer: $name"
    }
}

puts "target check: $failures failures"
if {$failures} {
    exit 1
}
