# Clock window of the routed slice alone, at SS with its own extraction: the
# arrival at every flop and SRAM clock pin from the slice's clock pin (source
# latency 0), their spread against the plan's 60 ps window, and the flops'
# mean insertion, which the top's clock stage balances the spine to
# (SLICE_INSERTION_PS). Run in sta; fails when a file is missing, a sink has
# no arrival, or the window is too wide.

foreach variable {NETLIST SPEF SDC} {
  if {![file exists $::env($variable)]} {
    puts "clock_window: FAIL, $variable names $::env($variable), which does not exist"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design rde_slice
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
set_clock_latency -source 0 [all_clocks]
set limit $::env(WINDOW_PS)

set flops {}
set srams {}
set missing {}
foreach pin [all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {$arrival eq ""} {
    lappend missing $name
    continue
  }
  if {[string match fakeram* $ref]} {
    lappend srams [list $arrival $name]
  } elseif {[regexp {^(SDFH|DFFHQN|DFFH)} $ref]} {
    lappend flops [list $arrival $name]
  }
}
if {[llength $missing] || ![llength $flops] || ![llength $srams]} {
  puts "clock_window: FAIL, [llength $flops] flops and [llength $srams] SRAMs timed, [llength $missing] sinks without an arrival [lrange $missing 0 4]"
  exit 1
}
set flops [lsort -real -index 0 $flops]
set srams [lsort -real -index 0 $srams]
set total 0.0
foreach flop $flops {
  set total [expr {$total + [lindex $flop 0]}]
}
set mean [expr {$total / [llength $flops]}]
set all [lsort -real -index 0 [concat $flops $srams]]
set window [expr {[lindex $all end 0] - [lindex $all 0 0]}]
puts [format "clock_window: %d flops %.1f to %.1f ps (mean %.1f), %d SRAMs %.1f to %.1f ps" \
  [llength $flops] [lindex $flops 0 0] [lindex $flops end 0] $mean \
  [llength $srams] [lindex $srams 0 0] [lindex $srams end 0]]
puts "clock_window: earliest [lindex $all 0 1], latest [lindex $all end 1]"
if {$window > $limit} {
  puts [format "clock_window: FAIL, window %.1f ps, limit %s ps" $window $limit]
  exit 1
}
puts [format "clock_window: pass, window %.1f ps, limit %s ps" $window $limit]
