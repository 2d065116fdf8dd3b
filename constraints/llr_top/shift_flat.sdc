# llr_top scan shift mode for flat timing

# Hold the scan flops in shift and the reset bypass on
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with
# scan_en itself held, flat timing left 3,684 of the top's 6,769 registers
# and 3,272 of each partition's 3,927 unclocked. Holding the scan flops' SE
# pins instead leaves every clock gate timed. Sign-off reads shift.sdc and
# times gated registers itself.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] shift_clock.sdc]
