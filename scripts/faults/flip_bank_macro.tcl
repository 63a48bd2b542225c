# Deliberate test bug: turns bank 0 macro 0 to R0, so its pins face away from its channel.

read_db $::env(ODB)
set macro [[ord::get_db_block] findInst u_bank0_ram0.u_macro]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus $status
puts "flip_bank_macro: [$macro getName] now [$macro getOrient]"
write_db $::env(ODB)
