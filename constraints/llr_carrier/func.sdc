# llr_carrier function constraints

# Hold scan shift and the reset bypass off, as in mission mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set carrier_mode func
source [expr {[info exists ::env(CARRIER_CONSTRAINTS)] ? $::env(CARRIER_CONSTRAINTS) : "constraints/llr_carrier"}]/carrier.tcl
