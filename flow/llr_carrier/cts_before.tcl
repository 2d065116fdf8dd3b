# Before the clock tree

# Clock wires run on M5, whose resistance is well under the platform's
# default estimate, so the tree builder sizes the tree for M5.
set_wire_rc -clock -layer M5

# Take the window memories' clock pins off the clock net. The tree builder
# would otherwise give the two macros a tree of their own, clocked well ahead
# of the registers around them; cts_after.tcl hangs them on the register tree.
set ::carrier_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "cts_before: [$inst getName] has no connected clk pin"
    }
    lappend ::carrier_memory_clocks [list $pin [$pin getNet]]
    $pin disconnect
    utl::info FLW 13 "cts_before: [$inst getName]/clk taken off [[lindex $::carrier_memory_clocks end 1] getName]"
}
if {[llength $::carrier_memory_clocks] == 0} {
    error "cts_before: no memory found"
}
