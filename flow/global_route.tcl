source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
source $::env(SDC)
set_wire_rc -clock -layer M5

# LAYERS
# Signals use M2 up to the level's top layer, the clock starts at M4.
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $::report_dir/grt.congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
report_figures grt_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file $::report_dir/grt.incremental.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_figures grt
report_paths grt

write_db $::env(OUT)
