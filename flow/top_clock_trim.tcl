# CLOCK TRIM, APPLIED
# Each clock buffer that flow/top_clock_trim_sta.tcl chose changes flavour
# on the routed top: the slice pins' branch buffers and the spine's early
# leaf buffers from LVT to RVT, the BUFx2 of the spine's delay chains from
# LVT to SLVT. Every swap must keep the footprint and the pin shapes, so the
# wires stay as they are and nothing is placed or routed again.
set ::no_timing 1
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_shapes {master name} {
  set shapes {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set handle [open $::env(SWAPS)]
set lines [lsearch -all -inline -not [split [read $handle] "\n"] ""]
close $handle
set counts {}
foreach line $lines {
  if {[llength $line] != 2} {
    error "clock_trim: cannot read '$line' in $::env(SWAPS)"
  }
  lassign $line name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_trim: $name is not in the routed top"
  }
  set from [$inst getMaster]
  set to [$db findMaster $cell]
  if {$to eq "NULL"} {
    error "clock_trim: $cell is not in the libraries"
  }
  if {![regexp {^(.*_ASAP7_75t)_(L|R|SL)$} [$from getName] -> base] || ![regexp "^${base}_(L|R|SL)\$" $cell]} {
    error "clock_trim: $name is a [$from getName], of which $cell is no other flavour"
  }
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    error "clock_trim: [$from getName] and $cell differ in size"
  }
  foreach mterm [$from getMTerms] {
    set pin [$mterm getName]
    if {[$to findMTerm $pin] eq "NULL" || [pin_shapes $from $pin] ne [pin_shapes $to $pin]} {
      error "clock_trim: pin $pin differs between [$from getName] and $cell"
    }
  }
  $inst swapMaster $to
  dict incr counts "[$from getName] to $cell"
}
dict for {change count} $counts {
  puts "clock_trim: $count $change"
}
puts "clock_trim: [llength $lines] buffers swapped"
write_db $::env(OUT)
