set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The fast libraries differ from the slow ones in a few arcs of the SIMPLE
# set, and the SRAM views are read once for each corner.
suppress_message STA 1111
suppress_message STA 1140

# LIBRARIES
# Repair sees both corners. The slow one comes first, so that its units are
# the session's (ps, fF). Stages that do no timing skip the Liberty files.
if {![info exists ::no_timing]} {
  define_corners slow fast
  foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
  }
}

# DESIGN
if {[file extension $::env(IN)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(IN)
  link_design $::env(DESIGN)
} else {
  read_db $::env(IN)
}

if {![info exists ::no_timing]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Stage figures: setup at the slow corner, hold at the fast one, area and Vt
# mix. Each stage prints them and keeps them in its own report.
proc report_figures {stage} {
  set block [ord::get_db_block]
  set counts [dict create L 0 R 0 SL 0]
  set areas [dict create L 0.0 R 0.0 SL 0.0]
  set cells 0
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + $area}]
    if {[string match "hold*" [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }

  set lines [list "stage $stage"]
  lappend lines [format "cells %d, cell area %.1f um2, hold buffers %.1f um2 (%.1f%%)" \
    $cells $cell_area $hold_area [expr {$cells ? 100.0 * $hold_area / $cell_area : 0}]]
  foreach vt {L R SL} {
    lappend lines [format "  %-2s %6d cells %5.1f%%  %8.1f um2" $vt [dict get $counts $vt] \
      [expr {$cells ? 100.0 * [dict get $counts $vt] / $cells : 0}] [dict get $areas $vt]]
  }
  lappend lines [format "setup WNS %.1f ps, TNS %.1f ps (slow)" \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
  lappend lines [format "hold WNS %.1f ps (fast), %.1f ps (slow)" \
    [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]

  set handle [open $::report_dir/$stage.figures w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}

# Worst paths of a stage at both corners.
proc report_paths {stage} {
  report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 > $::report_dir/$stage.setup.rpt
  report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $::report_dir/$stage.hold.rpt
}
