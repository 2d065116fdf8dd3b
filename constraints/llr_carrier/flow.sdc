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

# Hold the outputs that the top captures 20 ps past their minimum
# Flat timing splits hold at the mean of each register's early and late clock
# arrival, with no credit for the partition's own common clock path. At FF it
# read the partition's side of llr_* 10.9 ps short of the -50 ps minimum that
# the partition's own sign-off met with 8.2 ps to spare (run seventh_pass), so
# the flow repairs these outputs 20 ps beyond the budget.
foreach {pattern budget} $output_budget {
    if {$pattern in {sym_ready llr_*}} {
        set_output_delay {*}$outside -min [expr {[lindex $budget 0] - 20}] [get_ports -filter "direction == output" $pattern]
    }
}
