# CLOCK TRIM, DECISION
# Flat timing of the routed top with the routed slices, one corner a
# session, to choose which clock buffers of the routed top change flavour.
# The flavours of a cell share one footprint and one set of pin shapes, so a
# swap needs no routing and leaves the parasitics as they are.
#
# The clock stage aims the slice clock pins and the spine's register groups
# from its own placement estimate. Routed, the south pins (slices 2 and 3)
# arrive 6 to 9 ps before the north ones at SS (top runs 16 to 18), and the
# groups end up to 7 ps past the slices' latest sink at SS. An LVT to RVT
# swap of a BUFx12f on a slice pin's own branch adds about 6 ps at the pin at
# SS and 2.3 ps at FF; an SLVT BUFx2 in a spine chain is about 3 ps faster
# than an LVT one at SS and about 1 ps at FF.
#
# CORNER=ss chooses, in this order:
# - Slice pins. The latest pin is the aim. For every other pin, the LVT
#   buffers that clock that pin's slice alone change to RVT one at a time,
#   each time the one that lands the pin nearest the aim, while the pin comes
#   nearer and stays within PIN_TOLERANCE_PS past the aim, and while the
#   worst setup slack of the paths out of the slice (lock-up latches left
#   out) stays at SETUP_GUARD_PS or more, or does not fall. The scan lock-up
#   latches at the top that a slice's clock drives move with it.
# - Spine groups, against the slices' window after the pin swaps: for each
#   group whose latest register lands less than TRIM_MARGIN_PS before the
#   slices' latest sink, the chain's BUFx2 are swapped to SLVT one at a time,
#   from the group's end of the chain, until it fits; a group's swaps are
#   kept only while the worst setup slack at its registers stays at
#   SETUP_GUARD_PS or more.
# It writes the latest SS arrival behind each spine leaf buffer to
# LEAVES_OUT, with the SS limit, for the FF session.
#
# CORNER=ff checks the chosen swaps. A slice pin's swaps are taken back, the
# last first, while the worst hold slack of the paths into the slice falls
# under HOLD_GUARD_PS. For each group whose earliest register
# lands less than TRIM_MARGIN_PS after the slices' earliest sink, the LVT
# leaf buffers of the early registers change to RVT, earliest first, while
# the group is early, as long as the hold slack of the paths into the leaf's
# registers stays at HOLD_GUARD_PS or more and the leaf's latest SS arrival,
# moved by SS_PER_FF times the swap's step at FF, stays inside the SS limit.
# Then, while a group's earliest register is still early, or the worst hold
# slack of the paths that its registers launch falls under HOLD_GUARD_PS, the
# group's last chain swap is taken back. Each session writes the swaps that
# it keeps to SWAPS_OUT, one instance and its new cell a line, and its
# figures to REPORT. Flat timing (make flat-timing) judges the result.
set corner $::env(CORNER)
set margin $::env(TRIM_MARGIN_PS)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set fast_cell BUFx2_ASAP7_75t_SL
set slow_cell BUFx2_ASAP7_75t_L

set inputs {LIBS SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF SDC}
if {$corner eq "ff"} {
  lappend inputs SWAPS_IN LEAVES_IN
}
foreach variable $inputs {
  foreach path $::env($variable) {
    if {![file exists $path]} {
      puts "FAIL clock_trim: $variable names $path, which does not exist"
      exit 1
    }
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rde_top
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
source $::env(SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

set report {}
proc say {line} {
  upvar #0 report report
  puts "clock_trim: $line"
  lappend report $line
}
proc fail {line} {
  puts "FAIL clock_trim: $line"
  exit 1
}

# NETWORK
proc cell_name {inst} {
  return [get_name [get_lib_cells -of_objects $inst]]
}
proc output_net {inst} {
  return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
}
proc input_net {inst} {
  return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]
}
proc driver_name {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return ""
}

# Late arrival of the rising core_clk edge at a clock pin, in ps.
proc late_arrival {pin} {
  set late ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {[lindex $key 0] ne "core_clk" || [lindex $key 2] ne "rise"} continue
    set late [expr {$late eq "" ? $time : max($late, $time)}]
  }
  if {$late eq ""} {
    fail "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {$late * 1e12}]
}

# FLAVOURS
# The twin of a cell in another flavour: the same name with another suffix.
proc twin {cell flavour} {
  if {![regexp {^(.*_ASAP7_75t)_(L|R|SL)$} $cell -> base]} {
    return ""
  }
  set name ${base}_$flavour
  return [expr {[llength [get_lib_cells -quiet */$name]] ? $name : ""}]
}
proc swap {name cell} {
  replace_cell [get_cells $name] $cell
}

# SWAPS
# The swaps of this session, instance to new cell, in the order made.
set swaps [dict create]
if {$corner eq "ff"} {
  set handle [open $::env(SWAPS_IN)]
  set lines [lsearch -all -inline -not [split [read $handle] "\n"] ""]
  close $handle
  foreach line $lines {
    if {[llength $line] != 2} {
      fail "cannot read '$line' in $::env(SWAPS_IN)"
    }
    lassign $line name cell
    if {![llength [get_cells -quiet $name]]} {
      fail "$name in $::env(SWAPS_IN) is not in $::env(TOP_NETLIST)"
    }
    set from [cell_name [get_cells $name]]
    if {$cell ni [list [twin $from L] [twin $from R] [twin $from SL]] || $cell eq $from} {
      fail "$name in $::env(SWAPS_IN) is a $from, which has no flavour $cell"
    }
    swap $name $cell
    dict set swaps $name $cell
  }
}

# SLICE PINS
# A slice pin's time is its earliest load inside the slice, as flat timing
# takes it.
proc pin_time {slice} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/core_clk]] {
    if {[$pin is_hierarchical] || ![$pin is_load]} continue
    lappend times [late_arrival $pin]
  }
  if {![llength $times]} {
    fail "$slice/core_clk reaches no timed cell inside the slice"
  }
  return [tcl::mathfunc::min {*}$times]
}

# Whether every clock load behind a cell, through buffers and inverters,
# lies inside one slice or is one of the scan lock-up latches at the top,
# which take the clock of the slice whose chain they end.
proc feeds_slice_only {inst slice} {
  set pending [list [output_net $inst]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "" || $net eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[string match $slice/* [get_full_name $pin]]} continue
      set direction [get_property $pin direction]
      if {$direction eq "output"} continue
      if {[$pin is_hierarchical] || $direction ne "input"} {
        return 0
      }
      set load [get_cells -of_objects $pin]
      set cell [cell_name $load]
      if {[regexp {^(BUF|INV)} $cell]} {
        lappend pending [output_net $load]
      } elseif {![regexp {^DLL} $cell] || ![string match scan_lockup_* [get_full_name $load]]} {
        return 0
      }
    }
  }
  return 1
}

# The buffers that clock one slice alone, from its pin back towards the
# clock port.
proc pin_buffers {slice} {
  set cells {}
  set net [get_nets -of_objects [get_pins $slice/core_clk]]
  while {1} {
    set name [driver_name $net]
    if {$name eq ""} break
    set inst [get_cells $name]
    if {![feeds_slice_only $inst $slice]} break
    lappend cells $name
    set net [input_net $inst]
  }
  return $cells
}

# The top's pins that a slice's outputs drive, and the top's drivers of its
# inputs.
proc slice_edge {slice direction} {
  set pins {}
  foreach port [get_pins -quiet $slice/* -filter "direction==$direction"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || $net eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[$pin is_hierarchical] || [string match $slice/* [get_full_name $pin]]} continue
      if {[get_property $pin direction] eq ($direction eq "output" ? "input" : "output")} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
# Worst setup slack of the paths that leave a slice, and worst hold slack of
# the paths that enter it. A lock-up latch that borrows ends its path at
# 0 ps setup slack and passes the rest on, so setup leaves latches out.
proc slice_slack {slice delay} {
  set pins [slice_edge $slice [expr {$delay eq "max" ? "output" : "input"}]]
  if {![llength $pins]} {
    fail "no top pin meets the [expr {$delay eq "max" ? "outputs" : "inputs"}] of $slice"
  }
  set worst 1e6
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {$delay eq "max" && ![$end is_top_level_port]
        && [regexp {^(DLL|DHL)} [cell_name [get_cells -of_objects $end]]]} continue
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set pin_times {}
foreach slice $slices {
  dict set pin_times $slice [pin_time $slice]
}
if {$corner eq "ss"} {
  set aim [tcl::mathfunc::max {*}[dict values $pin_times]]
  foreach slice $slices {
    set before [dict get $pin_times $slice]
    set now $before
    set candidates {}
    foreach name [pin_buffers $slice] {
      set slower [twin [cell_name [get_cells $name]] R]
      if {[regexp {_L$} [cell_name [get_cells $name]]] && $slower ne ""} {
        lappend candidates $name $slower
      }
    }
    set setup [slice_slack $slice max]
    set taken {}
    while {[dict size $candidates]} {
      set error [expr {abs($aim - $now)}]
      if {$error <= $::env(PIN_TOLERANCE_PS)} break
      set best ""
      set best_time $now
      dict for {name cell} $candidates {
        set from [cell_name [get_cells $name]]
        swap $name $cell
        set time [pin_time $slice]
        swap $name $from
        if {abs($aim - $time) < abs($aim - $best_time) && $time <= $aim + $::env(PIN_TOLERANCE_PS)} {
          set best $name
          set best_time $time
        }
      }
      if {$best eq ""} break
      set from [cell_name [get_cells $best]]
      swap $best [dict get $candidates $best]
      set setup_after [slice_slack $slice max]
      if {$setup_after < $::env(SETUP_GUARD_PS) && $setup_after < $setup} {
        swap $best $from
        say [format "%s: %s kept on %s, setup out of %s would fall to %.1f ps" \
          $corner $best $from $slice $setup_after]
        break
      }
      dict set swaps $best [dict get $candidates $best]
      dict unset candidates $best
      lappend taken $best
      set now $best_time
      set setup $setup_after
    }
    dict set pin_times $slice [pin_time $slice]
    say [format "%s: %s pin %.1f -> %.1f ps (aim %.1f), setup out of it %.1f ps, %s" $corner $slice \
      $before [dict get $pin_times $slice] $aim $setup \
      [expr {[llength $taken] ? "[join $taken {, }] to RVT" : "no swap"}]]
  }
} else {
  # The pin swaps raise the hold slack of nothing and lower that of the
  # paths into the slice; they are taken back, last first, while that falls
  # under HOLD_GUARD_PS.
  foreach slice $slices {
    set taken {}
    foreach name [pin_buffers $slice] {
      if {[dict exists $swaps $name]} {
        lappend taken $name
      }
    }
    set hold [slice_slack $slice min]
    while {[llength $taken] && $hold < $::env(HOLD_GUARD_PS)} {
      set name [lindex $taken end]
      set taken [lrange $taken 0 end-1]
      set back [twin [dict get $swaps $name] L]
      swap $name $back
      dict unset swaps $name
      say [format "%s: %s back to %s (hold into %s %.1f ps)" $corner $name $back $slice $hold]
      set hold [slice_slack $slice min]
    }
    dict set pin_times $slice [pin_time $slice]
    say [format "%s: %s pin %.1f ps, hold into the slice %.1f ps, %d swaps" $corner $slice \
      [dict get $pin_times $slice] $hold [llength $taken]]
  }
}
set pin_low [tcl::mathfunc::min {*}[dict values $pin_times]]
set pin_high [tcl::mathfunc::max {*}[dict values $pin_times]]
say [format "%s: slice pins %.1f to %.1f ps, %.1f ps apart" $corner $pin_low $pin_high [expr {$pin_high - $pin_low}]]

# CHAINS
# The clock stage names its chain buffers clk_delay<n>. A chain's last buffer
# drives the root of its group's tree.
set chain_cells [lsort [lmap cell [get_cells -quiet clk_delay*] {get_full_name $cell}]]
if {![llength $chain_cells]} {
  fail "no clk_delay buffers in $::env(TOP_NETLIST)"
}
set next {}
set heads {}
foreach name $chain_cells {
  set driver [driver_name [input_net [get_cells $name]]]
  if {$driver in $chain_cells} {
    dict set next $driver $name
  } else {
    lappend heads $name
  }
}
set chains {}
foreach head $heads {
  set chain [list $head]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  set root [get_full_name [output_net [get_cells [lindex $chain end]]]]
  dict set chains $root $chain
}

# A group's registers: every flop reached from its root through buffers and
# inverters. Dummy loads of the tree builder end there.
proc group_registers {root} {
  set pins {}
  set pending [list [get_nets $root]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "" || $net eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [get_cells -of_objects $pin]
      set cell [cell_name $inst]
      if {[regexp {^(BUF|INV)} $cell]} {
        lappend pending [output_net $inst]
      } elseif {[regexp {^(SDFH|DFFHQN)} $cell]} {
        lappend pins $pin
      } elseif {![regexp {^CKINVDC} $cell]} {
        fail "$root reaches [get_full_name $pin] of a $cell"
      }
    }
  }
  return $pins
}
set group_pins {}
set grouped 0
dict for {root chain} $chains {
  set pins [group_registers $root]
  dict set group_pins $root $pins
  incr grouped [llength $pins]
}

# Every spine flop, as flat timing counts them, must sit in one group.
set spine_flops 0
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^u_slice[0-3]/} $name]} continue
  if {[regexp {^(ICG|DLL|DHL)} [cell_name [get_cells -of_objects $pin]]]} continue
  incr spine_flops
}
if {$grouped != $spine_flops} {
  fail "the chains' groups hold $grouped spine registers, flat timing counts $spine_flops"
}
say [format "%s: %d chains, %d buffers, %d spine registers" $corner [dict size $chains] [llength $chain_cells] $grouped]
dict for {name cell} $swaps {
  if {$name in $chain_cells && $cell ne $fast_cell} {
    fail "$name in $::env(SWAPS_IN) is a chain buffer, to $cell"
  }
}

# THE SLICES' WINDOW
# Every flop and SRAM clock pin of the four slices, as flat timing counts
# them, after the pin swaps.
sta::worst_slack_cmd max
set slice_times {}
foreach pin [concat [sta::all_registers -clock_pins] [get_pins -hierarchical *u_macro/clk]] {
  set name [get_full_name $pin]
  if {![regexp {^u_slice[0-3]/} $name]} continue
  if {[regexp {^(ICG|DLL|DHL)} [cell_name [get_cells -of_objects $pin]]]} continue
  lappend slice_times [late_arrival $pin]
}
set window_low [tcl::mathfunc::min {*}$slice_times]
set window_high [tcl::mathfunc::max {*}$slice_times]
say [format "%s: slices' sinks %.1f to %.1f ps (%d sinks)" $corner $window_low $window_high [llength $slice_times]]

proc group_span {root} {
  sta::worst_slack_cmd max
  set times [lmap pin [dict get $::group_pins $root] {late_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
proc group_cells {root} {
  return [get_cells -of_objects [dict get $::group_pins $root]]
}
proc worst_setup_to {root} {
  set paths [find_timing_paths -to [group_cells $root] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}
proc worst_hold_from {root} {
  set paths [find_timing_paths -from [group_cells $root] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}
proc worst_hold_to {cells} {
  set paths [find_timing_paths -to $cells -path_delay min -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}
# The buffer or inverter that drives a register's clock pin.
proc leaf_of {pin} {
  return [driver_name [get_nets -of_objects $pin]]
}

if {$corner eq "ss"} {
  # DECIDE
  set limit [expr {$window_high - $margin}]
  dict for {root chain} $chains {
    lassign [group_span $root] low high
    set before $high
    set setup [worst_setup_to $root]
    set taken {}
    foreach name [lreverse $chain] {
      if {$high <= $limit} break
      if {[cell_name [get_cells $name]] ne $slow_cell} continue
      swap $name $fast_cell
      set setup_after [worst_setup_to $root]
      if {$setup_after < $::env(SETUP_GUARD_PS)} {
        swap $name $slow_cell
        say [format "%s: %s kept on %s, setup at its registers would fall to %.1f ps" $corner $name $slow_cell $setup_after]
        break
      }
      lappend taken $name
      dict set swaps $name $fast_cell
      lassign [group_span $root] low high
      set setup $setup_after
    }
    say [format "%s: %-22s %4d registers, latest %.1f -> %.1f ps (limit %.1f), earliest %.1f ps, setup %.1f ps, %d of %d swapped" \
      $corner $root [llength [dict get $group_pins $root]] $before $high $limit $low $setup [llength $taken] [llength $chain]]
  }
  # The latest SS arrival behind each leaf buffer of the spine.
  sta::worst_slack_cmd max
  set leaf_late {}
  dict for {root pins} $group_pins {
    foreach pin $pins {
      set leaf [leaf_of $pin]
      set time [late_arrival $pin]
      if {![dict exists $leaf_late $leaf] || [dict get $leaf_late $leaf] < $time} {
        dict set leaf_late $leaf $time
      }
    }
  }
  set handle [open $::env(LEAVES_OUT) w]
  puts $handle [format "limit %.2f" $limit]
  dict for {leaf time} $leaf_late {
    puts $handle [format "%s %.2f" $leaf $time]
  }
  close $handle
} else {
  # CHECK
  set handle [open $::env(LEAVES_IN)]
  set lines [lsearch -all -inline -not [split [read $handle] "\n"] ""]
  close $handle
  set leaf_late {}
  foreach line $lines {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      fail "cannot read '$line' in $::env(LEAVES_IN)"
    }
    dict set leaf_late {*}$line
  }
  if {![dict exists $leaf_late limit]} {
    fail "no SS limit in $::env(LEAVES_IN)"
  }
  set ss_limit [dict get $leaf_late limit]
  set limit [expr {$window_low + $margin}]
  dict for {root chain} $chains {
    lassign [group_span $root] low high
    # Early leaves, earliest first.
    set early {}
    if {$low < $limit} {
      sta::worst_slack_cmd max
      foreach pin [dict get $group_pins $root] {
        set time [late_arrival $pin]
        if {$time >= $limit} continue
        set leaf [leaf_of $pin]
        if {![dict exists $early $leaf] || [dict get $early $leaf] > $time} {
          dict set early $leaf $time
        }
      }
    }
    set leaves {}
    foreach {leaf time} [lsort -stride 2 -index 1 -real $early] {
      if {$low >= $limit} break
      set from [cell_name [get_cells $leaf]]
      set slower [twin $from R]
      if {![regexp {_L$} $from] || $slower eq "" || ![dict exists $leaf_late $leaf]} {
        say [format "%s: leaf %s (%s) at %.1f ps has no slower flavour to take" $corner $leaf $from $time]
        continue
      }
      swap $leaf $slower
      lassign [group_span $root] low_after high_after
      set step [expr {$low_after - $low}]
      set load_pins [get_pins -quiet -of_objects [output_net [get_cells $leaf]] -filter "direction==input"]
      set hold [worst_hold_to [get_cells -of_objects $load_pins]]
      set ss_estimate [expr {[dict get $leaf_late $leaf] + $::env(SS_PER_FF) * max($step, 0.0)}]
      if {$hold < $::env(HOLD_GUARD_PS) || $ss_estimate > $ss_limit} {
        swap $leaf $from
        say [format "%s: leaf %s kept on %s (hold into it %.1f ps, SS estimate %.1f ps against %.1f)" \
          $corner $leaf $from $hold $ss_estimate $ss_limit]
        continue
      }
      dict set swaps $leaf $slower
      lappend leaves $leaf
      say [format "%s: leaf %s to %s, earliest %.1f -> %.1f ps, hold into it %.1f ps, SS estimate %.1f ps (limit %.1f)" \
        $corner $leaf $slower $low $low_after $hold $ss_estimate $ss_limit]
      set low $low_after
    }
    set taken {}
    foreach name [lreverse $chain] {
      if {[dict exists $swaps $name]} {
        lappend taken $name
      }
    }
    set hold [worst_hold_from $root]
    while {[llength $taken] && ($low < $limit || $hold < $::env(HOLD_GUARD_PS))} {
      set name [lindex $taken end]
      set taken [lrange $taken 0 end-1]
      swap $name $slow_cell
      dict unset swaps $name
      say [format "%s: %s back to %s (earliest %.1f ps, hold %.1f ps)" $corner $name $slow_cell $low $hold]
      lassign [group_span $root] low high
      set hold [worst_hold_from $root]
    }
    say [format "%s: %-22s %4d registers, %.1f to %.1f ps (earliest limit %.1f), hold from them %.1f ps, %d chain and %d leaf swaps" \
      $corner $root [llength [dict get $group_pins $root]] $low $high $limit $hold [llength $taken] [llength $leaves]]
  }
}

set spine_low 1e9
set spine_high 0
dict for {root chain} $chains {
  lassign [group_span $root] low high
  set spine_low [expr {min($spine_low, $low)}]
  set spine_high [expr {max($spine_high, $high)}]
}
say [format "%s: spine %.1f to %.1f ps, slices %.1f to %.1f ps, %d swaps" $corner $spine_low $spine_high \
  $window_low $window_high [dict size $swaps]]

set handle [open $::env(SWAPS_OUT) w]
foreach name [lsort [dict keys $swaps]] {
  puts $handle "$name [dict get $swaps $name]"
}
close $handle
set handle [open $::env(REPORT) w]
puts $handle [join $report "\n"]
close $handle
