# Starting utilization check

proc fail {message} {
    puts "check_utilization: FAIL: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc read_block {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "cannot load $path: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$path holds no design"
    }
    return [list $db [$chip getBlock]]
}

proc area {box} {
    return [expr {double([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
}

# Read the settings
# openroad passes no arguments to a script, so they come from the environment.
set target [setting UTILIZATION_TARGET]
set tolerance [setting UTILIZATION_TOLERANCE]
set halo_um [setting UTILIZATION_HALO 2.0]

# Sum the scan-inserted standard-cell area
# Starting utilization is the standard-cell area of the scan-inserted
# synthesized netlist over the core area less the macros and their halos.
# Each flop counts at the area of the scan twin that the scan swap puts in.
puts "check_utilization: reading [setting UTILIZATION_SYNTH]"
lassign [read_block [setting UTILIZATION_SYNTH]] synth_db synth_block
set dbu [$synth_block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        set scan [$synth_db findMaster SDFHx1_ASAP7_75t_$flavour]
        if {$scan eq "NULL"} {
            fail "no scan twin for [$master getName]"
        }
        set master $scan
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
if {$cell_area <= 0} {
    fail "the synthesized netlist has no standard cells"
}

# Take the core less each macro with its halo, clipped to the core
puts "check_utilization: reading [setting UTILIZATION_LAYOUT]"
lassign [read_block [setting UTILIZATION_LAYOUT]] layout_db layout_block
set core [$layout_block getCoreArea]
set core_area [expr {[area $core] / $dbu / $dbu}]
if {$core_area <= 0} {
    fail "the layout has no core rows"
}
set halo [expr {round($halo_um * $dbu)}]
set boxes {}
set macro_area 0.0
set placed_area 0.0
foreach inst [$layout_block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        if {![$inst isPlaced]} {
            fail "macro [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend boxes [list \
            [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
            [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
        set macro_area [expr {$macro_area + [area $box]}]
    } elseif {![string match CORE_SPACER $type] && ![string match *DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    }
}

# Add the boxes up, less their pairwise overlaps (the halves are apart)
set blocked 0.0
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set blocked [expr {$blocked + double($x2 - $x1) * ($y2 - $y1)}]
}
for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $i] ax1 ay1 ax2 ay2
        lassign [lindex $boxes $j] bx1 by1 bx2 by2
        set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
        if {$width > 0 && $height > 0} {
            set blocked [expr {$blocked - double($width) * $height}]
        }
    }
}
set blocked [expr {$blocked / $dbu / $dbu}]
set free_area [expr {$core_area - $blocked}]
if {$free_area <= 0} {
    fail "macros and halos cover the core"
}
set utilization [expr {100.0 * $cell_area / $free_area}]

# Report beside sign-off's way of counting
puts [format "check_utilization: %.1f um2 of cells (%d flops at scan area) over %.1f um2 (core %.1f less %.1f of macros and %.1f um halos)" \
    $cell_area $flops $free_area $core_area $blocked $halo_um]
puts [format "check_utilization: starting utilization %.2f%%, target %.1f%% within %.1f points" $utilization $target $tolerance]
set reference [expr {100.0 * ($placed_area / $dbu / $dbu + $macro_area / $dbu / $dbu) / $core_area}]
puts [format "check_utilization: this layout's cells, taps and macros over the core (sign-off's basis) %.2f%%, for reference" $reference]
if {[info exists ::env(UTILIZATION_SIGNOFF)] && $::env(UTILIZATION_SIGNOFF) ne ""} {
    set report [open $::env(UTILIZATION_SIGNOFF)]
    set text [read $report]
    close $report
    if {[regexp {"utilisation_pct"\s*:\s*([0-9.eE+-]+)} $text -> figure]} {
        puts [format "check_utilization: sign-off's utilisation_pct %.2f%%, for reference" $figure]
    } else {
        puts "check_utilization: $::env(UTILIZATION_SIGNOFF) gives no utilisation_pct"
    }
}
if {abs($utilization - $target) > $tolerance} {
    fail [format "starting utilization %.2f%% is more than %.1f points from %.1f%%" $utilization $tolerance $target]
}
puts "check_utilization: PASS"
