# Verilog netlist for hand-off

set views_tag views_netlist
source [file join [file dirname [info script]] views_common.tcl]

set database [views_required VIEWS_DB]
set source [views_required VIEWS_NETLIST_FROM]
set output [views_required VIEWS_NETLIST]
set scratch [views_required VIEWS_SCRATCH]
set macros [views_required VIEWS_MACROS]

set block [views_read_db $database]
set name [$block getName]
views_progress "copying [views_input $source]"
file mkdir [file dirname $output]
file copy -force $source $output

# Write the netlist again from the database
# The flow writes it without taps, fillers and other cells that have no signal pin.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {$signals == 0 || [views_matches [$master getType] {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}]} {
            lappend physical [$master getName]
        }
    }
}
file mkdir [file dirname $scratch]
write_verilog -remove_cells $physical $scratch

# Compare the two
set channel [open $output]
set handed [read $channel]
close $channel
set channel [open $scratch]
set written [read $channel]
close $channel
if {$handed ne $written} {
    views_fail "$output differs from the netlist of $database (written to $scratch)"
}

# Count modules, ports and macros
set modules [regexp -all -line -inline {^module (\S+)} $handed]
if {[llength $modules] != 2 || [lindex $modules 1] ne $name} {
    views_fail "$output holds modules [lmap {line module} $modules {set module}], expected $name alone"
}
set counts {}
foreach {master expected} $macros {
    set found [regexp -all -line "^\\s*$master\\s" $handed]
    if {$found != $expected} {
        views_fail "$output has $found instances of $master, expected $expected"
    }
    lappend counts "$found $master"
}
set instances 0
foreach inst [$block getInsts] {
    incr instances [expr {[[$inst getMaster] getName] ni $physical}]
}
set ports [dict size [views_block_ports $block]]
views_progress "PASS $output, module $name with $ports ports and $instances instances, [join $counts {, }]"
