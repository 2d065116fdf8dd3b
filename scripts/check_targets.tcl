# Floorplan and scan targets

# openroad passes no arguments to a script, so the level, the database and the
# flow settings come from TARGETS_* variables (mk/checks.mk sets them). An item
# that cannot be judged counts as a failure.

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc say {message} {
    puts "check_targets: $message"
}

proc result {item ok detail} {
    if {$ok} {
        say "$item: PASS, $detail"
    } else {
        say "$item: FAIL, $detail"
        incr ::failures
    }
}

proc stop {message} {
    say "FAIL: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        stop "$name is not set"
    }
    return $default
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Targets
# Sizes are in um. Pin groups are name patterns, and the first group that
# matches a port takes it.
set targets {
    llr_carrier {
        max_routing_layer M6
        chains 4
        plain_flops {}
        halo 2.0
        utilization {54 1}
        pin_groups {
            west_third   {layer M5 edge south third 0 patterns {sym_* cfg_*}}
            middle_third {layer M5 edge south third 1 patterns {clk rst_n scan_en test_mode scan_in* scan_out*}}
            east_third   {layer M5 edge south third 2 patterns {llr_*}}
        }
        macros {
            u_half0 {orient MY place north_west_corner pins east}
            u_half1 {orient R0 place north_east_corner pins west}
        }
    }
    llr_top {
        max_routing_layer M7
        chains 20
        plain_flops {u_reset_sync 2}
        keepout {share 0.03 centre_x 0.6 centre_y 0.5 grid 0.54 layers {M1 M2 M3 M4 M5} grid_layers {M8 M9}}
        pin_groups {
            west  {layer M4 edge west band spine patterns {sym*}}
            east  {layer M6 edge east patterns {harq_*}}
            south {layer M5 edge south band column patterns {clk rst_n scan_en test_mode scan_in* scan_out*}}
        }
        macros {
            u_carrier0 {orient R0 place north_west pins south}
            u_carrier1 {orient MX place south_west pins north}
            u_carrier2 {orient R0 place north_middle pins south}
            u_carrier3 {orient MX place south_middle pins north}
            u_bank0    {orient R0 place north_east pins west}
            u_bank1    {orient MX place south_east pins west}
        }
        origin_grid {llr_carrier {0.432 0.27}}
    }
}

set level [setting TARGETS_LEVEL]
if {![dict exists $targets $level]} {
    stop "TARGETS_LEVEL must be llr_carrier or llr_top, not $level"
}
set target [dict get $targets $level]
set db_path [setting TARGETS_DB]
set config_path [setting TARGETS_CONFIG $root/flow/$level/config.mk]
set threads [setting TARGETS_THREADS 2]

# Load the database
say "$level, reading $db_path"
if {![file readable $db_path]} {
    stop "cannot read $db_path"
}
if {[catch {read_db $db_path} message]} {
    stop "cannot load $db_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$db_path does not hold $level"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]

# Read the flow settings
if {![file readable $config_path]} {
    stop "cannot read $config_path"
}
set config_file [open $config_path]
set config_text [read $config_file]
close $config_file
proc config_value {name} {
    set value {}
    foreach line [split $::config_text \n] {
        if {[regexp "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $line -> found]} {
            set value $found
        }
    }
    return $value
}

# Check that every cell is placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
result placement [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"
if {$unplaced} {
    stop "$db_path is not a placed database"
}

# Helpers
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc find_macro {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set path [string map {\\ {}} [$inst getName]]
        if {$path eq $name || [string match "${name}\[./\]*" $path]} {
            lappend found $inst
        }
    }
    return $found
}

# Side of an instance that its signal pins face
proc pin_face {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [list \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set face none
    set nearest inf
    foreach {side distance} $distances {
        if {$distance < $nearest} {
            set nearest $distance
            set face $side
        }
    }
    return $face
}

# Scan loads reached from a net through buffers and inverters
# Returns {kind object inversions} for each load: a pin of a scan flop or clock
# gate named in pin_names, an output port or a hardened partition's pin that
# matches pattern. Functional loads on the same nets are left out.
proc scan_loads {net pin_names pattern} {
    set loads {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match $pattern [$bterm getName]]} {
                lappend loads [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[$inst isBlock]} {
                if {[string match $pattern $pin]} {
                    lappend loads [list partition $iterm $inversions]
                }
            } elseif {[regexp {^(SDFH|ICG)} $master] && $pin in $pin_names} {
                lappend loads [list cell $iterm $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set step [expr {[string match INV* $master] ? 1 : 0}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
    }
    return $loads
}

# Routing layers
set max_layer [dict get $target max_routing_layer]
set configured [config_value MAX_ROUTING_LAYER]
result "routing layers, flow setting" [expr {$configured eq $max_layer}] \
    "MAX_ROUTING_LAYER is [expr {$configured eq {} ? {not set} : $configured}] in [file tail [file dirname $config_path]]/config.mk, target $max_layer"
set db_level [$block getMaxRoutingLayer]
set db_layer [expr {$db_level > 0 ? [[$tech findRoutingLayer $db_level] getName] : "not set"}]
result "routing layers, database" [expr {$db_layer eq $max_layer}] "the database's top routing layer is $db_layer, target $max_layer"
say "routing layers: wires above $max_layer in the routed layout are judged by sign-off's routing check"

# Utilization and channels
if {[dict exists $target utilization]} {
    lassign [dict get $target utilization] percent tolerance
    set synth [setting TARGETS_SYNTH [file dirname $db_path]/1_synth.odb]
    set ::env(UTILIZATION_SYNTH) $synth
    set ::env(UTILIZATION_LAYOUT) $db_path
    set ::env(UTILIZATION_TARGET) $percent
    set ::env(UTILIZATION_TOLERANCE) $tolerance
    set ::env(UTILIZATION_HALO) [dict get $target halo]
    say "utilization: running scripts/check_utilization.tcl on $synth"
    set status [catch {exec openroad -no_init -no_splash -exit -threads $threads $root/scripts/check_utilization.tcl 2>@1} output]
    foreach line [split $output \n] {
        if {[string match {check_utilization: *} $line] && ![string match {check_utilization: PASS*} $line]} {
            say "utilization: [string range $line 19 end]"
        }
    }
    result utilization [expr {$status == 0 && [string match {*check_utilization: PASS*} $output]}] \
        "starting utilization by the project's definition, target $percent% within $tolerance points"
} else {
    say "utilization: the starting utilization target belongs to the partition"
    set ::env(CHECK_DB) $db_path
    say "channels: running scripts/check_channels.tcl"
    set status [catch {exec openroad -no_init -no_splash -exit -threads $threads $root/scripts/check_channels.tcl 2>@1} output]
    foreach line [split $output \n] {
        if {[regexp {^check_channels: (FAIL|PASS|whole core)} $line]} {
            say "channels: [string range $line 16 end]"
        }
    }
    result channels [expr {$status == 0 && [string match {*check_channels: PASS*} $output]}] "plain top channels at most 12 um wide"
}

# Keep-outs: macro halos
if {[dict exists $target halo]} {
    set halo_um [dict get $target halo]
    set configured [config_value MACRO_PLACE_HALO]
    result "keep-outs, halo setting" [expr {[llength $configured] == 2 && [lindex $configured 0] == $halo_um && [lindex $configured 1] == $halo_um}] \
        "MACRO_PLACE_HALO is {$configured}, target $halo_um um on each side"
    set halo [expr {round($halo_um * $dbu)}]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        set inside {}
        foreach inst [$block getInsts] {
            if {$inst ne $macro && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
                lappend inside [$inst getName]
            }
        }
        result "keep-outs, halo of [$macro getName]" [expr {[llength $inside] == 0}] \
            "[llength $inside] instances within $halo_um um[expr {[llength $inside] ? ", first [lindex $inside 0]" : ""}]"
    }
}

# Keep-outs: monitor square
if {[dict exists $target keepout]} {
    set rule [dict get $target keepout]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend hard $blockage
        }
    }
    if {[llength $hard] != 1} {
        result "keep-outs, placement blockage" 0 "[llength $hard] hard placement blockages, target one"
    } else {
        set box [[lindex $hard 0] getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set side [expr {$x1 - $x0}]
        set least [expr {sqrt([dict get $rule share] * double($die_w) * $die_h)}]
        set grid [expr {[dict get $rule grid] * $dbu}]
        set share [expr {100.0 * $side * $side / (double($die_w) * $die_h)}]
        result "keep-outs, square" [expr {$side == $y1 - $y0 && $side >= $least && $side < $least + $grid}] \
            [format "(%s, %s) to (%s, %s), side %s um, %.2f%% of the die, target at least %.1f%% and within one %.2f um step" \
                [um $x0] [um $y0] [um $x1] [um $y1] [um $side] $share [expr {100 * [dict get $rule share]}] [dict get $rule grid]]
        set centre_x [expr {($x0 + $x1) / 2.0}]
        set centre_y [expr {($y0 + $y1) / 2.0}]
        set want_x [expr {$die_x0 + [dict get $rule centre_x] * $die_w}]
        set want_y [expr {$die_y0 + [dict get $rule centre_y] * $die_h}]
        set site [expr {0.054 * $dbu}]
        set row [expr {0.27 * $dbu}]
        result "keep-outs, centre" [expr {abs($centre_x - $want_x) <= $site && abs($centre_y - $want_y) <= $row}] \
            "at ([um $centre_x], [um $centre_y]) um, target ([um $want_x], [um $want_y]) within a site and a row"

        # Routing blockages on M1 to M5, none above
        foreach layer_name [dict get $rule layers] {
            set covered 0
            foreach obstruction [$block getObstructions] {
                set obstruction_box [$obstruction getBBox]
                if {[[$obstruction_box getTechLayer] getName] eq $layer_name && [$obstruction_box xMin] <= $x0 \
                        && [$obstruction_box yMin] <= $y0 && [$obstruction_box xMax] >= $x1 && [$obstruction_box yMax] >= $y1} {
                    set covered 1
                }
            }
            result "keep-outs, $layer_name blockage" $covered "a routing blockage [expr {$covered ? {covers} : {does not cover}}] the square"
        }
        set above {}
        foreach obstruction [$block getObstructions] {
            set obstruction_box [$obstruction getBBox]
            set layer_name [[$obstruction_box getTechLayer] getName]
            if {$layer_name ni [dict get $rule layers] && [overlaps $obstruction_box $x0 $y0 $x1 $y1]} {
                lappend above $layer_name
            }
        }
        result "keep-outs, open above M5" [expr {[llength $above] == 0}] \
            "[expr {[llength $above] ? "blockages on [lsort -unique $above]" : "no blockage"}] over the square above M5"

        # Cells, rows and supply wires
        set inside {}
        foreach inst [$block getInsts] {
            if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
                lappend inside [$inst getName]
            }
        }
        result "keep-outs, cells" [expr {[llength $inside] == 0}] \
            "[llength $inside] instances in the square[expr {[llength $inside] ? ", first [lindex $inside 0]" : ""}]"
        set rows 0
        foreach row_object [$block getRows] {
            if {[overlaps [$row_object getBBox] $x0 $y0 $x1 $y1]} {
                incr rows
            }
        }
        result "keep-outs, rows" [expr {$rows == 0}] "$rows rows cross the square"
        set low_wires {}
        set grid_wires [dict create]
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || ![overlaps $sbox $x0 $y0 $x1 $y1]} {
                        continue
                    }
                    set layer_name [[$sbox getTechLayer] getName]
                    if {$layer_name in [dict get $rule layers]} {
                        lappend low_wires "[$net getName] on $layer_name"
                    }
                    dict incr grid_wires $layer_name
                }
            }
        }
        result "keep-outs, supply wires on M1 to M5" [expr {[llength $low_wires] == 0}] \
            "[llength $low_wires] supply shapes in the square[expr {[llength $low_wires] ? ", first [lindex $low_wires 0]" : ""}]"
        foreach layer_name [dict get $rule grid_layers] {
            set count [expr {[dict exists $grid_wires $layer_name] ? [dict get $grid_wires $layer_name] : 0}]
            result "keep-outs, $layer_name grid over the square" [expr {$count > 0}] "$count supply shapes of $layer_name cross the square"
        }
    }
}

# Macro places and orientations
set places [dict create]
foreach {name want} [dict get $target macros] {
    set found [find_macro $name]
    if {[llength $found] != 1} {
        result "macros, $name" 0 "[llength $found] macros match $name"
        continue
    }
    set inst [lindex $found 0]
    dict set places $name $inst
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set face [pin_face $inst]
    set slack [expr {round(1.0 * $dbu)}]
    switch [dict get $want place] {
        north_west_corner {
            set placed [expr {abs([$box xMin] - [$core xMin]) <= $slack && abs([$box yMax] - [$core yMax]) <= $slack}]
        }
        north_east_corner {
            set placed [expr {abs([$box xMax] - [$core xMax]) <= $slack && abs([$box yMax] - [$core yMax]) <= $slack}]
        }
        north_west {
            set placed [expr {[$box yMin] >= $die_y0 + $die_h / 2 && [$box xMin] < $die_x0 + $die_w / 3}]
        }
        south_west {
            set placed [expr {[$box yMax] <= $die_y0 + $die_h / 2 && [$box xMin] < $die_x0 + $die_w / 3}]
        }
        north_middle {
            set placed [expr {[$box yMin] >= $die_y0 + $die_h / 2 && [$box xMin] >= $die_x0 + $die_w / 3 && [$box xMin] < $die_x0 + 2 * $die_w / 3}]
        }
        south_middle {
            set placed [expr {[$box yMax] <= $die_y0 + $die_h / 2 && [$box xMin] >= $die_x0 + $die_w / 3 && [$box xMin] < $die_x0 + 2 * $die_w / 3}]
        }
        north_east {
            set placed [expr {[$box yMin] >= $die_y0 + $die_h / 2 && abs([$box xMax] - [$core xMax]) <= $slack}]
        }
        south_east {
            set placed [expr {[$box yMax] <= $die_y0 + $die_h / 2 && abs([$box xMax] - [$core xMax]) <= $slack}]
        }
    }
    result "macros, $name" [expr {$orient eq [dict get $want orient] && $placed && $face eq [dict get $want pins]}] \
        [format "%s at (%s, %s), pins face %s; target %s, %s, pins face %s" $orient [um [$box xMin]] [um [$box yMin]] \
            $face [dict get $want orient] [string map {_ -} [dict get $want place]] [dict get $want pins]]
}

# Partition origins on the grid that puts their pins on the top's tracks
if {[dict exists $target origin_grid]} {
    dict for {master_name grid} [dict get $target origin_grid] {
        lassign $grid grid_x grid_y
        set off {}
        set count 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} {
                continue
            }
            incr count
            lassign [$inst getLocation] x y
            if {($x - $die_x0) % round($grid_x * $dbu) || ($y - $die_y0) % round($grid_y * $dbu)} {
                lappend off "[$inst getName] at ([um $x], [um $y])"
            }
        }
        result "macros, $master_name origins" [expr {$count > 0 && [llength $off] == 0}] \
            "$count placed, [llength $off] off the $grid_x x $grid_y um grid[expr {[llength $off] ? ", first [lindex $off 0]" : ""}]"
    }
}

# Pin sides
# Bands: the spine lies between the partition rows, the column channel between
# the partition columns.
set bands [dict create]
if {[dict size $places] && $level eq "llr_top"} {
    set south_top [expr {max([[[dict get $places u_carrier1] getBBox] yMax], [[[dict get $places u_carrier3] getBBox] yMax])}]
    set north_bottom [expr {min([[[dict get $places u_carrier0] getBBox] yMin], [[[dict get $places u_carrier2] getBBox] yMin])}]
    set west_edge [expr {max([[[dict get $places u_carrier0] getBBox] xMax], [[[dict get $places u_carrier1] getBBox] xMax])}]
    set middle_edge [expr {min([[[dict get $places u_carrier2] getBBox] xMin], [[[dict get $places u_carrier3] getBBox] xMin])}]
    dict set bands spine [list $south_top $north_bottom]
    dict set bands column [list $west_edge $middle_edge]
}
set groups [dict get $target pin_groups]
set counts [dict create]
set wrong [dict create]
set ungrouped {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set group {}
    foreach {group_name rule} $groups {
        foreach pattern [dict get $rule patterns] {
            if {[string match $pattern $name] && $group eq {}} {
                set group $group_name
            }
        }
    }
    if {$group eq {}} {
        lappend ungrouped $name
        continue
    }
    dict incr counts $group
    set rule [dict get $groups $group]
    set problems {}
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr shapes
            set layer_name [[$box getTechLayer] getName]
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$layer_name ne [dict get $rule layer]} {
                lappend problems "on $layer_name"
            }
            switch [dict get $rule edge] {
                south { set on_edge [expr {[$box yMin] == $die_y0}] }
                north { set on_edge [expr {[$box yMax] == $die_y1}] }
                west { set on_edge [expr {[$box xMin] == $die_x0}] }
                east { set on_edge [expr {[$box xMax] == $die_x1}] }
            }
            if {!$on_edge} {
                lappend problems "off the [dict get $rule edge] edge at ([um $centre_x], [um $centre_y])"
            }
            if {[dict exists $rule third]} {
                set third [dict get $rule third]
                if {$centre_x < $die_x0 + $third * $die_w / 3 || $centre_x > $die_x0 + ($third + 1) * $die_w / 3} {
                    lappend problems "outside third $third at x [um $centre_x]"
                }
            }
            if {[dict exists $rule band]} {
                set band_name [dict get $rule band]
                if {![dict exists $bands $band_name]} {
                    lappend problems "no $band_name band, because a partition is missing"
                } else {
                    lassign [dict get $bands $band_name] low high
                    set position [expr {[dict get $rule edge] in {west east} ? $centre_y : $centre_x}]
                    if {$position < $low || $position > $high} {
                        lappend problems "outside the $band_name from [um $low] to [um $high] at [um $position]"
                    }
                }
            }
        }
    }
    if {$shapes == 0} {
        lappend problems "not placed"
    }
    if {[llength $problems]} {
        dict lappend wrong $group "$name [lindex $problems 0]"
    }
}
foreach {group_name rule} $groups {
    set count [expr {[dict exists $counts $group_name] ? [dict get $counts $group_name] : 0}]
    set bad [expr {[dict exists $wrong $group_name] ? [dict get $wrong $group_name] : {}}]
    set where "[dict get $rule edge] edge on [dict get $rule layer]"
    if {[dict exists $rule third]} {
        append where ", third [dict get $rule third] from the west"
    }
    if {[dict exists $rule band]} {
        append where ", inside the [dict get $rule band]"
    }
    result "pin sides, $group_name" [expr {$count > 0 && [llength $bad] == 0}] \
        "$count pins, [llength $bad] not on the $where[expr {[llength $bad] ? ", first [lindex $bad 0]" : ""}]"
}
result "pin sides, every port in a group" [expr {[llength $ungrouped] == 0}] \
    "[llength $ungrouped] ports with no target side[expr {[llength $ungrouped] ? ", first [lindex $ungrouped 0]" : ""}]"

# Partition pins on the top's tracks
if {[dict exists $target origin_grid]} {
    set ::env(CHECK_DB) $db_path
    say "pin sides: running scripts/check_pin_tracks.tcl"
    set status [catch {exec openroad -no_init -no_splash -exit -threads $threads $root/scripts/check_pin_tracks.tcl 2>@1} output]
    foreach line [split $output \n] {
        if {[regexp {^check_pin_tracks: (FAIL|PASS)} $line]} {
            say "pin sides: [string range $line 18 end]"
        }
    }
    result "pin sides, partition pins on track" [expr {$status == 0 && [string match {*check_pin_tracks: PASS*} $output]}] \
        "every partition pin on a top track in all four positions"
}

# Chains: scan flops
set scan_flops [dict create]
set gates {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getId] $inst
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend plain $inst
    }
}
set allowed [dict get $target plain_flops]
set stray {}
set kept 0
foreach inst $plain {
    set path [string map {\\ {}} [$inst getName]]
    if {[llength $allowed] && [string match "[lindex $allowed 0]\[./\]*" $path]} {
        incr kept
    } else {
        lappend stray "$path ([[$inst getMaster] getName])"
    }
}
set allowed_count [expr {[llength $allowed] ? [lindex $allowed 1] : 0}]
result "chains, scan flops" [expr {[llength $stray] == 0 && $kept == $allowed_count && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, $kept plain flops[expr {[llength $allowed] ? " in [lindex $allowed 0]" : ""}] (target $allowed_count), [llength $stray] other plain flops[expr {[llength $stray] ? ", first [lindex $stray 0]" : ""}]"

# Chains: scan enable
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    result "chains, scan enable" 0 "scan_en has no net"
} else {
    set reached [dict create]
    set inverted 0
    foreach load [scan_loads [$scan_enable getNet] {SE} scan_en] {
        lassign $load kind object inversions
        if {$kind eq "cell"} {
            dict set reached [[$object getInst] getId] 1
            set inverted [expr {$inverted + $inversions % 2}]
        } elseif {$kind eq "partition" && [[$object getMTerm] getName] eq "scan_en"} {
            dict set reached [[$object getInst] getId] 1
        }
    }
    set missed {}
    foreach inst [concat [dict values $scan_flops] $gates] {
        if {![dict exists $reached [$inst getId]]} {
            lappend missed [$inst getName]
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [[$inst getMaster] getName] eq "llr_carrier" && ![dict exists $reached [$inst getId]]} {
            lappend missed [$inst getName]
        }
    }
    result "chains, scan enable" [expr {[llength $missed] == 0 && $inverted == 0}] \
        "scan_en reaches SE of [dict size $scan_flops] scan flops and [llength $gates] clock gates[expr {[dict size $places] && $level eq {llr_top} ? { and the partitions} : {}}] through buffers; [llength $missed] missed, $inverted inverted[expr {[llength $missed] ? ", first [lindex $missed 0]" : ""}]"
}

# Chains: trace each from scan_in to scan_out
set chain_count [dict get $target chains]
set ports 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName]]} {
        incr ports
    }
}
result "chains, ports" [expr {$ports == $chain_count}] "$ports scan_in ports, target $chain_count chains"
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $ports} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set flops 0
    set hops {}
    set problem {}
    set end {}
    while {$problem eq {} && $end eq {}} {
        if {$net eq "NULL"} {
            set problem "an open net after $flops flops"
            break
        }
        set loads [scan_loads $net {SI} {scan_*}]
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads on net [$net getName] after $flops flops"
            break
        }
        lassign [lindex $loads 0] kind object inversions
        switch $kind {
            cell {
                set inst [$object getInst]
                if {[dict exists $visited [$inst getId]]} {
                    set problem "[$inst getName] is reached twice"
                } else {
                    dict set visited [$inst getId] $chain
                    incr flops
                    set net [[$inst findITerm QN] getNet]
                }
            }
            partition {
                set pin [[$object getMTerm] getName]
                if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
                    set problem "the chain enters [[$object getInst] getName] at $pin"
                } else {
                    set inst [$object getInst]
                    lappend hops "[$inst getName]/$pin"
                    set net [[$inst findITerm "scan_out\[$index\]"] getNet]
                }
            }
            port {
                set end [$object getName]
            }
        }
    }

    # Hold the chain to the port plan: the top's own chains first, then four for each partition
    if {$problem eq {} && $end ne "scan_out\[$chain\]"} {
        set problem "it ends at $end"
    }
    if {$problem eq {} && $level eq "llr_top"} {
        if {$chain < 4 && [llength $hops]} {
            set problem "a top chain passes [lindex $hops 0]"
        } elseif {$chain >= 4} {
            set partition [expr {($chain - 4) / 4}]
            set index [expr {($chain - 4) % 4}]
            set want "u_carrier$partition/scan_in\[$index\]"
            if {[llength $hops] != 1 || [string map {\\ {}} [lindex $hops 0]] ne $want || $flops} {
                set problem "it passes {$hops} and $flops top flops, target $want alone"
            }
        }
    }
    if {$problem eq {}} {
        lappend lengths $flops
        set detail [expr {[llength $hops] ? "through [join $hops {, }]" : "$flops flops"}]
        result "chains, chain $chain" 1 "scan_in\[$chain\] to $end, $detail"
    } else {
        result "chains, chain $chain" 0 "scan_in\[$chain\]: $problem"
    }
}
set missed {}
dict for {id inst} $scan_flops {
    if {![dict exists $visited $id]} {
        lappend missed [$inst getName]
    }
}
result "chains, every scan flop on a chain" [expr {[llength $missed] == 0}] \
    "[expr {[dict size $scan_flops] - [llength $missed]}] of [dict size $scan_flops] scan flops on the chains[expr {[llength $missed] ? ", first missed [lindex $missed 0]" : ""}]"

if {$failures} {
    say "FAIL, $failures items failed on $db_path"
    exit 1
}
say "PASS, $level on $db_path"
