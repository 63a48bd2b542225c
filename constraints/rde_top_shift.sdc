# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift holds scan_en high, which opens every clock gate and holds the SRAM chip enables low.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port gets 40% of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set data_in [get_ports {ing_valid ing_keep[*] ing_data[*] egr_ready scan_in[*]}]
set_input_delay {*}$outside -max 4000 $data_in
set_input_delay {*}$outside -min 0 $data_in

set data_out [get_ports {ing_ready egr_valid egr_keep[*] egr_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 4000 $data_out
set_output_delay {*}$outside -min 0 $data_out

# RESET
# core_rst_n is asynchronous and only reaches the first synchronizer stage in u_reset. Bound it to one period and cut hold.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
