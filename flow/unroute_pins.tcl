# Nets of listed pins lose their wires, for an incremental route

source [file join [file dirname [info script]] config.tcl]

read_db $::env(INPUT_DB)

# On a routed database whose changed nets lost their wires, the router can
# stop on a pin of an untouched net without access point (DRT-1231). The
# route runs again after that pin's net has lost its wires as well.
set block [ord::get_db_block]
set listed [open $::env(PINS)]
foreach pin [split [string trim [read $listed]] "\n"] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$pin, listed in $::env(PINS), is not in the database"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "unroute_pins: [$net getName] on $pin loses its wires"
}
close $listed
write_db $::env(OUTPUT_DB)
