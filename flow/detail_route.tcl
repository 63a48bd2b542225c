set ::no_timing 1
source $::env(FLOW_DIR)/open.tcl

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $::report_dir/route.drc.rpt -droute_end_iter 64 -verbose 1

write_db $::env(OUT)
