source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# PARASITICS
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
source $::env(SDC)
report_figures clock_eco_before

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# SINKS
# Flops are grouped by the leaf buffer that drives them. The registers that
# capture an SRAM's read data carry the key of that SRAM's channel.
proc capture_key {name} {
  if {[regexp {^u_lanes\.write_row\[([0-9]+)\]} $name -> bit]} {
    return channel[expr {$bit / 128}]
  }
  if {[string match u_scheduler.meta_update_q* $name]} {
    return meta
  }
  return ""
}

set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  set name [string map {\\ {}} [$inst getName]]
  set slack ""
  foreach data_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $data_pin lib_pin_name] eq "D"} {
      set slack [get_property $data_pin slack_max]
    }
  }
  dict lappend leaves $leaf [list [arrival $pin] [capture_key $name] $slack $pin]
}

set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set key [expr {[regexp {u_bank[01]_ram([0-9])} $name -> channel] ? "channel$channel" : "meta"}]
  set pin [get_pins $name/clk]
  set slack 1e9
  foreach output [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set slack [expr {min($slack, [get_property $output slack_max])}]
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  dict set srams $name [list $key [arrival $pin] $slack [$driver getInst]]
}

# TARGETS
# Every sink of the slice must fall inside one window ending at the latest
# flop. The SRAMs are the earliest sinks and move up to the window's floor.
# Their read paths have little setup slack, so each register that captures
# read data moves at least as far as its SRAMs, less the slack it can give,
# but never past the latest flop.
#
# Delay comes as BUFx2 chains ahead of each leaf buffer and each SRAM
# buffer, so the strong buffer still drives its sinks. A changed net loses
# its extracted parasitics, so the chains are sized from steps measured on
# an extracted trial of this stage: each BUFx2 adds 26 ps at SS, and the
# first one ahead of a BUFx12f adds 40 ps.
set window $::env(CLOCK_WINDOW)
set keep $::env(SETUP_KEEP)
set step 26.0
set latest -1e9
dict for {leaf sinks} $leaves {
  foreach sink $sinks {
    set latest [expr {max($latest, [lindex $sink 0])}]
  }
}
set floor [expr {$latest - $window}]

proc chain_delay {master count} {
  if {$count == 0} {
    return 0.0
  }
  set first [expr {[string match BUFx12f* $master] ? 40.0 : $::step}]
  return [expr {$first + ($count - 1) * $::step}]
}

# A chain moves an SRAM by whole steps. Where the first step would carry it
# further past the floor than its read paths have slack, the SRAM's own
# buffer instead takes the strongest smaller drive of its flavour that
# brings it to within 2 ps of the floor, timed on the extracted wires (the
# window keeps 8 ps of the plan's 60 for the estimate), and the chain is
# used only if none does. In the third clean rebuild one SRAM lay 4.8 ps
# under the floor with -1.9 ps of read slack, and a BUFx2 moved it 31 ps
# (runs/clean-03-make-signoff.rst).
set smaller_drives {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f}
set smaller_drive_tolerance 2.0
set resized [dict create]
proc smaller_drive {name time floor buffer} {
  set master [[$buffer getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
    return ""
  }
  set index [lsearch -exact $::smaller_drives $drive]
  if {$index < 0} {
    return ""
  }
  set pin [get_pins $name/clk]
  foreach candidate [lrange $::smaller_drives [expr {$index + 1}] end] {
    replace_cell [$buffer getName] $candidate$flavour
    set arrival [arrival $pin]
    if {$arrival >= $floor - $::smaller_drive_tolerance} {
      set slew [get_property $pin slew_max]
      replace_cell [$buffer getName] $master
      return [list $candidate$flavour [expr {$arrival - $time}] $slew]
    }
  }
  replace_cell [$buffer getName] $master
  return ""
}

set sram_count [dict create]
set key_shift [dict create]
dict for {name fields} $srams {
  lassign $fields key time slack buffer
  set master [[$buffer getMaster] getName]
  set count 0
  while {$time + [chain_delay $master $count] < $floor} {
    incr count
  }
  set shift [chain_delay $master $count]
  if {$count > 0 && $time + $shift - $floor > $slack} {
    set choice [smaller_drive $name $time $floor $buffer]
    if {$choice ne ""} {
      lassign $choice drive shift slew
      set count 0
      dict set resized [$buffer getName] [list $buffer $drive]
      puts [format "clock_eco: %s takes %s for its buffer, %.1f ps later, slew %.1f ps" $name $drive $shift $slew]
    }
  }
  dict set sram_count $name $count
  if {![dict exists $key_shift $key] || $shift > [dict get $key_shift $key]} {
    dict set key_shift $key $shift
  }
  puts [format "clock_eco: %s at %.1f ps, read slack %.1f ps, %d buffers for %.1f ps" $name $time $slack \
    $count $shift]
}

set leaf_count [dict create]
dict for {leaf sinks} $leaves {
  set earliest 1e9
  set leaf_latest -1e9
  set capture_shift 0.0
  foreach sink $sinks {
    lassign $sink time key slack
    set earliest [expr {min($earliest, $time)}]
    set leaf_latest [expr {max($leaf_latest, $time)}]
    if {$key ne "" && $slack ne ""} {
      set capture_shift [expr {max($capture_shift, [dict get $key_shift $key] - ($slack - $keep))}]
    }
  }
  set count [expr {$earliest < $floor ? int(ceil(($floor - $earliest) / $step)) : 0}]
  set room [expr {int(floor(($latest + 3.0 - $leaf_latest) / $step))}]
  set wanted [expr {int(ceil($capture_shift / $step - 0.2))}]
  if {$wanted > $room} {
    puts [format "clock_eco: %s takes %d buffers, %.1f ps short of its SRAMs" [$leaf getName] $room \
      [expr {$capture_shift - $room * $step}]]
  }
  dict set leaf_count $leaf [expr {max($count, min($wanted, $room))}]
}

proc add_delay {inst count} {
  set location [center $inst]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$inst getName]/A] \
      -location $location -buffer_name clk_eco_delay
  }
  return $count
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

global_route -start_incremental
set added 0
dict for {leaf count} $leaf_count {
  incr added [add_delay $leaf $count]
}
dict for {name fields} $srams {
  incr added [add_delay [lindex $fields 3] [dict get $sram_count $name]]
}
dict for {name fields} $resized {
  replace_cell $name [lindex $fields 1]
}
puts "clock_eco: $added delay buffers"

# PLACEMENT
# Only the new buffers move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE
# Every net on a new buffer loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name fields} $resized {
  foreach iterm [[lindex $fields 0] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock_eco: [dict size $touched] nets routed again"
# As in the ECO rounds, the detailed router's violation count decides, not
# the global router's overflow on a routed slice.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::report_dir/clock_eco.congestion.rpt
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $::report_dir/clock_eco.drc.rpt -droute_end_iter 64 -verbose 1
if {[file size $::report_dir/clock_eco.drc.rpt] > 0} {
  error "clock_eco: detailed routing left violations, see $::report_dir/clock_eco.drc.rpt"
}

write_db $::env(OUT)
