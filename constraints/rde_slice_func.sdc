# CLOCK
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The top's tree reaches the clock pin 225 ps after the top's port at SS,
# within 10 ps either way, in each of the four placed positions; the top's
# flat timing check holds each placed pin to this. Internal paths do not see
# it, and the port budgets below count from the registers, so it only sets
# absolute arrivals.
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
if {[info exists ::env(SCAN_EN_FREE)]} {
  # The flow leaves scan enable free, so that the shift paths get hold repair
  # at the function clock. Its setup paths belong to shift (10 ns).
  set_false_path -setup -from [get_ports scan_en]
} else {
  # Scan enable is low in function.
  set_case_analysis 0 [get_ports scan_en]
}

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SPINE CROSSINGS
# Both sides register every port, and the spine side takes 300 ps of each
# cycle. Budgets count from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival core_clk]

set block_inputs [get_ports {blk_valid blk_data[*] blk_mode blk_expected[*] blk_exponent[*] blk_flush}]
set result_inputs [get_ports {res_credit rst_n}]
set_input_delay {*}$spine -max 300 [concat $block_inputs $result_inputs]
set_input_delay {*}$spine -min 20 [concat $block_inputs $result_inputs]

set spine_outputs [get_ports {blk_credit res_valid res_data[*]}]
set_output_delay {*}$spine -max 300 $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$spine -max 300 $scan_inputs
set_input_delay {*}$spine -min 20 $scan_inputs
set_output_delay {*}$spine -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$spine -min 0 [get_ports {scan_out[*]}]
