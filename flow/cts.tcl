source $::env(FLOW_DIR)/open.tcl
source $::env(SDC)
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, which has 19.
set_wire_rc -clock -layer M5

# SCAN PORT BUFFERS
# The stitch joins the scan ports straight to the chains' ends, and sign-off
# wants a buffer between every switching port and its logic.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]] && ![string match "scan_out*" [$bterm getName]]} continue
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_[regsub -all {[][]} [$bterm getName] _]"]
  set box [$bterm getBBox]
  $buffer setLocation [expr {[$die xMax] - 6000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block "[$buffer getName]_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffer_net
  } else {
    # The port keeps its net, whose name the netlist gives the port, and the
    # logic moves to the new net. Moved the other way, the port's old net
    # kept the logic under the port's name, and the netlist looped the
    # buffer's output back to its input.
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $buffer_net
    [$buffer findITerm Y] connect $port_net
  }
}
global_connect

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, which
# lands them well apart from their registers. They are taken off the clock
# before the tree is built and hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}

# TREE
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -no_obstruction_aware

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer of its own. Hung on the leaf net nearest its pin,
# an SRAM landed up to 177 ps after the registers that capture its read data,
# because those fifth-level nets are long. The buffer's input therefore climbs
# the tree from that net, one level at a time, and stays on the level that
# lands the SRAM nearest 30 ps ahead of its capturing registers' mean. The
# buffer stands beside the driver of the net it takes, so the long wire to the
# SRAM hangs on the strong SRAM buffer and not on the tree.
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival_ps {pin} {
  sta::worst_slack -max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc try_candidate {buffer net fraction master sram_pin sram_clock} {
  lassign [center [[$net getFirstOutput] getInst]] driver_x driver_y
  lassign [$sram_pin getAvgXY] found pin_x pin_y
  $buffer setLocation [expr {int($driver_x + $fraction * ($pin_x - $driver_x))}] \
    [expr {int($driver_y + $fraction * ($pin_y - $driver_y))}]
  $buffer swapMaster [[ord::get_db] findMaster $master]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
  return [arrival_ps $sram_clock]
}

set ::clock_tree_built 1
source $::env(SDC)
estimate_parasitics -placement

# The bank SRAMs of channel k feed write-back bits 128k to 128k+127. The
# metadata SRAM feeds the metadata update and every lane's first select.
set capture_sum [dict create]
set capture_count [dict create]
foreach pin [all_registers -clock_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  set keys {}
  if {[regexp {^u_lanes\.write_row\[([0-9]+)\]} $name -> bit]} {
    lappend keys channel[expr {$bit / 128}] meta
  } elseif {[string match u_scheduler.meta_update_q* $name]} {
    lappend keys meta
  }
  if {![llength $keys]} continue
  set arrival [arrival_ps $pin]
  foreach key $keys {
    if {![dict exists $capture_sum $key]} {
      dict set capture_sum $key 0.0
    }
    dict set capture_sum $key [expr {[dict get $capture_sum $key] + $arrival}]
    dict incr capture_count $key
  }
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach pin $sram_pins {
  set sram [$pin getInst]
  set key [expr {[regexp {u_bank[01]_ram([0-9])} [$sram getName] -> channel] ? "channel$channel" : "meta"}]
  set target [expr {[dict get $capture_sum $key] / [dict get $capture_count $key] - 30.0}]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set leaf 0
    foreach load [[$output getNet] getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} continue
    lassign [center $inst] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer for [$sram getName]"
  }

  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  set sram_clock [get_pins "[$sram getName]/clk"]
  incr index

  # Climb with the buffer beside each driver, then try the last two levels
  # with the buffer part of the way to the SRAM and as a BUFx8, which land it
  # a little later.
  set net [[$best findITerm A] getNet]
  set climbed {}
  set candidates {}
  while {$net ne "NULL"} {
    set arrival [try_candidate $buffer $net 0.0 BUFx12f_ASAP7_75t_L $pin $sram_clock]
    lappend climbed $net
    lappend candidates [list $arrival $net 0.0 BUFx12f_ASAP7_75t_L]
    if {$arrival < $target - 10.0} break
    set net [parent_net $net]
  }
  foreach net [lrange $climbed end-1 end] {
    foreach {fraction master} {0.0 BUFx8_ASAP7_75t_L 0.33 BUFx12f_ASAP7_75t_L 0.67 BUFx12f_ASAP7_75t_L} {
      lappend candidates [list [try_candidate $buffer $net $fraction $master $pin $sram_clock] \
        $net $fraction $master]
    }
  }

  set chosen [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs([lindex $candidate 0] - $target) < abs([lindex $chosen 0] - $target)} {
      set chosen $candidate
    }
  }
  lassign $chosen arrival net fraction master
  set arrival [try_candidate $buffer $net $fraction $master $pin $sram_clock]
  puts [format "cts: %s on %s by %s at %.2f of the way, %.1f ps for %.1f (%d levels tried)" \
    [$sram getName] [$net getName] $master $fraction $arrival $target [llength $climbed]]
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# PORT BUDGETS AGAINST THE BUILT TREE
set ::clock_tree_built 1
source $::env(SDC)
estimate_parasitics -placement
report_figures cts_built
report_clock_latency -scenes slow > $::report_dir/cts.latency.rpt

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_figures cts
report_paths cts
report_clock_skew -scenes slow > $::report_dir/cts.skew.rpt
report_clock_latency -scenes slow >> $::report_dir/cts.latency.rpt
report_clock_latency -scenes fast >> $::report_dir/cts.latency.rpt

write_db $::env(OUT)
