# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Same source latency as in function, from the top's tree.
set slice_pin_latency_ps 225
set slice_pin_tolerance_ps 10
set_clock_latency -source $slice_pin_latency_ps [get_clocks core_clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models come with a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# Scan enable is high for the whole of shift.
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS
# In shift every port gets 40% of the period on the outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set inputs [get_ports {blk_valid blk_data[*] blk_mode blk_expected[*] blk_exponent[*] blk_flush res_credit rst_n scan_in[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {blk_credit res_valid res_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
