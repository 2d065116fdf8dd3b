# llr_top scan shift mode for flat timing

# As shift.sdc: the reset bypass on and scan_en free, so that flat timing
# times the scan enable tree of the top and of each partition from the top's
# port, and every clock gate passes the clock.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] shift_clock.sdc]
