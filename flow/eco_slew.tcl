source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# PARASITICS
# The routed database's own extraction, which reads as sign-off's does.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
source $::env(SDC)
report_figures eco_slew_before

# Routing can stretch a net that the placement estimate kept under the
# slew limit: in slice run 9 one BUFx2 drove 45 fF over 107 um and nine pins
# read up to 348 ps at SS against 320. This round repairs slew and
# capacitance on the routed database against its own extraction, with the
# margin that the top's flow keeps, and routes only the nets it touched.
puts [format "eco_slew: %d slew violations before, worst slack %.1f ps" \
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
puts "eco_slew: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::report_dir/eco_slew.congestion.rpt

# ROUTE
if {[dict size $touched]} {
  set top_layer $::env(TOP_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set drc_report $::report_dir/eco_slew.drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {[file size $drc_report] > 0} {
    error "eco_slew: detailed routing left violations, see $drc_report"
  }
}

write_db $::env(OUT)
