# CLOCK
create_clock -name core_clk -period 909 [get_ports core_clk]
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
if {[info exists ::env(SCAN_EN_FREE)]} {
  # The flow leaves scan_en free, so that shift paths get hold repair at the function clock.
  # Their setup belongs to shift mode.
  set_false_path -setup -from [get_ports scan_en]
} else {
  # Function holds scan_en low, which closes the scan muxes and the scan_out gates.
  set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set ingress_in [get_ports {ing_valid ing_keep[*] ing_data[*]}]
set_input_delay {*}$outside -max 400 $ingress_in
set_input_delay {*}$outside -min 20 $ingress_in
set_output_delay {*}$outside -max 400 [get_ports ing_ready]
set_output_delay {*}$outside -min 0 [get_ports ing_ready]

set egress_out [get_ports {egr_valid egr_keep[*] egr_data[*]}]
set_output_delay {*}$outside -max 450 $egress_out
set_output_delay {*}$outside -min 0 $egress_out
set_input_delay {*}$outside -max 450 [get_ports egr_ready]
set_input_delay {*}$outside -min 20 [get_ports egr_ready]

# Scan ports keep 40% of the period in function too, although scan_en = 0 leaves them without live paths.
set scan_in_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 363.6 $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max 363.6 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# core_rst_n is asynchronous and only reaches the first synchronizer stage in u_reset. Bound it to one period and cut hold.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
