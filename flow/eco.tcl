source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# PARASITICS
# The routed database's own extraction, which reads as sign-off's does.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
source $::env(SDC)
report_figures eco_before
report_paths eco_before

# The flavours of a cell share its layout, so a cell is named without its
# Vt where changes are counted.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {}]
}

# Each cell's footprint, place and pin connections, to find what the repair
# touched. Pin swaps change connections alone.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [footprint [$inst getMaster]] [$inst getLocation] $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# VT SWAPS
# Every cell on a path within the margin takes the next faster flavour of
# itself. The flavours share footprint and pins, so no wire changes, and the
# extraction stays exact.
proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]]
}

# After the clock ECO has set every leaf's arrival, the cells that drive the
# clock network keep their flavour (HOLD_CLOCK_CELLS = 1): a faster clock
# buffer on a launch path would pull its leaf out of the slice's window.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set hold_clock_cells [expr {[info exists ::env(HOLD_CLOCK_CELLS)] && $::env(HOLD_CLOCK_CELLS)}]

set swaps 0
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $::env(SETUP_MARGIN)]
  set swapped [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
      if {$hold_clock_cells && [drives_clock $inst]} continue
      set faster [faster_master [$inst getMaster]]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      dict set swapped [$inst getName] 1
    }
  }
  puts [format "eco: round %d, %d paths within the margin, %d cells made faster" $round [llength $ends] [dict size $swapped]]
  incr swaps [dict size $swapped]
  if {![dict size $swapped]} break
}
report_figures eco_vt

# REPAIR
# What the swaps left is sized, and hold is repaired, with new routes.
global_route -start_incremental
# Rebuffering needs the global routes of the nets it splits, which a routed
# database no longer holds in full (RSZ-0074), so setup takes sizing, Vt and
# pin swaps only.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 20 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
# Only new and resized cells move in legalization, so that few nets lose
# their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [footprint [$inst getMaster]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized, moved or swapped cell loses its wires and is
# routed again, the nets it left included.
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
puts "eco: [dict size $touched] nets routed again"
# The incremental global route of a routed slice at 54% reports overflow on
# a few edges once the touched nets are added (GRT-0116 in slice run 9, with
# 105 nets); the detailed router then routes those nets against the real
# wires, and its violation count below decides.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::report_dir/[file rootname [file tail $::env(OUT)]].congestion.rpt

# ROUTE
if {[dict size $touched]} {
  set top_layer $::env(TOP_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set drc_report $::report_dir/[file rootname [file tail $::env(OUT)]].drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {[file size $drc_report] > 0} {
    error "eco: detailed routing left violations, see $drc_report"
  }
}

write_db $::env(OUT)
