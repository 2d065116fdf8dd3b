# Mode constraints for hand-off

set views_tag views_sdc
source [file join [file dirname [info script]] views_common.tcl]

set database [views_required VIEWS_DB]
set spef [views_required VIEWS_SPEF]
set constraints [views_required VIEWS_CONSTRAINTS]
set output [views_required VIEWS_SDC]
set mode [views_required VIEWS_MODE]
set period [views_required VIEWS_PERIOD]
set cases [views_required VIEWS_CASE_ANALYSIS]
set memories [views_setting VIEWS_MEMORIES]
set memory_report [views_setting VIEWS_MEMORY_REPORT]

# Load the layout at the slow and fast corners
# The SDC picks its reference register at the mean clock arrival of every
# corner that is loaded, as the flow's own constraints do.
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}
define_corners slow fast
views_read_liberty [views_required VIEWS_LIBS_SLOW] slow
views_read_liberty [views_required VIEWS_LIBS_FAST] fast
set block [views_read_db $database]
set name [$block getName]
views_progress "reading [views_input $spef]"
read_spef $spef

# Read the mode's constraints against the built tree and write them out
# at_mean_arrival names a reference register only once clock_tree_built is set;
# without it every port delay would count from the clock source.
set ::clock_tree_built 1
views_progress "reading [views_input $constraints] in $mode mode"
if {[catch {read_sdc $constraints} message]} {
    views_fail "cannot read $constraints: $message"
}
file mkdir [file dirname $output]
write_sdc -no_timestamp $output
views_progress "wrote $output"

# Read the written constraints back, one command a line
set channel [open $output]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set commands [split $text \n]

proc ports_of {command} {
    lmap {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {set port}
}

# Check the clock, its uncertainty and the case analysis
set clocks [lsearch -all -inline -regexp $commands {^create_clock }]
if {[llength $clocks] != 1 || ![regexp {\-period ([0-9.]+)} [lindex $clocks 0] -> written_period]} {
    views_fail "$output defines [llength $clocks] clocks, expected one"
}
if {abs($written_period - $period) > 0.001} {
    views_fail "$output has a clock period of $written_period ps, expected $period ps in $mode mode"
}
if {[llength [lsearch -all -regexp $commands {^set_propagated_clock }]] == 0} {
    views_fail "$output leaves the clock ideal"
}
foreach side {setup hold} {
    if {[llength [lsearch -all -regexp $commands "^set_clock_uncertainty -$side "]] == 0} {
        views_fail "$output has no $side uncertainty"
    }
}
foreach {port value} $cases {
    if {[lsearch -exact $commands "set_case_analysis $value \[get_ports {$port}\]"] < 0} {
        views_fail "$output does not hold $port at $value in $mode mode"
    }
}
foreach side {early late} {
    if {[llength [lsearch -all -regexp $commands "^set_timing_derate .*-$side "]] == 0} {
        views_fail "$output has no $side derate"
    }
}

# Check that every port but the clock has its delays, counted from a register
set delayed [dict create]
set unreferenced 0
foreach command $commands {
    if {![regexp {^set_(input|output)_delay } $command -> kind]} {
        continue
    }
    if {[string first -reference_pin $command] < 0} {
        incr unreferenced
    }
    foreach port [ports_of $command] {
        dict set delayed $port $kind
    }
}
set clock_ports [lmap command $clocks {ports_of $command}]
set missing {}
dict for {port direction} [views_block_ports $block] {
    if {$port in [join $clock_ports]} {
        continue
    }
    set expected [expr {$direction eq "INPUT" ? "input" : "output"}]
    if {![dict exists $delayed $port] || [dict get $delayed $port] ne $expected} {
        lappend missing $port
    }
}
if {[llength $missing]} {
    views_fail "[llength $missing] ports have no $mode-mode delay in $output: [join [lrange $missing 0 4] {, }]"
}
if {$unreferenced} {
    views_fail "$unreferenced port delays in $output count from the clock source, not from a register at the mean arrival"
}
views_progress "every port has its delay; clock $written_period ps; [join [lmap {port value} $cases {list $port=$value}] { }]"

# Count port paths through a memory
# The memories have only a typical view, so any such path would make the
# port's timing at SS and FF an estimate.
if {$memory_report ne ""} {
    set cells {}
    foreach pattern $memories {
        lappend cells {*}[get_cells -hierarchical -filter "ref_name =~ $pattern"]
    }
    if {[llength $cells] == 0} {
        views_fail "no instance of $memories in $name"
    }
    set pins [get_pins -of_objects $cells]
    set through 0
    foreach side {max min} {
        incr through [llength [find_timing_paths -from [all_inputs] -through $pins -path_delay $side -group_path_count 1]]
        incr through [llength [find_timing_paths -through $pins -to [all_outputs] -path_delay $side -group_path_count 1]]
    }
    file mkdir [file dirname $memory_report]
    set channel [open $memory_report w]
    puts $channel "memories [llength $cells]"
    puts $channel "port_paths_through_memories $through"
    close $channel
    views_progress "[llength $cells] memories, $through port paths through them"
}

views_progress "PASS $output"
