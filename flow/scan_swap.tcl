set ::no_timing 1
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Registers left out of the chains, as instance name patterns (the spine's
# reset synchronizer, for one).
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set enable_net [$block findNet scan_en]
if {$enable_net eq "NULL"} {
  error "scan_swap: no scan_en net in [$block getName]"
}

# SWAP
# OpenDB refuses swapMaster between masters with different pins, so each
# flop is rebuilt under its own name with the scan master of the same drive
# and Vt. SI stays open until the chains are stitched after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} continue
  set inst_name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $inst_name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend kept $inst_name
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

global_connect
puts "scan_swap: $swapped flops swapped, [llength $kept] kept out: $kept"
if {$swapped == 0} {
  error "scan_swap: no DFFHQN flop found"
}

write_db $::env(OUT)
