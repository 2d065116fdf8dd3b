# Bad case for the scan shift: one flop left out of a chain

# Feed the SI of the flop in the middle of chain 0 from the net that feeds the
# flop before it, so that chain 0 is one flop shorter than its chain file says
# and its output has the other polarity. Writes the netlist to CASE_OUT.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Read chain 0 from the chain file
set table [open $::env(CASE_CHAINS)]
gets $table header
set order {}
while {[gets $table line] >= 0} {
    lassign [split $line \t] chain position name
    if {$chain == 0} {
        lappend order $name
    }
}
close $table
set middle [expr {[llength $order] / 2}]
set skipped [$block findInst [lindex $order [expr {$middle - 1}]]]
set flop [$block findInst [lindex $order $middle]]
if {$skipped eq "NULL" || $flop eq "NULL"} {
    error "skip_flop: chain 0 flops of $::env(CASE_CHAINS) are not in $::env(CASE_DB)"
}

# Bypass the flop before the middle
set net [[$skipped findITerm SI] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $net
puts "skip_flop: [$flop getName] now takes SI from [$net getName], leaving out [$skipped getName]"
write_verilog $::env(CASE_OUT)
