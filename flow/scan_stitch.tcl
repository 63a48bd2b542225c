set ::no_timing 1
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set chain_count $::env(SCAN_CHAINS)
set blocks [expr {[info exists ::env(SCAN_BLOCKS)] ? $::env(SCAN_BLOCKS) : ""}]
set lockup_master [expr {[info exists ::env(SCAN_LOCKUP_CELL)] ? [$db findMaster $::env(SCAN_LOCKUP_CELL)] : "NULL"}]
set gate_master [expr {[info exists ::env(SCAN_OUT_GATE_CELL)] ? [$db findMaster $::env(SCAN_OUT_GATE_CELL)] : "NULL"}]
set enable_net [$block findNet scan_en]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net on an instance pin or port, made if the pin is open.
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Moves a port or block pin off its old net, which goes with its tie cell if
# nothing else reads it (the RTL ties open scan pins to 0).
proc reconnect {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    set readers 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    incr readers [llength [$old getBTerms]]
    if {$readers == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
}

proc add_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}[center $near]
  $inst setPlacementStatus PLACED
  return $inst
}

# FLOPS IN PLACEMENT ORDER
# A serpentine over bands 5 um high, cut into equal runs, gives each chain
# one compact region.
set band 5000
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  lassign [center $inst] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

# CHAINS
for {set i 0} {$i < $chain_count} {incr i} {
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  set run {}
  foreach entry [lrange $flops [expr {$i * $per_chain}] [expr {($i + 1) * $per_chain - 1}]] {
    lappend run [lindex $entry 2]
  }

  # Start the run at the end nearer its scan input.
  if {[llength $run] > 1} {
    lassign [center $scan_in] port_x port_y
    lassign [center [lindex $run 0]] head_x head_y
    lassign [center [lindex $run end]] tail_x tail_y
    if {abs($tail_x - $port_x) + abs($tail_y - $port_y) < abs($head_x - $port_x) + abs($head_y - $port_y)} {
      set run [lreverse $run]
    }
  }

  set net [net_of $scan_in "scan_in_$i"]
  set clock_net "NULL"
  set k 0
  foreach flop $run {
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN] "scan_chain_${i}_$k"]
    set clock_net [[$flop findITerm CLK] getNet]
    incr k
  }

  # Hardened blocks follow the level's own flops, each behind a lock-up
  # latch that holds the data for the half cycle of skew between them.
  set count 0
  foreach name $blocks {
    set inst [$block findInst $name]
    set block_in [$inst findITerm "scan_in\[$i\]"]
    if {$clock_net ne "NULL"} {
      set latch [add_cell $lockup_master "scan_lockup_${i}_$count" $block_in]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $clock_net
      set net [odb::dbNet_create $block "scan_lockup_${i}_${count}_q"]
      [$latch findITerm Q] connect $net
    }
    reconnect $block_in $net
    set net [net_of [$inst findITerm "scan_out\[$i\]"] "scan_block_${i}_$count"]
    set clock_net [[$inst findITerm $::env(SCAN_BLOCK_CLOCK)] getNet]
    incr count
  }

  # At the top, scan_en gates every scan output, so it is constant in function.
  if {$gate_master ne "NULL"} {
    set gate [add_cell $gate_master "scan_out_gate_$i" $scan_out]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable_net
    set net [odb::dbNet_create $block "scan_out_gate_${i}_y"]
    [$gate findITerm Y] connect $net
  }
  reconnect $scan_out $net
  puts "scan_stitch: chain $i, [llength $run] flops, [llength $blocks] blocks"
}

global_connect
write_db $::env(OUT)
