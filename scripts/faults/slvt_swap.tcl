# Deliberate test bug: turns every second RVT or LVT logic cell into its SLVT twin.

read_db $::env(ODB)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_swap: $swapped cells swapped"
write_db $::env(ODB)
