source $::env(FLOW_DIR)/open.tcl
source $::env(SDC)
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, which
# lands them well apart from their registers. They are taken off the clock
# before the tree is built and hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}

# TREE
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM takes the input net of the leaf buffer nearest its clock pin. It
# then sees its registers' clock one buffer earlier, which gives its read
# path a little more time and its inputs more hold margin.
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach pin $sram_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set leaf 0
    foreach load [[$output getNet] getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} continue
    lassign [center $inst] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer for [[$pin getInst] getName]"
  }
  $pin connect [[$best findITerm A] getNet]
  puts [format "cts: %s on %s, %.1f um away" [[$pin getInst] getName] \
    [[[$best findITerm A] getNet] getName] [expr {$best_distance / 1000.0}]]
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# PORT BUDGETS AGAINST THE BUILT TREE
set ::clock_tree_built 1
source $::env(SDC)
estimate_parasitics -placement
report_figures cts_built
report_clock_latency -scenes slow > $::report_dir/cts.latency.rpt

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_figures cts
report_paths cts
report_clock_skew -scenes slow > $::report_dir/cts.skew.rpt
report_clock_latency -scenes slow >> $::report_dir/cts.latency.rpt
report_clock_latency -scenes fast >> $::report_dir/cts.latency.rpt

write_db $::env(OUT)
