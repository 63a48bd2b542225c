# Deliberate test bug: puts a hold-style buffer, named as repair_timing -hold
# names them, in front of flop D pins until they hold 12% of the cell area.

read_db $::env(ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]

set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    lappend flops $inst
  }
}

set added 0
foreach flop $flops {
  if {($added + 1) * $buffer_area > 0.12 * ($cell_area + ($added + 1) * $buffer_area)} break
  set data [$flop findITerm D]
  set net [$data getNet]
  if {$net eq "NULL"} continue
  incr added
  set hold [odb::dbInst_create $block $buffer "hold$added"]
  $hold setLocation {*}[$flop getLocation]
  $hold setPlacementStatus PLACED
  set held [odb::dbNet_create $block "hold_net$added"]
  $data disconnect
  [$hold findITerm A] connect $net
  [$hold findITerm Y] connect $held
  $data connect $held
}
puts "hold_buffers: $added buffers added"
write_db $::env(ODB)
