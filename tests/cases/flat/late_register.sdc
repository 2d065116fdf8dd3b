# Function constraints with late boundary registers in carrier 1

source [file join [file dirname [info script]] ../../../constraints/llr_top/func.sdc]

# Slow the clock buffer of carrier 1's first symbol register
# Twenty times its own delay puts that register and its neighbours on the same
# leaf several hundred ps after the mean, far outside the 30 ps window.
set register_clock [get_pins {u_carrier1/sym_i_q[0]$_DFF_P_/CLK}]
set clock_driver [get_pins -of_objects [get_nets -of_objects $register_clock] -filter "direction == output"]
set_timing_derate -early 20 [get_cells -of_objects $clock_driver]
set_timing_derate -late 20 [get_cells -of_objects $clock_driver]
