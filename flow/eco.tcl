# ECO revision of kauri_sched: functional patch, placement, repair and incremental global route on the base final database

source [file join [file dirname [info script]] config.tcl]

set flow_dir [file dirname [file normalize [info script]]]
set work_dir $::env(WORK_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $work_dir $report_dir

read_db $::env(BASE_DB)
read_libraries {SS FF}
set_platform_parasitics
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

proc microns {value} {
    global dbu
    return [format %.1f [expr {double($value) / $dbu}]]
}

set step_start [clock seconds]
proc step_done {name} {
    global step_start
    puts "eco: $name took [expr {[clock seconds] - $step_start}] s"
    set step_start [clock seconds]
}

# Patch
# The base netlist is written as the database holds it, after scan, the tree
# and repair, and the patch is worked out against it from the ECO synthesis.
set fillers {}
foreach vt $vt_flavours {
    set suffix [dict get $vt_suffix $vt]
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
write_verilog -remove_cells [list $tap_cell {*}$fillers] $work_dir/base.v
exec python3 $flow_dir/eco_patch.py --base $work_dir/base.v --eco $::env(ECO_NETLIST) \
    --liberty {*}[cell_libraries SS] {*}[macro_libraries] \
    --map-liberty {*}[cell_libraries SS LVT] --dont-use {*}$dont_use_cells \
    --tie-high {*}$tie_high --tie-low {*}$tie_low \
    --work $work_dir --patch $work_dir/patch.tcl --report $work_dir/patch.txt \
    {*}[expr {[info exists ::env(PATCH_ARGS)] ? $::env(PATCH_ARGS) : ""}] >@ stdout 2>@ stderr
step_done "functional patch"

set is_base {}
foreach inst [$block getInsts] {
    dict set is_base $inst 1
}

# The incremental global route follows every edit from here on.
source [file join [file dirname [info script]] layer_adjust.tcl]
global_route -start_incremental

set new_cells {}
set changed_nets {}
set removed_cells {}

proc patch_net {target} {
    global block changed_nets
    lassign $target kind name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {$kind ne "new"} {
            error "eco: base net $name not found"
        }
        set net [odb::dbNet_create $block $name]
    }
    dict set changed_nets $net 1
    return $net
}

proc eco_gate {name master connections} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin target} $connections {
        [$inst findITerm $pin] connect [patch_net $target]
    }
    lappend new_cells $inst
}

# New registers take the scan twin of their synthesized flop. Clock, scan
# input and scan enable are joined once they have a place.
set new_registers {}

proc eco_register {name master data output clock} {
    global block db new_cells new_registers
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        error "eco: register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$inst findITerm D] connect [patch_net $data]
    [$inst findITerm QN] connect [patch_net $output]
    lappend new_cells $inst
    lappend new_registers [list $inst $clock]
}

proc eco_rewire {name pin target} {
    global block changed_nets
    if {$name eq "port"} {
        set bterm [$block findBTerm $pin]
        dict set changed_nets [$bterm getNet] 1
        $bterm disconnect
        $bterm connect [patch_net $target]
        return
    }
    set iterm [[$block findInst $name] findITerm $pin]
    dict set changed_nets [$iterm getNet] 1
    $iterm disconnect
    $iterm connect [patch_net $target]
}

proc eco_remove {name} {
    global block changed_nets removed_cells is_base
    set inst [$block findInst $name]
    dict unset is_base $inst
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [$iterm getNet]
        }
    }
    lappend removed_cells [list $name [[$inst getMaster] getName] [$inst getLocation]]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset changed_nets $net
            odb::dbNet_destroy $net
        } else {
            dict set changed_nets $net 1
        }
    }
}

source $work_dir/patch.tcl

set base_cells {}
foreach inst [dict keys $is_base] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        lappend base_cells $inst
    }
}
puts "eco: [llength $new_cells] cells added, [llength $new_registers] of them registers, [llength $removed_cells] removed"
step_done "netlist edits"

# Places
# A new cell starts at the mean of the placed pins on its nets. Cells whose
# nets reach only other new cells take their neighbours' mean in the next
# round, so the patch settles around the logic it reads and drives. Nets of
# more than 40 pins (reset, mode, scan enable) say little about a place and
# are passed over.
proc pin_centre {inst placed} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [$net getITermCount] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
                continue
            }
            lassign [dict get $placed $neighbour] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed {}
foreach inst $base_cells {
    dict set placed $inst [$inst getLocation]
}
for {set round 0} {$round < 20} {incr round} {
    set moved 0
    foreach inst $new_cells {
        set centre [pin_centre $inst $placed]
        if {$centre ne {} && (![dict exists $placed $inst] || [dict get $placed $inst] ne $centre)} {
            dict set placed $inst $centre
            incr moved
        }
    }
    if {$moved == 0} {
        break
    }
}
set sum_x 0
set sum_y 0
set count 0
foreach inst $new_cells {
    if {[dict exists $placed $inst]} {
        lassign [dict get $placed $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
if {$count == 0} {
    error "eco: no new cell has a placed neighbour"
}
foreach inst $new_cells {
    if {![dict exists $placed $inst]} {
        dict set placed $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}

# Placement region
# The patch is kept in the box of the places that its cells take from their
# pins, widened by REGION_MARGIN (5 um unless set) for legalization and the
# repair buffers. Every added cell must lie inside it after legalization.
set margin [expr {round([expr {[info exists ::env(REGION_MARGIN)] ? $::env(REGION_MARGIN) : 5.0}] * $dbu)}]
set region_x0 [$core xMax]
set region_y0 [$core yMax]
set region_x1 [$core xMin]
set region_y1 [$core yMin]
foreach inst $new_cells {
    lassign [dict get $placed $inst] x y
    set region_x0 [expr {min($region_x0, $x)}]
    set region_y0 [expr {min($region_y0, $y)}]
    set region_x1 [expr {max($region_x1, $x + [[$inst getMaster] getWidth])}]
    set region_y1 [expr {max($region_y1, $y + [[$inst getMaster] getHeight])}]
}
set region_x0 [expr {max([$core xMin], $region_x0 - $margin)}]
set region_y0 [expr {max([$core yMin], $region_y0 - $margin)}]
set region_x1 [expr {min([$core xMax], $region_x1 + $margin)}]
set region_y1 [expr {min([$core yMax], $region_y1 + $margin)}]
puts "eco: placement region ([microns $region_x0], [microns $region_y0]) to ([microns $region_x1], [microns $region_y1]) um"

foreach inst $new_cells {
    lassign [dict get $placed $inst] x y
    set x [expr {min(max($x, $region_x0), $region_x1 - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, $region_y0), $region_y1 - [[$inst getMaster] getHeight])}]
    dict set placed $inst [list $x $y]
}

# Spare cells
# Base cells named spare_* with a master that a new cell needs take its place
# and its nets when they lie inside the region, so the patch adds no cell
# there.
set spares {}
foreach inst $base_cells {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
set used_spares {}
set kept_cells {}
foreach inst $new_cells {
    set master [$inst getMaster]
    set best ""
    lassign [dict get $placed $inst] x y
    foreach spare $spares {
        lassign [$spare getLocation] spare_x spare_y
        if {[$spare getMaster] ne $master || $spare_x < $region_x0 || $spare_x > $region_x1 ||
                $spare_y < $region_y0 || $spare_y > $region_y1} {
            continue
        }
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq "" || [lsearch -exact -index 0 $new_registers $inst] >= 0} {
        lappend kept_cells $inst
        continue
    }
    set spares [lsearch -all -inline -not -exact $spares $best]
    $best setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set spare_iterm [$best findITerm [[$iterm getMTerm] getName]]
        if {[$spare_iterm getNet] ne "NULL"} {
            dict set changed_nets [$spare_iterm getNet] 1
            $spare_iterm disconnect
        }
        if {$net ne "NULL"} {
            $spare_iterm connect $net
        }
    }
    odb::dbInst_destroy $inst
    dict set used_spares $best 1
}
set new_cells $kept_cells
puts "eco: [llength $spares] spare cells left unused, [dict size $used_spares] used"

foreach inst $new_cells {
    lassign [dict get $placed $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock and scan of the new registers
# Each new register joins the nearest scan flop that is clocked from the
# same source (the port or the clock gate that the ECO synthesis gives it).
# It takes that flop's clock leaf and scan enable, and enters the chain just
# ahead of it, so no clock buffer is added and the chain keeps its clock.
proc clock_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [list gate [$driver getName]]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set scan_flops {}
foreach inst $base_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

foreach entry $new_registers {
    lassign $entry inst source
    set source [list {*}$source]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach flop $scan_flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        if {[clock_source [[$flop findITerm CLK] getNet]] ne $source} {
            continue
        }
        set best $flop
        set best_distance $distance
    }
    if {$best eq ""} {
        error "eco: no scan flop on [join $source] for [$inst getName]"
    }
    set scan_input [$best findITerm SI]
    set chain_net [$scan_input getNet]
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    [$inst findITerm SI] connect $chain_net
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
    dict set changed_nets $chain_net 1
    dict set changed_nets [[$best findITerm CLK] getNet] 1
    dict set changed_nets [[$best findITerm SE] getNet] 1
    puts [format "eco: %s on clock net %s, in the chain ahead of %s, %s um away" [$inst getName] \
        [[[$best findITerm CLK] getNet] getName] [$best getName] [microns $best_distance]]
}

# Patch inputs
# The cross-channel terms of the shared window must reach the patch from
# flops, because combinational logic across the centre line would lengthen
# the command-selection loop. Every patch input from the other half of the
# core is listed with its source, buffers passed through.
proc input_source {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set inputs 0
set crossing_flops 0
set crossing_logic {}
foreach inst [concat $new_cells [dict keys $used_spares]] {
    lassign [$inst getLocation] x
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        set source [input_source $net]
        if {$source eq "" || ![dict exists $is_base $source] || [dict exists $used_spares $source]} {
            continue
        }
        incr inputs
        lassign [$source getLocation] source_x
        if {($source_x < $centre_x) == ($x < $centre_x)} {
            continue
        }
        if {[regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
            incr crossing_flops
        } else {
            lappend crossing_logic "[$source getName] -> [$inst getName]"
        }
    }
}
puts "eco: $inputs patch inputs from base cells, [expr {$crossing_flops + [llength $crossing_logic]}] across the centre line, $crossing_flops of them from flops"
foreach entry $crossing_logic {
    puts "eco: across the centre line from logic: $entry"
}

# Fill
# Only the fill inside the region leaves, and the final stage fills the gaps
# again. A database that has not been through that stage has none.
set fill_removed 0
set fill_cells 0
foreach inst $base_cells {
    if {[[$inst getMaster] getName] in $fillers} {
        incr fill_cells
        set box [$inst getBBox]
        if {[$box xMax] > $region_x0 && [$box xMin] < $region_x1 && [$box yMax] > $region_y0 && [$box yMin] < $region_y1} {
            dict unset is_base $inst
            odb::dbInst_destroy $inst
            incr fill_removed
        }
    }
}
set base_cells [lsearch -all -inline -not -exact [lmap inst $base_cells {
    expr {[dict exists $is_base $inst] ? $inst : ""}
}] ""]
puts "eco: $fill_removed of $fill_cells fill cells removed, those in the region"
step_done "placement, clock and scan"

# Legalization
# Base cells are locked, so only the patch and its repair cells move.
proc legalize {} {
    global base_cells
    set locked {}
    foreach inst $base_cells {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Routing
# Nets whose pins changed or moved lose their wires, so the router draws
# them again from the incremental global route. The clock leaves and scan
# enable nets that the new registers joined are among them. A database
# before detailed routing has no wires, and then only the global route is
# redone.
#
# A new cell sits where fill stood, under the base's wires, and the scan
# flops have pins on M2 as well as M1. The ECO route holds every base wire as
# a fixed shape, and the router checks no fixed shape against a cell's pins,
# so a held M2 wire across a new flop's pins stayed as a short that only the
# sign-off's routing and LVS checks found (three shorts and four end-of-line
# markers at channel1.banks.holds_priority, runs/20). A wired net with a
# shape within crossing_margin of a new cell's pin or obstruction above M1,
# other than that cell's pin on the same net, therefore loses its wire too.
# The path iterator gives wire segments and vias; the router's small patches
# on a wire are not read, and the margin covers their extent.
set crossing_margin 0.15

proc new_cell_boxes {} {
    global block is_base dbu crossing_margin
    set margin [expr {round($crossing_margin * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[dict exists $is_base $inst]} {
            continue
        }
        set master [$inst getMaster]
        set bbox [$inst getBBox]
        set x0 [$bbox xMin]
        set y0 [$bbox yMin]
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        set shapes {}
        foreach mterm [$master getMTerms] {
            set iterm [$inst findITerm [$mterm getName]]
            set net [$iterm getNet]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes $net $box
                }
            }
        }
        foreach box [$master getObstructions] {
            lappend shapes NULL $box
        }
        foreach {net box} $shapes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || ([$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == 1)} {
                continue
            }
            set bx0 [$box xMin]
            set by0 [$box yMin]
            set bx1 [$box xMax]
            set by1 [$box yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $bx1}] [expr {$width - $bx0}]] bx0 bx1
            } elseif {$orient ni {R0 MX}} {
                error "eco: [$inst getName] has orientation $orient"
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
            }
            lappend boxes [list $layer $net [expr {$x0 + $bx0 - $margin}] [expr {$y0 + $by0 - $margin}] \
                [expr {$x0 + $bx1 + $margin}] [expr {$y0 + $by1 + $margin}]]
        }
    }
    return $boxes
}

# The boxes are filed by layer and by a grid of crossing_bucket um, so that
# each wire shape is compared with the boxes of its own buckets only.
set crossing_bucket 1.0

proc crosses {net layer x0 y0 x1 y1} {
    global crossing_grid crossing_layers crossing_step
    if {![dict exists $crossing_layers $layer]} {
        return 0
    }
    for {set ix [expr {$x0 / $crossing_step}]} {$ix <= $x1 / $crossing_step} {incr ix} {
        for {set iy [expr {$y0 / $crossing_step}]} {$iy <= $y1 / $crossing_step} {incr iy} {
            if {![dict exists $crossing_grid "$layer $ix $iy"]} {
                continue
            }
            foreach entry [dict get $crossing_grid "$layer $ix $iy"] {
                lassign $entry box_net bx0 by0 bx1 by1
                if {$box_net ne $net && $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc crossed_nets {} {
    global block changed_nets dbu crossing_bucket crossing_grid crossing_layers crossing_step
    set crossing_step [expr {round($crossing_bucket * $dbu)}]
    set crossing_grid [dict create]
    set crossing_layers [dict create]
    foreach box [new_cell_boxes] {
        lassign $box layer net x0 y0 x1 y1
        dict set crossing_layers $layer 1
        for {set ix [expr {$x0 / $crossing_step}]} {$ix <= $x1 / $crossing_step} {incr ix} {
            for {set iy [expr {$y0 / $crossing_step}]} {$iy <= $y1 / $crossing_step} {incr iy} {
                dict lappend crossing_grid "$layer $ix $iy" [list $net $x0 $y0 $x1 $y1]
            }
        }
    }
    if {[dict size $crossing_layers] == 0} {
        return {}
    }
    set crossed {}
    set path_items [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $changed_nets $net]} {
            continue
        }
        set hit 0
        $path_items begin $wire
        while {!$hit && [$path_items getNextPath $path]} {
            while {!$hit && [$path_items getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    set hit [crosses $net [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    continue
                }
                set point [$path_shape cget -point]
                set px [$point getX]
                set py [$point getY]
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                foreach box [$via getBoxes] {
                    if {[crosses $net [$box getTechLayer] [expr {$px + [$box xMin]}] \
                            [expr {$py + [$box yMin]}] [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            lappend crossed $net
        }
    }
    return $crossed
}

proc route_changes {name} {
    global block is_base changed_nets report_dir
    foreach inst [$block getInsts] {
        if {[dict exists $is_base $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed_nets $net 1
            }
        }
    }
    # Crossing nets lose their wires but stay out of changed_nets, so that
    # repair holds them as it holds every other base net.
    set crossed [crossed_nets]
    puts "eco: [llength $crossed] wired nets cross a new cell's pins above M1: [lrange [lmap net $crossed {$net getName}] 0 19]"
    foreach net $crossed {
        odb::dbWire_destroy [$net getWire]
    }
    set rerouted 0
    foreach net [dict keys $changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    set wired 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    puts "eco: [dict size $changed_nets] nets changed, $rerouted of them lose their wires, $wired nets keep theirs"
    global_route -end_incremental -congestion_report_file $report_dir/$name.congestion.rpt
    if {[file exists $report_dir/$name.congestion.rpt] && [file size $report_dir/$name.congestion.rpt] > 0} {
        error "eco: global route left overflow, see $report_dir/$name.congestion.rpt"
    }
}

legalize
step_done "legalization"
route_changes eco
step_done "incremental global route"

# Repair
# Only the patch is repaired, on the parasitics of its global route. Every
# net that the patch leaves alone is held with dont_touch, so repair can size
# the new cells, buffer the nets that the patch drives or reads, and put hold
# buffers on them, but cannot rebuffer the rest of the layout. Setup repair
# only sizes the new cells, with the base cells held too, because the loop's
# paths run through hundreds of base cells that it would otherwise resize.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

set base_masters {}
foreach inst $base_cells {
    dict set base_masters $inst [$inst getMaster]
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $changed_nets $net]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

global_route -start_incremental
repair_design
foreach inst $base_cells {
    $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 2 -skip_last_gasp \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
apply_dont_use
foreach inst $base_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Repair buffers a long patch net from its driver's end, which can lie
# outside the region (wire3331 on the unfixed final route, runs/15). Such a
# buffer is moved 2 um inside the region's nearest edge before legalization,
# since the legalizer took one placed on the edge itself back out of the
# region (wire4165, runs/20).
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {[dict exists $is_base $inst]} {
        continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, $region_x0), $region_x1 - [$box getDX])}]
    set y [expr {min(max($y, $region_y0), $region_y1 - [$box getDY])}]
    if {[list $x $y] ne [$inst getLocation]} {
        set x [expr {min(max($x, $region_x0 + $inset), $region_x1 - [$box getDX] - $inset)}]
        set y [expr {min(max($y, $region_y0 + $inset), $region_y1 - [$box getDY] - $inset)}]
    }
    if {[list $x $y] ne [$inst getLocation]} {
        puts "eco: [$inst getName] moved into the placement region"
        $inst setLocation $x $y
    }
}
legalize
route_changes eco_repair
step_done "repair"

set resized 0
foreach inst $base_cells {
    if {[$inst getMaster] ne [dict get $base_masters $inst]} {
        incr resized
    }
}
puts "eco: $resized base cells resized by repair"

set outside {}
foreach inst [$block getInsts] {
    if {[dict exists $is_base $inst]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $region_x0 || [$box xMax] > $region_x1 || [$box yMin] < $region_y0 || [$box yMax] > $region_y1} {
        lappend outside [$inst getName]
    }
}
puts "eco: [llength $outside] added cells outside the placement region"
if {[llength $outside]} {
    error "eco: cells outside the placement region: [lrange $outside 0 9]"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Guides
# The repaired base keeps no guides, since its reroute clears them on every
# net it holds, and the ECO route needs them on each base net that it
# releases near its markers. The global router passes over a net that has a
# wire, so the wires are detached for one global route of the whole block.
set detached {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        lappend detached $net $wire
    }
}
global_route -congestion_report_file $report_dir/eco_guides.congestion.rpt
foreach {net wire} $detached {
    $wire attach $net
}
if {[file exists $report_dir/eco_guides.congestion.rpt] && [file size $report_dir/eco_guides.congestion.rpt] > 0} {
    error "eco: global route left overflow, see $report_dir/eco_guides.congestion.rpt"
}
set guideless 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
            [$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
        incr guideless
    }
}
puts "eco: [expr {[llength $detached] / 2}] wires detached for the global route, $guideless signal nets left without guides"
if {$guideless} {
    error "eco: $guideless signal nets have no guides"
}

write_db $::env(OUTPUT_DB)
