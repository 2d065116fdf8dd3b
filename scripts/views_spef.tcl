# Extracted parasitics for hand-off

set views_tag views_spef
source [file join [file dirname [info script]] views_common.tcl]

set database [views_required VIEWS_DB]
set source [views_required VIEWS_SPEF_FROM]
set output [views_required VIEWS_SPEF]

# Copy the flow's extraction
set block [views_read_db $database]
set name [$block getName]
views_progress "copying [views_input $source]"
file mkdir [file dirname $output]
file copy -force $source $output

# Check the header, the ports and the net count
set channel [open $output]
set design ""
set ports {}
set nets 0
set section header
while {[gets $channel line] >= 0} {
    switch -glob -- $line {
        {\*DESIGN *} {
            regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
        }
        {\*PORTS*} {
            set section ports
        }
        {\*D_NET *} {
            set section nets
            incr nets
        }
        default {
            if {$section eq "ports" && [regexp {^(\S+)\s+[IOB](\s|$)} $line -> port]} {
                lappend ports $port
            }
        }
    }
}
close $channel
if {$design ne $name} {
    views_fail "$output is the extraction of '$design', not $name"
}
set expected [dict size [views_block_ports $block]]
if {[llength $ports] != $expected} {
    views_fail "$output lists [llength $ports] ports, $name has $expected signal ports"
}
if {$nets == 0} {
    views_fail "$output holds no nets"
}
views_progress "$design, [llength $ports] ports, $nets nets"

# Annotate the layout and find drivers with loads but no parasitics
# Drivers without loads (unread inputs, clock-tree load cells, unused memory
# outputs) have nothing to annotate and pass.
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}
views_read_liberty [views_required VIEWS_LIBS]
if {[catch {read_spef $output} message]} {
    views_fail "cannot read $output: $message"
}
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set text [split $text \n]
if {![regexp {Found ([0-9]+) unannotated drivers} [join $text " "] -> unannotated]} {
    views_fail "report_parasitic_annotation printed no count of unannotated drivers"
}
if {![regexp {Found ([0-9]+) partially unannotated drivers} [join $text " "] -> partial] || $partial > 0} {
    views_fail "[expr {[info exists partial] ? $partial : {an unknown number of}}] drivers are annotated only in part"
}
set loaded {}
foreach line $text {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} {
        continue
    }
    set term [$block findITerm $driver]
    if {$term eq "NULL"} {
        set term [$block findBTerm $driver]
    }
    if {$term eq "NULL"} {
        views_fail "report_parasitic_annotation names $driver, which is no pin or port of $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [expr {[$iterm getIoType] eq "INPUT"}]
    }
    foreach bterm [$net getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    if {$loads > 0} {
        lappend loaded $driver
    }
}
if {[llength $loaded]} {
    views_fail "[llength $loaded] drivers with loads have no parasitics in $output: [join [lrange $loaded 0 4] {, }]"
}
views_progress "PASS $output, $unannotated drivers without parasitics, none of them with a load"
