source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# PARASITICS
# The routed database's own extraction, which reads as sign-off's does.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
source $::env(SDC)
report_figures eco_slew_before

# The top's flow repairs slew against the flow SDC's 280 ps before routing;
# routing stretched the scan_en net of the scan-in gates to 289 ps in top
# run 11. This round repairs slew and capacitance on the routed top against
# its own extraction, as the slice's slew round does (flow/eco_slew.tcl).
puts [format "top_eco_slew: %d slew violations before, worst slack %.1f ps" \
  [sta::max_slew_violation_count] [sta::max_slew_check_slack]]

proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# REPAIR
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) -verbose
# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    incr changed
  }
}
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::report_dir/eco_slew.congestion.rpt
puts "top_eco_slew: $changed cells new, resized, moved or reconnected"

# ROUTE
# Loaded again into the detailed router, run 11's routed top read 230
# spacing violations on clock nets that its own run had left at 0, and the
# router then stopped on a pin without an access point (DRT-1231) on a net
# that no repair had touched (top run 12). Once anything has changed, every
# signal and clock net therefore loses its wires and is routed again along
# its global route, as in the first detailed routing.
if {$changed} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "top_eco_slew: $cleared nets routed again"
  set top_layer $::env(TOP_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set drc_report $::report_dir/eco_slew.drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {[file size $drc_report] > 0} {
    error "top_eco_slew: detailed routing left violations, see $drc_report"
  }
}

write_db $::env(OUT)
