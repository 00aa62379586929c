# Standard-cell area in square bins of a database, as a percentage of the bin
#
# Run as: DATABASE=FILE [BIN=10] openroad -no_splash -exit scripts/density_map.tcl
# Each cell counts in the bin of its centre. Macros are left out, so bins that
# a macro covers read low.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {[info exists ::env(BIN)] ? double($::env(BIN)) : 10.0}]

# Area by bin
array set area {}
set columns 0
set rows 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
    set columns [expr {max($columns, $column + 1)}]
    set rows [expr {max($rows, $row + 1)}]
    set key $column,$row
    if {![info exists area($key)]} {
        set area($key) 0.0
    }
    set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {$columns == 0} {
    error "$::env(DATABASE) holds no placed standard cell"
}

# Map, north at the top
puts "density_map: [file tail $::env(DATABASE)], percent of each ${bin} um bin, y in um at the left"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%5.0f" [expr {$row * $bin}]]
    for {set column 0} {$column < $columns} {incr column} {
        set value [expr {[info exists area($column,$row)] ? $area($column,$row) : 0.0}]
        append line [format " %3.0f" [expr {100.0 * $value / ($bin * $bin)}]]
    }
    puts $line
}
set line "     "
for {set column 0} {$column < $columns} {incr column} {
    append line [format " %3.0f" [expr {$column * $bin}]]
}
puts $line
