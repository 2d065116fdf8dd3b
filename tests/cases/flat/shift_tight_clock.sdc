# Scan shift constraints with 10 ns of clock uncertainty

source [file join [file dirname [info script]] ../../../constraints/llr_top/shift.sdc]

# Leave no path of the shift clock enough time for setup or hold
set_clock_uncertainty -setup 10000 [get_clocks clk]
set_clock_uncertainty -hold 10000 [get_clocks clk]
