# Cells added, resized and moved by an ECO (BASE_DB=... ECO_DB=... [LIMIT=400] openroad -exit)

set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 400}]

foreach variable {BASE_DB ECO_DB} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        puts "BUDGET FAIL $variable does not name a database"
        exit 1
    }
}

# Fill is removed and placed again by every routing round, so filler cells
# are left out of the count. Taps and every other cell count.
proc cells_of {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set cells {}
    foreach inst [[[$database getChip] getBlock] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} {
            continue
        }
        dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
    odb::dbDatabase_destroy $database
    return $cells
}

set base [cells_of $::env(BASE_DB)]
set eco [cells_of $::env(ECO_DB)]

set added 0
set resized 0
set moved 0
set removed 0
set report [open [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "/dev/null"}] w]
dict for {name cell} $eco {
    lassign $cell master location orient
    if {![dict exists $base $name]} {
        incr added
        puts $report "added $name $master"
        continue
    }
    lassign [dict get $base $name] base_master base_location base_orient
    if {$master ne $base_master} {
        incr resized
        puts $report "resized $name $base_master $master"
    }
    if {$location ne $base_location || $orient ne $base_orient} {
        incr moved
        puts $report "moved $name $base_location $location"
    }
}
dict for {name cell} $base {
    if {![dict exists $eco $name]} {
        incr removed
        puts $report "removed $name [lindex $cell 0]"
    }
}
close $report

# A cell that is both resized and moved counts twice, as the frozen check
# gives both figures.
set total [expr {$added + $resized + $moved}]
puts "cells_added $added"
puts "cells_resized $resized"
puts "cells_moved $moved"
puts "cells_removed $removed"
if {$total > $limit} {
    puts "BUDGET FAIL $total cells added, resized or moved, limit $limit"
    exit 1
}
puts "BUDGET PASS $total cells added, resized or moved, limit $limit"
