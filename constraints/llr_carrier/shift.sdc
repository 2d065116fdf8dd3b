# llr_carrier scan shift constraints

# Hold the reset bypass on, as the tester does while it shifts. scan_en stays
# free, so that the scan enable tree is timed from its port to every scan flop
# and clock gate, setup and hold, at the shift clock; the function paths are
# timed at the same 10 ns.
set_case_analysis 1 [get_ports test_mode]

set carrier_mode shift
source [expr {[info exists ::env(CARRIER_CONSTRAINTS)] ? $::env(CARRIER_CONSTRAINTS) : "constraints/llr_carrier"}]/carrier.tcl
