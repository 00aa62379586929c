# Macro placement from the data flow, sourced by floorplan.tcl

# Macros by use
# Each channel's macros share the first level of their instance name, and the
# data macros sort by name into way order.
set tag_macros {}
set data_macros {}
set payload_macros {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        fakeram_256x128 { lappend tag_macros $inst }
        fakeram_256x64 { lappend data_macros $inst }
        fakeregfile_* { lappend payload_macros $inst }
    }
}
if {[llength $tag_macros] != 2 || [llength $data_macros] != 8 || [llength $payload_macros] != 2} {
    error "expected 2 tag, 8 data and 2 payload macros, found\
           [llength $tag_macros], [llength $data_macros] and [llength $payload_macros]"
}

proc channel_of {inst} {
    return [lindex [split [$inst getName] "/."] 0]
}

proc macros_of {macros channel} {
    set named {}
    foreach inst $macros {
        if {[channel_of $inst] eq $channel} {
            lappend named [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

set channels [lsort -dictionary -unique [lmap inst $tag_macros {channel_of $inst}]]
if {[llength $channels] != 2} {
    error "the tag macros do not name two channels: $channels"
}

# Grid
# x snaps to the placement site, away from the outer edge so that no pin
# channel gets narrower. y snaps to the M4 track pitch, so that the macro pins
# (M4, 0.288 um apart) lie on tracks.
proc place_fixed {inst x y orient {rounding round}} {
    global dbu
    set x [expr {0.054 * [::tcl::mathfunc::$rounding [expr {$x / 0.054}]]}]
    set y [expr {0.048 * round($y / 0.048)}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Metadata fields
# A field sits in its channel's north corner. From the outer edge inwards:
# the tag macro with its pins facing in, a 12 um pin channel with the tag
# compare and two ways' entry select, the first pair of data macros facing
# the tag, and the second pair back to back with it, facing the logic.
set pin_channel 12.0
set data_height 42.0
# Stacked data macros keep ten M4 tracks apart. Abutted, the lowest output
# pin of the upper macro (rd_out[0], 48 nm above its edge) stood within the
# 72 nm wide-metal spacing of the lower macro's M4 obstruction, and the router
# was left with those four violations (runs/13).
set stack_gap 0.48
set tag_height 84.0
set macro_width 16.72

foreach channel $channels side {west east} {
    set tag [lindex [macros_of $tag_macros $channel] 0]
    set ways [macros_of $data_macros $channel]
    if {[llength $ways] != 4} {
        error "channel $channel has [llength $ways] data macros"
    }

    set top [expr {floor(($core_top - $tag_height) / 0.048) * 0.048 + $tag_height}]
    if {$side eq "west"} {
        set tag_x $core_left
        set first_x [expr {$tag_x + $macro_width + $pin_channel}]
        set second_x [expr {$first_x + $macro_width + 0.054}]
        set tag_orient MY
        set first_orient R0
        set second_orient MY
        set rounding ceil
    } else {
        set tag_x [expr {$core_right - $macro_width}]
        set first_x [expr {$tag_x - $pin_channel - $macro_width}]
        set second_x [expr {$first_x - $macro_width - 0.054}]
        set tag_orient R0
        set first_orient MY
        set second_orient R0
        set rounding floor
    }
    place_fixed $tag $tag_x [expr {$top - $tag_height}] $tag_orient $rounding
    place_fixed [lindex $ways 0] $first_x [expr {$top - $data_height}] $first_orient $rounding
    place_fixed [lindex $ways 1] $first_x [expr {$top - 2 * $data_height - $stack_gap}] $first_orient $rounding
    place_fixed [lindex $ways 2] $second_x [expr {$top - $data_height}] $second_orient $rounding
    place_fixed [lindex $ways 3] $second_x [expr {$top - 2 * $data_height - $stack_gap}] $second_orient $rounding
}

# Payload macros
# Each stands on the south edge in the middle of its channel's half of the
# band, with its pins towards the centre line where the pick logic meets.
foreach channel $channels side {west east} {
    set payload [macros_of $payload_macros $channel]
    if {[llength $payload] != 1} {
        error "channel $channel has [llength $payload] payload macros"
    }
    set payload [lindex $payload 0]
    set width [expr {double([[$payload getMaster] getWidth]) / $dbu}]
    if {$side eq "west"} {
        place_fixed $payload [expr {($core_left + $centre) / 2 - $width / 2}] $core_bottom MY
    } else {
        place_fixed $payload [expr {($centre + $core_right) / 2 - $width / 2}] $core_bottom R0
    }
}

foreach inst [concat $tag_macros $data_macros $payload_macros] {
    puts [format "macro %-50s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
              [$inst getOrient] [expr {double([lindex [$inst getLocation] 0]) / $dbu}] \
              [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
}
