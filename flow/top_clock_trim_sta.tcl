# CLOCK TRIM, DECISION
# Flat timing of the routed top with the routed slices, one corner a
# session, to choose which BUFx2 of the spine's delay chains change flavour
# from LVT to SLVT. The flavours share one footprint and one set of pin
# shapes, so a swap needs no routing and leaves the parasitics as they are.
#
# The spine's register groups are aimed at one target by the clock stage,
# from its own placement estimate. The routed groups then end up to 7 ps
# past the slices' latest sink at SS (top run 16), while at FF they fit with
# 5 ps to spare at the early side. An SLVT BUFx2 is about 3 ps faster than an
# LVT one at SS and about 1 ps at FF, so each swap pulls a group in at SS
# and hardly moves it at FF.
#
# CORNER=ss chooses: for each group whose latest register lands less than
# TRIM_MARGIN_PS before the slices' latest sink, the chain's buffers are
# swapped one at a time, from the group's end of the chain, until it fits;
# a group's swaps are kept only while the worst setup slack at its
# registers stays at SETUP_GUARD_PS or more. CORNER=ff checks the chosen
# swaps: while a group's earliest register lands less than TRIM_MARGIN_PS
# after the slices' earliest sink, or the worst hold slack of the paths that
# its registers launch falls under HOLD_GUARD_PS, the group's last swap is
# taken back. Each session writes the swaps that it keeps to SWAPS_OUT and
# its figures to REPORT. Flat timing (make flat-timing) judges the result.
set corner $::env(CORNER)
set margin $::env(TRIM_MARGIN_PS)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set fast_cell BUFx2_ASAP7_75t_SL
set slow_cell BUFx2_ASAP7_75t_L

foreach variable {LIBS SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF SDC} {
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

# THE SLICES' WINDOW
# Every flop and SRAM clock pin of the four slices, as flat timing counts them.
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
proc swap {name cell} {
  replace_cell [get_cells $name] $cell
}

set swaps {}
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
      lassign [group_span $root] low high
      set setup $setup_after
    }
    foreach name $taken {
      lappend swaps $name
    }
    say [format "%s: %-22s %4d registers, latest %.1f -> %.1f ps (limit %.1f), earliest %.1f ps, setup %.1f ps, %d of %d swapped" \
      $corner $root [llength [dict get $group_pins $root]] $before $high $limit $low $setup [llength $taken] [llength $chain]]
  }
} else {
  # CHECK
  set handle [open $::env(SWAPS_IN)]
  set chosen [lsearch -all -inline -not [split [read $handle] "\n"] ""]
  close $handle
  foreach name $chosen {
    if {$name ni $chain_cells} {
      fail "$name in $::env(SWAPS_IN) is no chain buffer"
    }
    swap $name $fast_cell
  }
  set limit [expr {$window_low + $margin}]
  dict for {root chain} $chains {
    set taken {}
    foreach name [lreverse $chain] {
      if {$name in $chosen} {
        lappend taken $name
      }
    }
    lassign [group_span $root] low high
    set hold [worst_hold_from $root]
    while {[llength $taken] && ($low < $limit || $hold < $::env(HOLD_GUARD_PS))} {
      set name [lindex $taken end]
      set taken [lrange $taken 0 end-1]
      swap $name $slow_cell
      say [format "%s: %s back to %s (earliest %.1f ps, hold %.1f ps)" $corner $name $slow_cell $low $hold]
      lassign [group_span $root] low high
      set hold [worst_hold_from $root]
    }
    foreach name $taken {
      lappend swaps $name
    }
    say [format "%s: %-22s %4d registers, %.1f to %.1f ps (earliest limit %.1f), hold from them %.1f ps, %d swapped" \
      $corner $root [llength [dict get $group_pins $root]] $low $high $limit $hold [llength $taken]]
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
  $window_low $window_high [llength $swaps]]

set handle [open $::env(SWAPS_OUT) w]
foreach name [lsort $swaps] {
  puts $handle $name
}
close $handle
set handle [open $::env(REPORT) w]
puts $handle [join $report "\n"]
close $handle
