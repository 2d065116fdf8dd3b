# llr_top scan shift mode

# Hold the reset bypass on. scan_en stays free, so that the scan enable tree is
# timed from its port to every scan flop and clock gate, setup and hold, at
# the shift clock; the function paths are timed at the same 10 ns.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] shift_clock.sdc]
