source [file dirname [info script]]/scan_chains.tcl

if {![file exists $::env(ODB)]} {
  puts "scan_lengths: FAIL, no database $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# One line a chain: index, flops, then the hardened blocks it passes.
set handle [open $::env(OUT) w]
set failed 0
dict for {index chain} [trace_chains $block 8] {
  set error [dict get $chain error]
  if {$error ne "" || [dict get $chain end] ne "scan_out\[$index\]"} {
    puts "scan_lengths: FAIL, chain $index: $error (ends at '[dict get $chain end]')"
    set failed 1
  }
  puts $handle "$index [dict get $chain flops] [dict get $chain blocks]"
}
close $handle
exit $failed
