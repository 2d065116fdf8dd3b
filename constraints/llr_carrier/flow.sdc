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

# Hold the outputs that the top captures 30 ps past their minimum
# Sign-off counts an output's hold from its reference register's early clock
# arrival, flat timing from the mean of every register's early and late
# arrival, with the top's early-derated clock path ahead of the partition's.
# On the routed partition of run tenth_pass at FF, the reference register's
# early arrival came 10.7 ps before the mean (144.1 and 154.8 ps), and the
# earliest llr_* output changed 61.2 ps after the mean alone and 54.2 ps after
# it in flat timing. Sign-off read llr_* hold 22.4 ps above the -50 ps minimum
# of that run where flat timing read 3.8 ps below it, so the flow repairs these
# outputs 30 ps beyond the budget: -70 ps, as before the budget moved to -40.
foreach {pattern budget} $output_budget {
    if {$pattern in {sym_ready llr_*}} {
        set_output_delay {*}$outside -min [expr {[lindex $budget 0] - 30}] [get_ports -filter "direction == output" $pattern]
    }
}
