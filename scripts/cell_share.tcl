set share $::env(SHARE)
set odb $::env(ODB)
set level $::env(LEVEL)
set limit $::env(LIMIT_PCT)

if {![file exists $odb]} {
  puts "${share}_share $level: FAIL, no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# Logic cells only. Hardened blocks, macros, taps, fillers and decaps (CORE
# SPACER in this kit) are left out of both counts.
set cells 0
set cell_area 0.0
set picked 0
set picked_area 0.0
set picked_masters [dict create]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]

  # repair_timing -hold names its buffers hold<N>, inside the parent's
  # hierarchy where there is one.
  switch $share {
    slvt { set hit [string match *_ASAP7_75t_SL [$master getName]] }
    hold { set hit [regexp {(^|/)hold[0-9]+$} [$inst getName]] }
    default {
      puts "cell_share: unknown share $share"
      exit 1
    }
  }
  if {$hit} {
    incr picked
    set picked_area [expr {$picked_area + $area}]
    dict incr picked_masters [$master getName]
  }
}

if {$cells == 0} {
  puts "${share}_share $level: FAIL, no logic cells in $odb"
  exit 1
}

if {$share eq "slvt"} {
  set pct [expr {100.0 * $picked / $cells}]
  set figure [format "%d of %d cells SLVT" $picked $cells]
} else {
  set pct [expr {100.0 * $picked_area / $cell_area}]
  set figure [format "%d hold buffers, %.1f of %.1f um2 cell area" $picked $picked_area $cell_area]
  dict for {name count} $picked_masters {
    puts "  $name $count"
  }
}

set verdict [expr {$pct <= $limit ? "pass" : "FAIL"}]
puts [format "%s_share %s: %s, %.2f%% (limit %s%%) %s" $share $level $figure $pct $limit $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
