# Deliberate test bug: moves every logic cell of the control band into
# channel 0, so that the channel is packed far past its density limit.

read_db $::env(ODB)
set block [ord::get_db_block]
set left [[$block findInst u_bank0_ram0.u_macro] getBBox]
set right [[$block findInst u_bank1_ram0.u_macro] getBBox]
set band_top [$left yMin]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 >= $band_top} continue
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$left xMax] + $moved % 10}] [expr {$band_top + $moved % 1000}]
  $inst setPlacementStatus $status
  incr moved
}
puts "crowd_channel: $moved cells moved into channel 0"
write_db $::env(ODB)
