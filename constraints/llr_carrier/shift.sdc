# llr_carrier scan shift constraints

# Hold scan shift and the reset bypass on, as the tester does while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set carrier_mode shift
source [expr {[info exists ::env(CARRIER_CONSTRAINTS)] ? $::env(CARRIER_CONSTRAINTS) : "constraints/llr_carrier"}]/carrier.tcl
