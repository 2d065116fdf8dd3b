# llr_top scan shift mode

# Hold scan shift and the reset bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] shift_clock.sdc]
