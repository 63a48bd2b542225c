# The routed top's netlist and its own extraction, for the clock trim's flat
# timing (flow/top_clock_trim_sta.tcl). Extraction drops the router's patches
# from the block, so this session never writes the database.
set ::no_timing 1
source $::env(FLOW_DIR)/open.tcl

write_verilog $::env(NETLIST)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)
