# Abstract LEF for hand-off

set views_tag views_lef
source [file join [file dirname [info script]] views_common.tcl]

set database [views_required VIEWS_DB]
set output [views_required VIEWS_LEF]
set copy_from [views_setting VIEWS_LEF_FROM]
set keepout_file [views_setting VIEWS_KEEPOUT]
set partition_lef [views_setting VIEWS_PARTITION_LEF]
set keepout_layers {M1 M2 M3 M4 M5}

set block [views_read_db $database]
set name [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Read the keep-out and find its blockages in the database
# regions.tcl puts a hard placement blockage and one routing blockage on each
# of M1 to M5 exactly over the square.
if {$keepout_file ne ""} {
    set channel [open [views_input $keepout_file]]
    set keepout [regexp -all -inline {\S+} [read $channel]]
    close $channel
    set numbers [lmap value $keepout {string is double -strict $value}]
    if {[llength $keepout] != 4 || 0 in $numbers} {
        views_fail "$keepout_file does not hold four numbers"
    }
    set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
    views_progress "keep-out ([join $keepout {, }]) um"
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_dbu} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set blocked [lsort -unique $blocked]
    if {$blocked ne $keepout_layers} {
        views_fail "the database blocks [expr {[llength $blocked] ? [join $blocked { }] : {no layer}}] over the keep-out, expected $keepout_layers"
    }
    set placement 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_dbu} {
            incr placement
        }
    }
    if {$placement == 0} {
        views_fail "the database has no hard placement blockage over the keep-out"
    }
    views_progress "database blocks cells and $blocked over the keep-out"
}

# Check the partition master against the partition's own LEF view
# The top carries the master that it was placed and routed with, so the LEF
# handed off with the partition must describe the same pins.
if {$partition_lef ne ""} {
    set partition [views_read_lef $partition_lef]
    set master [[ord::get_db] findMaster [dict get $partition name]]
    if {$master eq "NULL"} {
        views_fail "$database holds no master [dict get $partition name]"
    }
    if {[um [$master getWidth]] != [dict get $partition width] || [um [$master getHeight]] != [dict get $partition height]} {
        views_fail "master [$master getName] is [um [$master getWidth]] x [um [$master getHeight]] um in the database, [dict get $partition width] x [dict get $partition height] um in $partition_lef"
    }
    set differ {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
                }
            }
        }
        if {![dict exists $partition pins [$mterm getName]]} {
            lappend differ "[$mterm getName] missing"
            continue
        }
        set listed [lmap rect [dict get $partition pins [$mterm getName] rects] {
            list [lindex $rect 0] {*}[lmap value [lrange $rect 1 4] {format %.3f $value}]
        }]
        if {[lsort $shapes] ne [lsort $listed]} {
            lappend differ "[$mterm getName] shapes differ"
        }
    }
    if {[llength [$master getMTerms]] != [dict size [dict get $partition pins]]} {
        lappend differ "[llength [$master getMTerms]] pins in the database, [dict size [dict get $partition pins]] in the LEF"
    }
    if {[llength $differ]} {
        views_fail "master [$master getName] differs from $partition_lef: [join [lrange $differ 0 4] {; }]"
    }
    views_progress "master [$master getName] matches $partition_lef, [llength [$master getMTerms]] pins"
}

# Write the abstract, or take the one the top was built with
file mkdir [file dirname $output]
if {$copy_from ne ""} {
    views_progress "copying [views_input $copy_from]"
    file copy -force $copy_from $output
} else {
    views_progress "writing $output"
    write_abstract_lef -bloat_occupied_layers $output
}

# Add the keep-out as an obstruction on M1 to M5
# The square, halo included, goes in as a rectangle of its own on each layer,
# so that it reads as an obstruction of its own and stays obstructed wherever
# the abstract leaves a layer open. A comment in the LEF states its coordinates.
if {$keepout_file ne "" && $copy_from eq ""} {
    lassign $keepout kx0 ky0 kx1 ky1
    set channel [open $output]
    set lines [split [read $channel] \n]
    close $channel
    set written {}
    set section ""
    set added {}
    set rect "     RECT  $kx0 $ky0 $kx1 $ky1 ;"
    foreach line $lines {
        set words [regexp -all -inline {[^\s;]+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "OBS"} {
            lappend written "  # Monitor keep-out from ($kx0, $ky0) to ($kx1, $ky1) um, halo included,\
                obstructed on [lindex $keepout_layers 0] to [lindex $keepout_layers end]"
            set section obs
        } elseif {$section eq "obs" && $keyword eq "END"} {
            foreach layer $keepout_layers {
                if {$layer ni $added} {
                    lappend written "    LAYER $layer ;" $rect
                    lappend added $layer
                }
            }
            set section ""
        }
        lappend written $line
        if {$section eq "obs" && $keyword eq "LAYER" && [lindex $words 1] in $keepout_layers} {
            lappend written $rect
            lappend added [lindex $words 1]
        }
    }
    if {[lsort $added] ne $keepout_layers} {
        views_fail "the abstract has no obstruction section for the keep-out"
    }
    set channel [open $output w]
    puts -nonewline $channel [join $written \n]
    close $channel
    views_progress "keep-out added as an obstruction on $keepout_layers"
}

# Check the abstract against the database
set lef [views_read_lef $output]
if {[dict get $lef name] ne $name} {
    views_fail "$output describes [dict get $lef name], not $name"
}
if {[dict get $lef width] != [um [$die dx]] || [dict get $lef height] != [um [$die dy]]} {
    views_fail "$output is [dict get $lef width] x [dict get $lef height] um, the die [um [$die dx]] x [um [$die dy]] um"
}
set missing {}
set wrong {}
set highest 0
set tech [ord::get_db_tech]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![dict exists $lef pins $port]} {
        lappend missing $port
        continue
    }
    set pin [dict get $lef pins $port]
    if {[dict get $pin direction] ne [$bterm getIoType]} {
        lappend wrong "$port is [dict get $pin direction], [$bterm getIoType] in the database"
    }
    if {[llength [dict get $pin rects]] == 0} {
        lappend wrong "$port has no shape"
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    set listed [lmap rect [dict get $pin rects] {
        list [lindex $rect 0] {*}[lmap value [lrange $rect 1 4] {format %.3f $value}]
    }]
    if {[lsort $shapes] ne [lsort $listed]} {
        lappend wrong "$port has other shapes than in the database"
    }
    foreach rect [dict get $pin rects] {
        set layer [$tech findLayer [lindex $rect 0]]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            lappend wrong "$port has a shape on [lindex $rect 0], which is no routing layer"
            continue
        }
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
}
if {[llength $missing]} {
    views_fail "[llength $missing] ports have no pin in $output: [join [lrange $missing 0 4] {, }]"
}
if {[llength $wrong]} {
    views_fail "[llength $wrong] pins are wrong in $output: [join [lrange $wrong 0 4] {; }]"
}
if {[dict size [dict get $lef pins]] != [llength [$block getBTerms]]} {
    views_fail "$output has [dict size [dict get $lef pins]] pins, the database [llength [$block getBTerms]] ports"
}

# Check the obstructions up to the highest pin layer
set obstructed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $highest} {
        continue
    }
    if {![dict exists $lef obstructions [$layer getName]]} {
        views_fail "$output has no obstruction on [$layer getName], below its highest pin layer"
    }
    lappend obstructed [$layer getName]
}

# Check that M1 to M5 are obstructed over the whole keep-out
proc covers {rect box} {
    lassign $rect x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    expr {$x0 <= $bx0 && $y0 <= $by0 && $x1 >= $bx1 && $y1 >= $by1}
}
if {$keepout_file ne ""} {
    foreach layer $keepout_layers {
        set covered 0
        if {[dict exists $lef obstructions $layer]} {
            foreach rect [dict get $lef obstructions $layer] {
                set covered [expr {$covered || [covers $rect $keepout]}]
            }
        }
        if {!$covered} {
            views_fail "no $layer obstruction in $output covers the keep-out"
        }
    }
    views_progress "keep-out obstructed on $keepout_layers"
}

set signals [dict size [views_block_ports $block]]
views_progress [format "PASS %s, %s x %s um, %d signal pins and %d supply pins, obstructions on %s" $output \
    [dict get $lef width] [dict get $lef height] $signals [expr {[dict size [dict get $lef pins]] - $signals}] \
    [join $obstructed { }]]
