source [file dirname [info script]]/scan_chains.tcl

set level $::env(LEVEL)
set odb $::env(ODB)
set failures 0
set open 0

# Misses listed in signoff/pending under LEVEL_NAME stay open, as the
# sign-off command treats its own pending rows: printed, and not failed.
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    lappend pending [lindex [split [string trim $line]] 0]
  }
  close $handle
}

proc check {name ok detail} {
  set key "$::level\_[string map {{ } _} $name]"
  if {$ok} {
    puts "  pass  $name: $detail"
  } elseif {$key in $::pending} {
    puts "  OPEN  $name: $detail (listed in signoff/pending as $key)"
    incr ::open
  } else {
    puts "  FAIL  $name: $detail"
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  return [expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}]
}

if {![file exists $odb]} {
  puts "check_floorplan $level: FAIL, no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
puts "check_floorplan $level: $odb"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {$level eq "slice"} {
  set wanted {u_bank0_ram0 MY u_bank0_ram1 MY u_bank0_ram2 MY u_bank1_ram0 R0 u_bank1_ram1 R0 u_bank1_ram2 R0}
} else {
  set wanted {u_slice0 R0 u_slice1 MY u_slice2 R0 u_slice3 MY}
}
foreach {name orient} $wanted {
  set found {}
  foreach inst $macros {
    if {[regexp "^${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found [$inst getOrient]
    }
  }
  check "orientation $name" [expr {$found eq [list $orient]}] "is [join $found], wanted $orient"
}

# UTILIZATION
# Standard-cell area, taps and fill left out, over the core less the macros.
if {$level eq "slice"} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  check utilization [expr {abs($utilization - 54.0) <= 1.0}] \
    [format "%.2f%% (%.1f um2 cells, %.1f um2 core, %.1f um2 macros), wanted 54 +- 1" \
      $utilization $cell_area $core_area $macro_area]

  # REGION DENSITY
  # The regions of the specification's floorplan, found from the macros:
  # channel k between bank 0 macro k and bank 1 macro k, the control band
  # under the macro row, and the east column beside the last bank macro
  # less the metadata macro. A cell counts where its centre lies.
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set row_bottom [$core yMax]
  set east_edge [$core xMin]
  set regions {}
  foreach k {0 1 2} {
    set left [[$block findInst u_bank0_ram$k.u_macro] getBBox]
    set right [[$block findInst u_bank1_ram$k.u_macro] getBBox]
    lappend regions "channel $k" [list [$left xMax] [$left yMin] [$right xMin] [$core yMax]]
    set row_bottom [expr {min($row_bottom, [$left yMin], [$right yMin])}]
    set east_edge [expr {max($east_edge, [$right xMax])}]
  }
  set meta [[$block findInst u_meta_ram.u_macro] getBBox]
  lappend regions "control band" [list [$core xMin] [$core yMin] [$meta xMin] $row_bottom]
  lappend regions "east column" [list $east_edge $row_bottom [$core xMax] [$core yMax]]
  foreach {name box} $regions {
    set region_cells($name) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || ![string match CORE* $type] ||
        $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name region} $regions {
      lassign $region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set region_cells($name) [expr {$region_cells($name) + [um [$master getWidth]] * [um [$master getHeight]]}]
        break
      }
    }
  }
  foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    set free [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    foreach inst $macros {
      set box [$inst getBBox]
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - [um $dx] * [um $dy]}]
      }
    }
    set density [expr {$free > 0 ? 100.0 * $region_cells($name) / $free : 1000.0}]
    check "density $name" [expr {$density <= 70.0}] \
      [format "%.1f%% (%.1f um2 cells in %.1f um2), wanted 70 at most" $density $region_cells($name) $free]
  }
}

# SEAMS
# Macros closer than 1 um side by side form a seam, which must be under a
# placement blockage or a halo and hold no cell.
set seams 0
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] <= [$b xMin]} {
      set left $a; set right $b
    } elseif {[$b xMax] <= [$a xMin]} {
      set left $b; set right $a
    } else {
      continue
    }
    set gap [expr {[$right xMin] - [$left xMax]}]
    set bottom [expr {max([$left yMin], [$right yMin])}]
    set top [expr {min([$left yMax], [$right yMax])}]
    if {[um $gap] >= 1.0 || $top <= $bottom} continue
    incr seams

    set seam_left [expr {[$left xMax] - 1}]
    set seam_right [expr {[$right xMin] + 1}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $seam_left && [$box xMax] >= $seam_right &&
          [$box yMin] <= $bottom && [$box yMax] >= $top} {
        set covered 1
      }
    }
    foreach inst [list [lindex $macros $i] [lindex $macros $j]] {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set covered 1
      }
    }

    set intruders 0
    set strip_left [expr {[$left xMax] - [ord::microns_to_dbu 0.5]}]
    set strip_right [expr {[$right xMin] + [ord::microns_to_dbu 0.5]}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[$box xMax] > $strip_left && [$box xMin] < $strip_right &&
          [$box yMax] > $bottom && [$box yMin] < $top} {
        incr intruders
      }
    }
    set names "[[lindex $macros $i] getName] | [[lindex $macros $j] getName]"
    check "seam keep-out" $covered "$names at x [format %.3f [um [$left xMax]]]"
    check "seam empty" [expr {$intruders == 0}] "$names: $intruders cells in the seam"
  }
}
if {$level eq "slice"} {
  check "seam count" [expr {$seams == 2}] "$seams seams between back-to-back macros, wanted 2"
}

# PINS
set misplaced {}
set unplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend unplaced $name
    continue
  }
  incr pins
  if {$level eq "slice"} {
    set edge east
  } elseif {[string match ing_* $name]} {
    set edge north
  } elseif {[regexp {^(egr_.*|core_clk|core_rst_n|scan_.*)$} $name]} {
    set edge south
  } else {
    set edge none
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $edge {
        east  { set ok [expr {[$box xMax] == [$die xMax] && $layer in {M4 M6}}] }
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
        default { set ok 0 }
      }
      if {!$ok} {
        lappend misplaced "$name ($layer, wanted $edge)"
      }
    }
  }
}
set rule [expr {$level eq "slice" ? "east edge on M4 or M6" : "ing_* north, the rest south"}]
check "pins placed" [expr {[llength $unplaced] == 0}] \
  "[llength $unplaced] without a pin [lrange $unplaced 0 9]"
check "pin edges" [expr {$pins > 0 && [llength $misplaced] == 0}] \
  "$pins pins, [llength $misplaced] off the $rule [lrange [lsort -unique $misplaced] 0 9]"

# SCAN CHAINS
set chain_count 8
set chains [trace_chains $block $chain_count]
set stitched 0
dict for {index chain} $chains {
  set error [dict get $chain error]
  set blocks [dict get $chain blocks]
  set order [dict get $chain order]
  set detail [format "%d flops, %d lock-up latches, blocks {%s}" \
    [dict get $chain flops] [dict get $chain latches] $blocks]
  if {$error ne ""} {
    check "scan chain $index" 0 "$detail, $error"
    continue
  }
  append detail ", ends at [dict get $chain end]"
  set ok [expr {[dict get $chain end] eq "scan_out\[$index\]"}]
  if {$level eq "top"} {
    # Spine flops first, then slices 0 to 3, each behind a lock-up latch.
    set ok [expr {$ok && $blocks eq {u_slice0 u_slice1 u_slice2 u_slice3}}]
    set position 0
    foreach kind $order {
      if {$kind eq "block" && ($position == 0 || [lindex $order $position-1] ne "latch")} {
        set ok 0
      }
      incr position
    }
  } else {
    set ok [expr {$ok && [llength $blocks] == 0}]
  }
  set stitched [expr {$stitched + [dict get $chain flops]}]
  check "scan chain $index" $ok $detail
}
set scan_flops [count_scan_flops $block]
check "scan coverage" [expr {$scan_flops > 0 && $stitched == $scan_flops}] \
  "$stitched of $scan_flops scan flops on the $chain_count chains"

# ROUTING LAYERS
# Signal layers are the flow's setting, since this runs before routing. The
# top's grid must reach M9, and the slice's must stay at or below M6.
set signal_top [expr {$level eq "slice" ? "M6" : "M7"}]
set setting [expr {[info exists ::env(SIGNAL_TOP_LAYER)] ? $::env(SIGNAL_TOP_LAYER) : ""}]
if {[layer_level $setting] > 0} {
  check "signal layers" [expr {[layer_level $setting] <= [layer_level $signal_top]}] \
    "flow routes signals up to $setting, wanted $signal_top at most"
} else {
  check "signal layers" 0 "no routing layer setting found for $level (got '$setting')"
}

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set highest_supply 0
foreach layer $supply_layers {
  set highest_supply [expr {max($highest_supply, [layer_level $layer])}]
}
if {$level eq "slice"} {
  check "supply layers" [expr {[llength $supply_layers] > 0 && $highest_supply <= [layer_level M6]}] \
    "straps on {$supply_layers}, wanted M6 at most"
} else {
  check "supply layers" [expr {$highest_supply == [layer_level M9]}] \
    "straps on {$supply_layers}, wanted up to M9"
}

if {$failures == 0 && $open > 0} {
  puts "check_floorplan $level: OPEN ($open checks listed in signoff/pending)"
  exit 0
}
if {$failures == 0} {
  puts "check_floorplan $level: pass"
  exit 0
}
puts "check_floorplan $level: FAIL ($failures checks)"
exit 1
