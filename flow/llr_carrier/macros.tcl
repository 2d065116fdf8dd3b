# Window memory placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Find the halves
proc find_half {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}
set west_half [find_half $block *u_half0*]
set east_half [find_half $block *u_half1*]
set master [$west_half getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Put the macro pins on M4 tracks: the lowest pin's centre decides
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set track_origin [lindex $m4_tracks 0]
set track_step [expr {[lindex $m4_tracks 1] - $track_origin}]
set pin_box [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Align the top edges with the core's top, as far as the track grid allows
# Both halves sit in the north corners, away from the pins, so that no short
# row without taps is left beside them.
set y [expr {[$core yMax] - $height}]
set y [expr {$y - (($y + $pin_centre - $track_origin) % $track_step)}]
set west_x [$core xMin]
set east_x [expr {[$core xMax] - $width}]

# Place both halves with their pins facing the lane logic between them
# u_half0 is mirrored (MY) to bring its west-edge pins east.
place_macro -macro_name [$west_half getName] -location [list [expr {double($west_x) / $dbu}] [expr {double($y) / $dbu}]] -orientation MY -exact
place_macro -macro_name [$east_half getName] -location [list [expr {double($east_x) / $dbu}] [expr {double($y) / $dbu}]] -orientation R0 -exact
foreach inst [list $west_half $east_half] {
    set box [$inst getBBox]
    puts [format "macros: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
