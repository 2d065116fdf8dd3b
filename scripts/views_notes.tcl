# Notes on the hand-off views

set views_tag views_notes
source [file join [file dirname [info script]] views_common.tcl]

foreach name {VIEWS_OUT VIEWS_WORK VIEWS_RULES VIEWS_ROOT VIEWS_CARRIER_RESULTS VIEWS_TOP_RESULTS VIEWS_CARRIER_ABSTRACT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        views_fail "$name is not set"
    }
}
set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
set root $::env(VIEWS_ROOT)
set results [dict create llr_carrier $::env(VIEWS_CARRIER_RESULTS) llr_top $::env(VIEWS_TOP_RESULTS)]
set abstract $::env(VIEWS_CARRIER_ABSTRACT)
set corners {ss SS tt TT ff FF}
set abstract_names {ss slow tt typ ff fast}
set memories {llr_carrier fakeram_256x64 llr_top fakeram7_256x256}

# Name a file from the project's root where it lies below it
proc shown {path} {
    set path [file normalize $path]
    set base [file normalize $::root]/
    if {[string first $base $path] == 0} {
        return [string range $path [string length $base] end]
    }
    return $path
}

proc digest {path} {
    if {![file isfile $path]} {
        views_fail "missing $path"
    }
    string range [lindex [exec sha256sum $path] 0] 0 15
}

# Read a key and value file of a view step
proc facts {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        views_fail "missing or empty $path"
    }
    set channel [open $path]
    set facts [dict create]
    foreach line [split [read $channel] \n] {
        if {[llength $line] >= 2} {
            dict set facts [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $channel
    return $facts
}

# Lay rows out in columns
proc table {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set width [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    set lines {}
    foreach row $rows {
        set line ""
        foreach cell $row width $widths {
            append line [format "%-*s  " $width $cell]
        }
        lappend lines [string trimright $line]
    }
    return [join $lines \n]
}

# Add a paragraph and a blank line
proc paragraph {text} {
    lappend ::lines [views_wrap $text 78] ""
}

# Check that every view is there
set rows [list [list View Source Corner]]
foreach level {llr_carrier llr_top} {
    set database [dict get $results $level]/6_final.odb
    set files [list $level/$level.gds $level/$level.lef]
    foreach {corner label} $corners {
        lappend files $level/${level}_$corner.lib
    }
    lappend files $level/$level.v $level/$level.spef $level/${level}_func.sdc $level/${level}_shift.sdc
    foreach file $files {
        if {![file isfile $out/$file] || [file size $out/$file] == 0} {
            views_fail "missing or empty view $out/$file"
        }
    }
    lappend rows [list $level/$level.gds "6_final.gds of the flow, copied" all]
    if {$level eq "llr_carrier"} {
        lappend rows [list $level/$level.lef "llr_carrier.lef of make top-abstract, copied" all]
    } else {
        lappend rows [list $level/$level.lef "write_abstract_lef on 6_final.odb, with the keep-out on M1 to M5" all]
    }
    foreach {corner label} $corners {
        set facts [facts $work/$level/lib_$corner.txt]
        set pvt "$label, [dict get $facts voltage] V, [format %.0f [dict get $facts temperature]] C"
        if {$level eq "llr_carrier"} {
            lappend rows [list $level/${level}_$corner.lib "llr_carrier_[dict get $abstract_names $corner].lib of make top-abstract, copied" $pvt]
        } else {
            lappend rows [list $level/${level}_$corner.lib "write_timing_model on 6_final.odb and 6_final.spef, func mode" $pvt]
        }
    }
    lappend rows [list $level/$level.v "6_final.v of the flow, copied" all]
    lappend rows [list $level/$level.spef "6_final.spef of the flow, copied" "SS, TT and FF"]
    foreach mode {func shift} {
        lappend rows [list $level/${level}_$mode.sdc "constraints/$level/$mode.sdc read on 6_final.odb, written out" "$mode mode"]
    }
}

# Write the sources
set lines {}
lappend lines "Ubrique-LLR hand-off views" ""
paragraph "make views wrote these files from the final databases below and checked
    each one as it was written. The logs of every step are in work/."
lappend lines "Sources" ""
set sources [list [list Level Database sha256]]
foreach level {llr_carrier llr_top} {
    set database [dict get $results $level]/6_final.odb
    lappend sources [list $level [shown $database] [digest $database]]
}
lappend lines [table $sources] ""
paragraph "The partition's LEF and Liberty are those of make top-abstract in
    [shown $abstract], which the top was placed, routed and signed off against.
    That folder's copy of 6_final.odb has the same content as the partition
    database above."
lappend lines "Views" ""
lappend lines [table $rows] ""

# Describe the extraction and the modes
lappend lines "Extraction" ""
paragraph "The kit has one set of extraction rules ([file tail [lindex $::env(VIEWS_RULES) 0]]),
    so the flow extracts one SPEF for each level, and every corner's Liberty was
    written from it."
lappend lines "Modes" ""
paragraph "Each SDC was read on the routed database with its clock tree and written
    out whole, so it sources nothing. Port delays count from the clock pin of
    the register nearest the mean clock arrival at SS and FF (-reference_pin).
    The Liberty views are in function mode. Scan shift is timed in each level's
    own sign-off."

# Mark the estimates
set figures [list [list View "Insertion min, max (ps)" "Setup (ps)" "Hold (ps)" "Clock to output (ps)" ""]]
foreach level {llr_carrier llr_top} {
    foreach {corner label} $corners {
        set facts [facts $work/$level/lib_$corner.txt]
        set mark [expr {$corner eq "tt" ? "" : "estimate"}]
        lappend figures [list ${level}_$corner.lib \
            [format "%.1f, %.1f" [dict get $facts min_clock_tree_path] [dict get $facts max_clock_tree_path]] \
            [format %.1f [dict get $facts setup_rising]] [format %.1f [dict get $facts hold_rising]] \
            [format %.1f [dict get $facts rising_edge]] $mark]
    }
}
set through {}
set paths 0
foreach level {llr_carrier llr_top} {
    set facts [facts $work/$level/memory_paths.txt]
    set count [dict get $facts port_paths_through_memories]
    incr paths $count
    lappend through "$count in $level ([dict get $facts memories] [dict get $memories $level] instances)"
}
lappend lines "Memories" ""
set text "fakeram_256x64 and fakeram7_256x256 have only a typical view, which the
    flow and these views use at every corner with a 10% cell derate."
if {$paths == 0} {
    append text " No port path of either level runs through a memory's own arcs in
        function mode: the views step counted [join $through { and }]."
} else {
    append text " Some port paths run through a memory's own arcs in function mode
        (the views step counted [join $through { and }]), so those ports' arcs
        rest on the typical memory model at SS and FF."
}
append text " The clock trees of both levels drive the memories' clock pins, whose load
    comes from the typical view, so every SS and FF figure below rests on the
    typical memory models and is marked as an estimate. TT is the memories' own
    corner."
paragraph $text
foreach level {llr_carrier llr_top} {
    set facts [facts $work/$level/gds.txt]
    if {[dict get $facts empty_cells] ne "none"} {
        paragraph "The GDS of $level holds [join [dict get $facts empty_cells] {, }] as an
            empty cell, because the kit has no layout of it. Integration merges the
            memory layout."
    }
}
paragraph "Figures of the Liberty views: the worst arc of each kind, and the clock
    to output at the smallest load of its table."
lappend lines [table $figures] ""

# Describe the keep-out
set channel [open [dict get $results llr_top]/keepout.box]
lassign [read $channel] x0 y0 x1 y1
close $channel
lappend lines "Monitor keep-out" ""
paragraph "The keep-out of llr_top is the square from ($x0, $y0) to ($x1, $y1) um,
    halo included. The database blocks cells and M1 to M5 over it, and
    llr_top.lef carries the square as an obstruction on M1 to M5 of its own.
    Top signals cross it on M6 and M7, and the M8 and M9 supply grid passes
    over it, so the abstract obstructs M6 to M9 there as over the rest of the
    block."

set channel [open $out/notes.txt w]
puts -nonewline $channel [join $lines \n]
close $channel
views_progress "PASS $out/notes.txt, [expr {[llength $rows] - 1}] views"
