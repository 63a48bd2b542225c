# Deliberate test bug: removes every eighth standard cell (taps and fill
# kept) from a copy of the placed slice, as a synthesis that lost logic
# would, so that utilization falls far under its target.

read_db $::env(ODB)
set block [ord::get_db_block]
set index 0
set dropped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[incr index] % 8 == 0} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "drop_cells: $dropped cells removed"
write_db $::env(ODB)
