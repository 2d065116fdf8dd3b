# llr_carrier flow constraints

# scan_en and test_mode stay free here, so the flow times the scan paths at the
# functional clock and repairs their hold. Sign-off holds them in func.sdc and shift.sdc.
set carrier_mode func
source [expr {[info exists ::env(CARRIER_CONSTRAINTS)] ? $::env(CARRIER_CONSTRAINTS) : "constraints/llr_carrier"}]/carrier.tcl

# scan_en and test_mode change only between scan modes, and rst_n reaches the
# registers directly only through the test-mode reset bypass. All three act at
# the 10 ns shift clock, so paths from them get eleven functional periods of
# setup, and their hold check stays at the launch edge. Without this, the reset
# bypass and the scan enable tree would be sized for 889 ps.
set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode rst_n}]
set_multicycle_path -hold 10 -from [get_ports {scan_en test_mode rst_n}]
