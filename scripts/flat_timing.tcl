set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

foreach variable {LIBS SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF SDC SLICE_SDC} {
  foreach path $::env($variable) {
    if {![file exists $path]} {
      puts "FAIL flat_timing: $variable names $path, which does not exist"
      exit 1
    }
  }
}

# LIBRARIES AND NETLISTS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rde_top

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(SDC)

# The SRAM models have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# SLACK
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $out_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out_dir/hold_$corner.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_$corner.rpt

# A lock-up latch that borrows reports a slack of exactly zero, which hides
# the margin at the flops. The worst edge-triggered endpoint is read apart.
set latch_pins [sta::all_registers -level_sensitive -data_pins]
set register_slack ""
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  if {$endpoint in $latch_pins} continue
  set register_slack [sta::time_ui_sta [get_property $path_end slack]]
  set register_endpoint [get_full_name $endpoint]
  break
}
if {$register_slack eq ""} {
  puts "FAIL flat_timing: no edge-triggered endpoint among the 1000 worst setup paths"
  exit 1
}
report_checks -path_delay max -to $latch_pins -group_path_count 1000 -endpoint_path_count 1 -digits 1 \
  > $out_dir/latch_setup_$corner.rpt
set borrow 0.0
set borrowing 0
set handle [open $out_dir/latch_setup_$corner.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+time borrowed from endpoint} $line -> time]} {
    if {$time > 0.0} {
      incr borrowing
    }
    set borrow [expr {max($borrow, $time)}]
  }
}
close $handle

# CLOCK ARRIVALS
# Late arrival of the rising edge at every register and SRAM clock pin, counted from the core_clk port.
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late ""
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 0] ne "core_clk" || [lindex $key 2] ne "rise"} continue
    set late [expr {$late eq "" ? $time : max($late, $time)}]
  }
  return $late
}

proc group_of {name} {
  if {![regexp {^(u_slice[0-3])/(.*)$} $name -> slice rest]} {
    return spine
  }
  if {[regexp {^(u_bank[01])_ram[0-2][./]} $rest -> bank]} {
    return "$slice/$bank"
  }
  if {[regexp {^u_meta_ram[./]} $rest]} {
    return "$slice/meta"
  }
  return "$slice/registers"
}

# The slice netlist is flat, so a memory is one instance named like u_bank0_ram0.u_macro.
set memory_pins [get_pins -hierarchical *u_macro/clk]
set sinks [concat [sta::all_registers -clock_pins] $memory_pins]
set arrivals {}
set missing 0
# Flops and memories only. Clock gates and lock-up latches sit higher in the tree by design.
foreach pin [lsort -unique $sinks] {
  if {[regexp {^(ICG|DLL|DHL)} [[[$pin instance] cell] name]]} continue
  set name [get_full_name $pin]
  set time [late_arrival $pin]
  if {$time eq ""} {
    incr missing
    continue
  }
  dict lappend arrivals [group_of $name] [expr {$time * 1e12}]
}

set lines {}
lappend lines [format "corner %s" $corner]
lappend lines [format "setup WNS %.1f ps, TNS %.1f ps" [expr {$setup_slack * 1e12}] [expr {$setup_tns * 1e12}]]
lappend lines [format "hold WNS %.1f ps, TNS %.1f ps" [expr {$hold_slack * 1e12}] [expr {$hold_tns * 1e12}]]
lappend lines [format "setup WNS at edge-triggered endpoints %.1f ps (%s)" [expr {$register_slack * 1e12}] $register_endpoint]
lappend lines [format "lock-up latches: %d of %d borrow, at most %.1f ps" $borrowing [llength $latch_pins] $borrow]
lappend lines [format "%-22s %6s %8s %8s %8s" group sinks earliest latest spread]
set all {}
foreach group [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $group]
  set all [concat $all $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend lines [format "%-22s %6d %8.1f %8.1f %8.1f" $group [llength $times] $low $high [expr {$high - $low}]]
}
set memories [llength $memory_pins]
set expected_memories [expr {7 * [llength $slices]}]
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
lappend lines [format "insertion %.1f ps (limit 595), skew %.1f ps (limit 100), %d sinks without a clock" \
  $insertion $skew $missing]
lappend lines [format "memory clock pins %d of %d" $memories $expected_memories]

set verdict PASS
if {$setup_slack < 0 || $hold_slack < 0 || $insertion > 595 || $skew > 100 || $missing > 0
    || $memories != $expected_memories} {
  set verdict FAIL
}

# THE PLAN'S WINDOWS
# Every sink of a slice, SRAMs included, within 60 ps; the four slices'
# windows aligned within 10 ps (earliest and latest sinks); the spine's
# registers inside the slices' combined window. A miss whose key stands in
# signoff/pending is printed as open and does not fail the corner.
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    lappend pending [lindex [split [string trim $line]] 0]
  }
  close $handle
}
proc window_check {key ok detail} {
  upvar lines lines verdict verdict open open pending pending
  if {$ok} {
    lappend lines "pass $key: $detail"
  } elseif {$key in $pending} {
    lappend lines "OPEN $key: $detail (listed in signoff/pending)"
    incr open
  } else {
    lappend lines "FAIL $key: $detail"
    set verdict FAIL
  }
}
set open 0
set slice_low {}
set slice_high {}
foreach slice $slices {
  set times {}
  dict for {group group_times} $arrivals {
    if {[string match "$slice/*" $group]} {
      set times [concat $times $group_times]
    }
  }
  if {![llength $times]} {
    window_check flat_slice_window 0 "$slice has no sinks"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend slice_low $low
  lappend slice_high $high
  window_check flat_slice_window [expr {$high - $low <= 60.0}] \
    [format "%s %.1f to %.1f ps, %.1f ps (limit 60)" $slice $low $high [expr {$high - $low}]]
}
if {[llength $slice_low] == [llength $slices] && [dict exists $arrivals spine]} {
  set low_offset [expr {[tcl::mathfunc::max {*}$slice_low] - [tcl::mathfunc::min {*}$slice_low]}]
  set high_offset [expr {[tcl::mathfunc::max {*}$slice_high] - [tcl::mathfunc::min {*}$slice_high]}]
  window_check flat_slice_alignment [expr {$low_offset <= 10.0 && $high_offset <= 10.0}] \
    [format "earliest sinks %.1f ps apart, latest %.1f ps apart (limit 10)" $low_offset $high_offset]
  set window_low [tcl::mathfunc::min {*}$slice_low]
  set window_high [tcl::mathfunc::max {*}$slice_high]
  set spine [dict get $arrivals spine]
  set spine_low [tcl::mathfunc::min {*}$spine]
  set spine_high [tcl::mathfunc::max {*}$spine]
  window_check flat_spine_window [expr {$spine_low >= $window_low && $spine_high <= $window_high}] \
    [format "spine %.1f to %.1f ps, slices %.1f to %.1f ps" $spine_low $spine_high $window_low $window_high]
} else {
  window_check flat_slice_alignment 0 "not every slice and the spine have sinks"
}

# SLICE PIN LATENCY
# The slice's budget states the latency from the core_clk port to the slice's
# clock pin at SS, with a tolerance, in the slice SDC. Each of the four placed
# pins is held to it. A slice pin is a hierarchical pin here, which carries no
# timing, so its arrival is read at the cells inside the slice that its net
# reaches first: the earliest late arrival among them.
if {$corner eq "ss"} {
  set handle [open $::env(SLICE_SDC)]
  set slice_sdc [read $handle]
  close $handle
  if {![regexp -line {^set slice_pin_latency_ps ([0-9.]+)$} $slice_sdc -> budget]
      || ![regexp -line {^set slice_pin_tolerance_ps ([0-9.]+)$} $slice_sdc -> tolerance]} {
    window_check flat_slice_pin_latency 0 "no slice_pin_latency_ps or slice_pin_tolerance_ps in $::env(SLICE_SDC)"
  } else {
    foreach slice $slices {
      set loads {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/core_clk]] {
        if {[$pin is_hierarchical] || ![$pin is_load]} continue
        lappend loads $pin
      }
      set times {}
      foreach pin $loads {
        set time [late_arrival $pin]
        if {$time ne ""} {
          lappend times [expr {$time * 1e12}]
        }
      }
      if {![llength $times]} {
        window_check flat_slice_pin_latency 0 "$slice/core_clk reaches no timed cell inside the slice"
        continue
      }
      set time [tcl::mathfunc::min {*}$times]
      window_check flat_slice_pin_latency [expr {abs($time - $budget) <= $tolerance}] \
        [format "%s clock pin at %.1f ps (%d cells on its net), budget %s ps within %s ps" \
          $slice $time [llength $times] $budget $tolerance]
    }
  }
}

if {$verdict eq "PASS" && $open} {
  set verdict OPEN
}
lappend lines "$verdict flat_timing $corner"

set handle [open $out_dir/summary_$corner.txt w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
exit [expr {$verdict in {PASS OPEN} ? 0 : 1}]
