# Partition pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set m5 [[ord::get_db_tech] findLayer M5]

# Find the M5 tracks
# Every pin sits on one. The top places the partition at origins on multiples
# of 0.432 um (nine M5 pitches), so the pins land on top tracks in R0 and MX.
set tracks [[$block findTrackGrid $m5] getGridX]

# Keep pins clear of the M5 power straps
# pdngen centres the first strap of each pair on the offset from the core edge.
set core_x [[$block getCoreArea] xMin]
set strap_pitch [expr {round($::env(CARRIER_STRAP_PITCH) * $dbu)}]
set strap_start [expr {$core_x + round(($::env(CARRIER_STRAP_OFFSET) - $::env(CARRIER_STRAP_WIDTH) / 2) * $dbu)}]
set strap_span [expr {round((2 * $::env(CARRIER_STRAP_WIDTH) + $::env(CARRIER_STRAP_SPACING)) * $dbu)}]
set strap_clearance [expr {round(0.1 * $dbu)}]
set free_tracks {}
foreach x $tracks {
    set phase [expr {($x - $strap_start) % $strap_pitch}]
    if {$phase > $strap_span + $strap_clearance && $phase < $strap_pitch - $strap_clearance} {
        lappend free_tracks $x
    }
}

# Group the ports by third of the south edge, west to east
# A name with * is a pattern, any other is a port name.
set west_patterns {sym_valid sym_first sym_code* sym_i* sym_q* sym_ready cfg_valid cfg_codes* cfg_retx cfg_scale* cfg_clip* cfg_grant}
set middle_patterns {scan_in[0] scan_out[0] scan_in[1] scan_out[1] rst_n test_mode clk scan_en scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
set east_patterns {llr_request llr_valid llr_first llr_last llr_codes* llr_retx llr_error llr_window* llr_tti* llr_data*}

proc ports_matching {block patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string first * $pattern] >= 0 ? [string match $pattern $name] : $pattern eq $name} {
                lappend matched $name
            }
        }
        if {![llength $matched]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

set groups [list \
    [ports_matching $block $west_patterns] 0 \
    [ports_matching $block $middle_patterns] 1 \
    [ports_matching $block $east_patterns] 2]

# Check that every port has a place
set placed_names {}
foreach {names third} $groups {
    lappend placed_names {*}$names
}
if {[llength $placed_names] != [llength [lsort -unique $placed_names]]} {
    error "pins: a port matches two patterns"
}
if {[llength $placed_names] != [llength [$block getBTerms]]} {
    error "pins: [expr {[llength [$block getBTerms]] - [llength $placed_names]}] ports have no edge third"
}

# Spread each group over its third, 2 um clear of its ends
set pin_width 0.024
set pin_length 0.096
set margin [expr {round(2.0 * $dbu)}]
foreach {names third} $groups {
    set low [expr {[$die xMin] + $third * $die_width / 3 + $margin}]
    set high [expr {[$die xMin] + ($third + 1) * $die_width / 3 - $margin}]
    set candidates {}
    foreach x $free_tracks {
        if {$x >= $low && $x <= $high} {
            lappend candidates $x
        }
    }
    set count [llength $names]
    if {[llength $candidates] < 2 * $count} {
        error "pins: third $third has [llength $candidates] free M5 tracks for $count pins"
    }
    set step [expr {double([llength $candidates] - 1) / max($count - 1, 1)}]
    set index 0
    foreach name $names {
        set x [lindex $candidates [expr {round($index * $step)}]]
        place_pin -pin_name $name -layer M5 \
            -location [list [expr {double($x) / $dbu}] [expr {[$die yMin] / double($dbu) + $pin_length / 2}]] \
            -pin_size [list $pin_width $pin_length]
        incr index
    }
    puts [format "pins: %d pins in third %d, %.3f to %.3f um" $count $third \
        [expr {double([lindex $candidates 0]) / $dbu}] [expr {double($x) / $dbu}]]
}
