# Function constraints with the clock of carrier 3 held at 0

source [file join [file dirname [info script]] ../../../constraints/llr_top/func.sdc]

# Hold carrier 3's clock pin low
set_case_analysis 0 [get_pins u_carrier3/clk]
