source [file join [file dirname [info script]] rde_top_func.sdc]

# SHIFT HOLD
# The flow repairs one mode. The shift mode gives the data inputs no hold
# budget (0 ps against 20 ps in function), so the flow repairs hold against
# that, which covers both modes.
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_keep[*] ing_data[*] egr_ready}]

# ROUTED SLEW
# One buffered select net of top run 6 (a BUFx10 into 105 loads of the egress
# packing) read 156 ps of slew at its far loads in the placement estimate and
# 363 ps in the routed extraction, with about 120 ps at the driver in both: the
# routed tree over 105 pins is long and resistive, which the estimate misses. The
# flow therefore splits every data net to 32 loads at most, and repairs slew
# against 280 ps, so that routed nets keep 40 ps under the 320 ps limit.
set_max_fanout 32 [current_design]
set_max_transition 280 [current_design]
