# Global-route guides of listed nets, written for flow/eco_route.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set listed [open $::env(NETS)]
set names [lsort -unique [split [string trim [read $listed]] "\n"]]
close $listed

set out [open $::env(GUIDES) w]
set count 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$name, listed in $::env(NETS), is not in $::env(INPUT_DB)"
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        puts $out [list $name [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
                       [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        incr count
    }
}
close $out
puts "dump_guides: $count guides of [llength $names] nets"
