# llr_top function constraints

# Clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the window buffer banks' delays and checks further because
# fakeram7_256x256 has only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_256x256]

# Port groups
set west_inputs [get_ports -filter "direction == input" sym*]
set west_outputs [get_ports -filter "direction == output" sym*]
set east_inputs [get_ports -filter "direction == input" harq_*]
set east_outputs [get_ports -filter "direction == output" harq_*]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $west_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $east_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_load 4 $west_outputs
set_load 10 $east_outputs
set_load 4 $test_outputs

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West symbol streams
set_input_delay {*}$outside -max 360 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 360 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East HARQ streams
set_input_delay {*}$outside -max 470 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 470 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# South test ports
# They carry no function traffic and take the west budget, so that the flow
# times and repairs the scan enable tree and the chain ends.
set_input_delay {*}$outside -max 360 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 360 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# Reset
# rst_n is asynchronous to clk and reaches only the two flops of u_reset_sync
# while test_mode is low. Bound its wire to one period and drop the hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
