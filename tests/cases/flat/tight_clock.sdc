# Function constraints with 400 ps of clock uncertainty

source [file join [file dirname [info script]] ../../../constraints/llr_top/func.sdc]

# Leave no path enough time for setup or hold
set_clock_uncertainty -setup 400 [get_clocks clk]
set_clock_uncertainty -hold 400 [get_clocks clk]
