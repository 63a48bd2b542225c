source $::env(FLOW_DIR)/open.tcl
source $::env(SDC)

# ELECTRICAL REPAIR
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]
estimate_parasitics -placement
repair_design -verbose

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
check_setup -verbose
report_figures placed
report_paths placed
report_design_area

write_db $::env(OUT)
