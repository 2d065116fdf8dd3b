# Bad case for the SDC views: a clock and the function-mode case analysis only

# No port gets a delay, so the SDC step must fail on every port.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
