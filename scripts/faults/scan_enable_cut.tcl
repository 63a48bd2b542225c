# Deliberate test bug: leaves the scan enable of one scan flop open, so it
# loads functional data in shift.

read_db $::env(ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    puts "scan_enable_cut: [$inst getName]"
    break
  }
}
write_db $::env(ODB)
write_verilog $::env(NETLIST)
