# llr_carrier timing, shared by every mode

set constraints_dir [expr {[info exists ::env(CARRIER_CONSTRAINTS)] ? $::env(CARRIER_CONSTRAINTS) : "constraints/llr_carrier"}]
source $constraints_dir/budgets.tcl

# Clock
set period [dict get {func 889 shift 10000} $carrier_mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# Derate the window memory further because fakeram_256x64 has only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads of the top
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs from the top: symbols and configuration, reset, scan
foreach {pattern budget} $input_budget {
    set ports [get_ports -filter "direction == input" $pattern]
    if {$carrier_mode eq "shift"} {
        set budget [expr {[dict exists $shift_port_budget $pattern] ? [dict get $shift_port_budget $pattern] : $shift_budget}]
    }
    set_input_delay {*}$outside -min [lindex $budget 0] $ports
    set_input_delay {*}$outside -max [lindex $budget 1] $ports
}

# Outputs to the top: symbol credit, LLR beats, scan
foreach {pattern budget} $output_budget {
    set ports [get_ports -filter "direction == output" $pattern]
    if {$carrier_mode eq "shift"} {
        set budget [expr {[dict exists $shift_port_budget $pattern] ? [dict get $shift_port_budget $pattern] : $shift_budget}]
    }
    set_output_delay {*}$outside -min [lindex $budget 0] $ports
    set_output_delay {*}$outside -max [lindex $budget 1] $ports
}
