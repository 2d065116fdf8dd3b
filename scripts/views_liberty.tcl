# Liberty timing model for hand-off

set views_tag views_liberty
source [file join [file dirname [info script]] views_common.tcl]

set database [views_required VIEWS_DB]
set output [views_required VIEWS_LIB]
set corner [views_required VIEWS_CORNER]
set voltage [views_required VIEWS_VOLTAGE]
set temperature [views_required VIEWS_TEMPERATURE]
set copy_from [views_setting VIEWS_LIB_FROM]
set untimed [views_setting VIEWS_UNTIMED]
set no_hold [views_setting VIEWS_NO_HOLD]
set figures [views_setting VIEWS_LIB_REPORT]
set views_tag "views_liberty $corner"

file mkdir [file dirname $output]
if {$copy_from ne ""} {

    # Take the view the top was timed against
    set block [views_read_db $database]
    views_progress "copying [views_input $copy_from]"
    file copy -force $copy_from $output
    if {[catch {read_liberty $output} message]} {
        views_fail "cannot read $output: $message"
    }
} else {

    # Time the routed layout at this corner alone
    # With several corners loaded, write_timing_model gives every view the
    # slow corner's clock-to-output, which would hide hold at the next level.
    # The SDC carries no set_driving_cell, because the model would count the
    # clock port's driver into every arc.
    set sdc [views_required VIEWS_SDC]
    set spef [views_required VIEWS_SPEF]
    if {[info exists ::env(PLATFORM_TCL)]} {
        source $::env(PLATFORM_TCL)
    }
    views_read_liberty [views_required VIEWS_LIBS]
    set block [views_read_db $database]
    set channel [open [views_input $sdc]]
    set drivers [regexp -all -line {^set_driving_cell} [read $channel]]
    close $channel
    if {$drivers} {
        views_fail "$sdc sets $drivers driving cells"
    }
    if {[catch {read_sdc $sdc} message]} {
        views_fail "cannot read $sdc: $message"
    }
    views_progress "reading [views_input $spef]"
    read_spef $spef

    # Leave the source latency out, since the model would add it to every arc
    set_clock_latency -source 0 [all_clocks]
    views_progress "writing $output"
    write_timing_model $output
}

# Check the corner, the cell and its pins
set model [views_read_timing_model $output]
set name [$block getName]
if {[dict get $model cells] ne [list $name]} {
    views_fail "$output holds cells [dict get $model cells], expected $name alone"
}
if {[dict get $model voltage] eq "" || abs([dict get $model voltage] - $voltage) > 0.001 ||
    [dict get $model temperature] eq "" || abs([dict get $model temperature] - $temperature) > 0.01} {
    views_fail "$output is at [dict get $model voltage] V and [dict get $model temperature] C, expected $voltage V and $temperature C for $corner"
}
set ports [views_block_ports $block]
set pins [dict get $model pins]
set problems {}
set timed 0
dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
        lappend problems "$port has no pin"
        continue
    }
    set types [lsort -unique [lmap arc [dict get $pins $port arcs] {lindex $arc 0}]]
    set expected [expr {$direction eq "INPUT" ? "input" : "output"}]
    if {[dict get $pins $port direction] ne $expected} {
        lappend problems "$port is [dict get $pins $port direction]"
    }
    if {[dict get $pins $port clock]} {
        set needed {max_clock_tree_path min_clock_tree_path}
    } elseif {$direction eq "INPUT" && [views_matches $port $no_hold]} {
        set needed {setup_rising}
    } elseif {$direction eq "INPUT"} {
        set needed {hold_rising setup_rising}
    } else {
        set needed {rising_edge}
    }
    if {[views_matches $port $untimed]} {
        if {[llength $types]} {
            lappend problems "$port is listed as untimed but has $types"
        }
        continue
    }
    if {$types ne $needed} {
        lappend problems "$port has [expr {[llength $types] ? $types : {no}}] arcs, expected $needed"
    }
    incr timed
}
dict for {pin fields} $pins {
    if {![dict exists $ports $pin] && ![views_matches $pin {VDD VSS}]} {
        lappend problems "$pin is no port of $name"
    }
}
if {[llength $problems]} {
    views_fail "[llength $problems] pins are wrong in $output: [join [lrange $problems 0 4] {; }]"
}

# Collect the view's main figures
set worst [dict create setup_rising "" hold_rising "" rising_edge "" max_clock_tree_path "" min_clock_tree_path ""]
dict for {pin fields} $pins {
    foreach arc [dict get $fields arcs] {
        lassign $arc type related value
        if {[dict exists $worst $type] && $value ne ""} {
            set current [dict get $worst $type]
            if {$current eq "" || $value > $current} {
                dict set worst $type $value
            }
        }
    }
}
if {$figures ne ""} {
    file mkdir [file dirname $figures]
    set channel [open $figures w]
    puts $channel "corner $corner"
    puts $channel "voltage [dict get $model voltage]"
    puts $channel "temperature [dict get $model temperature]"
    puts $channel "pins [dict size $pins]"
    puts $channel "timed_ports $timed"
    dict for {type value} $worst {
        puts $channel "$type $value"
    }
    close $channel
}
views_progress [format "PASS %s, cell %s at %s V and %s C, %d of %d signal ports timed, clock insertion %s ps" \
    $output $name [dict get $model voltage] [dict get $model temperature] $timed [dict size $ports] \
    [dict get $worst max_clock_tree_path]]
