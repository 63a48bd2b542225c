# CLOCK TRIM, APPLIED
# Each BUFx2 of the spine's delay chains that flow/top_clock_trim_sta.tcl
# chose changes flavour from LVT to SLVT on the routed top. The two masters
# share one footprint and one set of pin shapes, so the wires stay as they
# are and nothing is placed or routed again.
set ::no_timing 1
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set from [$db findMaster BUFx2_ASAP7_75t_L]
set to [$db findMaster BUFx2_ASAP7_75t_SL]
if {$from eq "NULL" || $to eq "NULL"} {
  error "clock_trim: BUFx2_ASAP7_75t_L or BUFx2_ASAP7_75t_SL is not in the libraries"
}
if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
  error "clock_trim: BUFx2_ASAP7_75t_L and BUFx2_ASAP7_75t_SL differ in size"
}
foreach name {A Y} {
  set boxes {}
  foreach master [list $from $to] {
    set shapes {}
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend boxes [lsort $shapes]
  }
  if {[lindex $boxes 0] ne [lindex $boxes 1]} {
    error "clock_trim: pin $name differs between BUFx2_ASAP7_75t_L and BUFx2_ASAP7_75t_SL"
  }
}

set handle [open $::env(SWAPS)]
set names [lsearch -all -inline -not [split [read $handle] "\n"] ""]
close $handle
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $from} {
    error "clock_trim: $name is not a BUFx2_ASAP7_75t_L of the routed top"
  }
  $inst swapMaster $to
}
puts "clock_trim: [llength $names] chain buffers swapped to BUFx2_ASAP7_75t_SL"
write_db $::env(OUT)
