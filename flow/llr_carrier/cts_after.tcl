# After the clock tree

# Hang each window memory's clock pin on the leaf net of the register tree
# whose buffer lies nearest to the pin. Only the ungated tree counts: the walk
# from the clock net follows the tree's buffers (clkbuf_* and the balancing
# delaybuf_*) and stops at clock gates.
set block [ord::get_db_block]
proc carrier_leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst getFirstOutput] getNet]
            set next 0
            foreach sink [$output getITerms] {
                if {[$sink isInputSignal] && [string match BUF* [[[$sink getInst] getMaster] getName]]} {
                    set next 1
                }
            }
            if {$next} {
                lappend nets $output
            } else {
                lappend leaves [list $output {*}[$inst getLocation]]
            }
        }
    }
    return $leaves
}

foreach entry $::carrier_memory_clocks {
    lassign $entry pin root
    set leaves [carrier_leaf_nets $root]
    if {[llength $leaves] == 0} {
        error "cts_after: [$root getName] reaches no leaf buffer"
    }
    set box [$pin getBBox]
    set px [$box xMin]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    utl::info FLW 14 "cts_after: [[$pin getInst] getName]/clk on [$best getName],\
        [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from its buffer"
}

# Clock the registers in CARRIER_CLOCK_EARLY one tree level early
# Each entry's clock pin moves from its leaf net to the net that feeds the
# leaf buffer. u_read.solver_half launches the solver's longest paths, 137
# endpoints with 12 ps short to 49 ps to spare at SS, from a leaf 299.6 ps
# after the clock pin, while every path into it has 608 ps to spare and every
# hold from it 27.5 ps or more at FF (partition of 1bdf750). One level up
# arrived 35.9 ps earlier there.
if {![info exists ::env(CARRIER_CLOCK_EARLY)]} {
    error "cts_after: CARRIER_CLOCK_EARLY is not set"
}
foreach entry $::env(CARRIER_CLOCK_EARLY) {
    if {![regexp {^(.+)/([A-Za-z0-9_]+)$} $entry -> owner term]} {
        error "cts_after: cannot read the early clock pin '$entry' (register/pin)"
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
    }
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
        error "cts_after: no pin $owner/$term for the early clock '$entry'"
    }
    set pin [$inst findITerm $term]
    set leaf [$pin getNet]
    set driver ""
    foreach other [$leaf getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "cts_after: the clock net [$leaf getName] of $owner/$term has no buffer driving it"
    }
    set upper ""
    foreach other [$driver getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            set upper [$other getNet]
        }
    }
    if {$upper eq ""} {
        error "cts_after: the buffer [$driver getName] has no input net"
    }
    $pin disconnect
    $pin connect $upper
    utl::info FLW 16 "cts_after: $owner/$term from [$leaf getName] to [$upper getName]"
}

# Delay the clock of the gated branches named in CARRIER_CLOCK_DELAYS
# Each entry is a clock gate's clock pin and a count of tree buffers, put in
# a chain in front of that pin, next to it. The tree builder balances gated
# branches against the register tree coarsely: it clocked the solver's
# product registers 58 ps before the register that launches their 28-level
# path, which missed setup by 33.5 ps at SS (partition of d8fd387), while
# every path out of those registers to others kept 86 ps or more at SS and
# every hold into them 44 ps or more at FF.
if {![info exists ::env(CARRIER_CLOCK_DELAYS)]} {
    error "cts_after: CARRIER_CLOCK_DELAYS is not set"
}
set delay_buffer [lindex $::env(CTS_BUF_LIST) 0]
# The memories' clock pins moved above: estimate again, or the resizer stops
# with EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
set microns [$block getDbUnitsPerMicron]
foreach entry $::env(CARRIER_CLOCK_DELAYS) {
    if {![regexp {^(.+)/([A-Za-z0-9_]+):([0-9]+)$} $entry -> owner term count] || $count < 1} {
        error "cts_after: cannot read the clock delay '$entry' (gate/pin:count)"
    }
    set escaped [string map {[ \\[ ] \\]} $owner]
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
        set inst [$block findInst $escaped]
    }
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
        error "cts_after: no pin $owner/$term for the clock delay '$entry'"
    }
    set box [$inst getBBox]
    set location [list [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}]]
    for {set index 1} {$index <= $count} {incr index} {
        set net [[$inst findITerm $term] getNet]
        if {$net eq "NULL"} {
            error "cts_after: $owner/$term is on no net"
        }
        set name clkdelay_${index}_[string map {. _ / _ [ _ ] _} $owner]
        insert_buffer -buffer_cell $delay_buffer -net [$net getName] -load_pins [get_pins $escaped/$term] \
            -location $location -buffer_name $name -net_name ${name}_net
    }
    utl::info FLW 15 "cts_after: $count $delay_buffer in front of $owner/$term"
}

# Port budgets follow the built tree: read the constraints again, then
# repair setup and hold on the propagated clock, and legalize.
set ::clock_tree_built 1
if {![info exists ::env(CARRIER_FLOW_SDC)]} {
    error "cts_after: CARRIER_FLOW_SDC is not set"
}
source $::env(CARRIER_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
