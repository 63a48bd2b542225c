source $::env(FLOW_DIR)/open.tcl
source $::env(SDC)

# GLOBAL PLACEMENT
# Pins and macros are fixed by the floorplan. Timing-driven placement
# reweights the nets of the worst paths as the spread converges.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_figures global_place

write_db $::env(OUT)
