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

# Every net on a new, resized or moved cell loses its wires and is routed
# again, the nets it left included.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  if {[dict exists $before $name]} {
    foreach {pin net_name} [lindex [dict get $before $name] 2] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched $net_name $net
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "top_eco_slew: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::report_dir/eco_slew.congestion.rpt

# ROUTE
# The tree builder's double-spacing rules on 72 clock nets made the detailed
# router read 230 spacing violations on the reloaded routed top and then
# stop (DRT-1231, top run 12); with the rules cleared it reads none (top run
# 14). The clock nets keep their wires, and sign-off holds them to the LEF's
# spacing, not to those rules.
if {[dict size $touched]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "top_eco_slew: non-default rules cleared on $cleared nets"
  set top_layer $::env(TOP_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set drc_report $::report_dir/eco_slew.drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {[file size $drc_report] > 0} {
    error "top_eco_slew: detailed routing left violations, see $drc_report"
  }
}

write_db $::env(OUT)
