source $::env(FLOW_DIR)/open.tcl
source $::env(SDC)
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# The spine's delay chains are LVT, as the slices' trees are. With RVT
# BUFx2 chains, top run 9's spine arrivals grew 1.74 times from FF to SS
# against the slices' 1.61, so the spine left the slices' window late at SS
# and early at FF (runs/top-08-slice-09).
set ::delay_cell BUFx2_ASAP7_75t_L

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {name master_name location input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_y]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFFHQN|DLL)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# PORT BUFFERS
# The reset input, ing_ready and the gated scan outputs meet logic right at their pins, and sign-off wants a
# buffer between every switching port and its logic. Each gets one beside its pin, a few rows inside the die.
# The buffer is wired by hand, because insert_buffer left ing_ready on its AND gate.
set die [$block getDieArea]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set index 0
foreach port_name {core_rst_n ing_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_master port_buffer_$index]
  lassign [center $bterm] pin_x pin_y
  $buffer setLocation $pin_x [expr {min(max($pin_y, [$die yMin] + 3000), [$die yMax] - 3000)}]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block port_buffer_${index}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffer_net
  } else {
    # The port keeps its net, whose name the netlist gives the port, and the
    # logic moves to the new net. Moved the other way, the port's old net
    # kept the logic under the port's name, and the netlist looped the
    # buffer's output back to its input.
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $buffer_net
    [$buffer findITerm Y] connect $port_net
  }
  incr index
}
global_connect

# GEOMETRY
set clock_net [[$block findBTerm core_clk] getNet]
lassign [center [$block findBTerm core_clk]] port_x port_y
set middle_x $port_x
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach name $slices {
  set pin [[$block findInst $name] findITerm core_clk]
  dict set slice_pin $name $pin
  dict set slice_xy $name [center $pin]
}

# SLICE BOUNDARY REGISTERS
# Ungated spine registers that drive or capture a pin of slice k, through repeaters at most. They are clocked
# from the branch that feeds slice k, so that the paths across the boundary share the trunk and the H.
proc boundary_registers {slice clock_net} {
  set found {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match "scan_*" [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] eq "core_clk"} continue
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $slice} continue
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          if {[is_repeater $inst]} {
            lappend pending [[$inst findITerm A] getNet]
          } elseif {[is_register $inst]} {
            lappend found $inst
          }
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
          if {[is_repeater $inst]} {
            lappend pending [[$inst findITerm Y] getNet]
          } elseif {[is_register $inst] && [[$other getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        }
      }
    }
  }
  set ungated {}
  foreach inst [lsort -unique $found] {
    if {[[$inst findITerm CLK] getNet] eq $clock_net} {
      lappend ungated $inst
    }
  }
  return $ungated
}

foreach name $slices {
  dict set boundary $name [boundary_registers [$block findInst $name] $clock_net]
  puts "cts: $name has [llength [dict get $boundary $name]] ungated boundary registers"
}

# LOCK-UP LATCHES
# Each lock-up latch takes the branch of the slice whose scan input it drives. On the spine tap it would
# open half a period after the spine registers, which leaves too little of a function cycle for the slice's
# scan input setup, although scan_en = 0 makes that path false.
set lockups {}
foreach name $slices {
  set latches {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match DLL* [[[$driver getInst] getMaster] getName]]} {
      lappend latches [$driver getInst]
    }
  }
  dict set lockups $name $latches
  puts "cts: $name has [llength $latches] lock-up latches"
}

# SCAN INPUT GATES
# The RTL ties the slices' scan inputs to 0. An AND with scan_en after each lock-up latch holds them at 0 in
# function, so the layout still matches the RTL there and no function path runs from a latch into a slice.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set enable_net [$block findNet scan_en]
set index 0
foreach latch [concat {*}[dict values $lockups]] {
  set latch_net [[$latch findITerm Q] getNet]
  set loads {}
  foreach iterm [$latch_net getITerms] {
    if {[$iterm getInst] ne $latch} {
      lappend loads $iterm
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_in_gate_$index]
  $gate setLocation {*}[$latch getLocation]
  $gate setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block scan_in_gate_${index}_y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gate_net
  }
  [$gate findITerm A] connect $latch_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gate_net
  incr index
}
global_connect

# Every other sink of the port net moves to the spine tap.
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in $slices} continue
  if {$inst in [concat {*}[dict values $lockups]]} continue
  set on_boundary 0
  dict for {name registers} $boundary {
    if {$inst in $registers} {
      set on_boundary 1
    }
  }
  if {!$on_boundary} {
    lappend spine_sinks $iterm
  }
}

foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# TRUNK AND H
# The trunk runs from the port at the middle of the south edge to the die's centre. There the H splits north
# and south to the heights of the slice clock pins, and east and west to the pins themselves, so all four
# branches have the same length. BUFx16f drives the long trunk and bar, BUFx12f the short arms.
set trunk_net [add_buffer clk_trunk BUFx16f_ASAP7_75t_L [list $port_x [expr {$port_y + 1500}]] $clock_net]
set bar_net [add_buffer clk_h_center BUFx16f_ASAP7_75t_L [list $middle_x $middle_y] $trunk_net]

set north_y [lindex [dict get $slice_xy u_slice0] 1]
set south_y [lindex [dict get $slice_xy u_slice2] 1]
set north_net [add_buffer clk_h_north BUFx12f_ASAP7_75t_L [list $middle_x $north_y] $bar_net]
set south_net [add_buffer clk_h_south BUFx12f_ASAP7_75t_L [list $middle_x $south_y] $bar_net]

# BRANCHES
# Each branch buffer stands 2 um inside the spine from its slice's pin and drives the pin and the slice's
# lock-up latches. A second buffer on the same arm takes the boundary registers, whose tree is built below,
# so that delay added ahead of the pin leaves them in place.
set tap_nets {}
foreach name $slices arm_net [list $north_net $north_net $south_net $south_net] {
  lassign [dict get $slice_xy $name] pin_x pin_y
  set inward [expr {$pin_x < $middle_x ? 2000 : -2000}]
  set index [string index $name end]
  set branch_net [add_buffer clk_branch$index BUFx12f_ASAP7_75t_L [list [expr {$pin_x + $inward}] $pin_y] $arm_net]
  [dict get $slice_pin $name] connect $branch_net
  foreach latch [dict get $lockups $name] {
    [$latch findITerm CLK] connect $branch_net
  }
  set edge_net [add_buffer clk_edge$index BUFx4_ASAP7_75t_L [list [expr {$pin_x + 2 * $inward}] $pin_y] $arm_net]
  foreach inst [dict get $boundary $name] {
    [$inst findITerm CLK] connect $edge_net
  }
  dict set groups $edge_net [dict get $boundary $name]
  lappend tap_nets [$edge_net getName]
}

# SPINE TAP
# The rest of the spine, clock gates included, hangs from the centre of the H.
set spine_net [add_buffer clk_spine BUFx12f_ASAP7_75t_L [list $middle_x [expr {$middle_y + 1000}]] $bar_net]
foreach iterm $spine_sinks {
  $iterm connect $spine_net
}
lappend tap_nets [$spine_net getName]

# The gated nets need their own trees, since the builder only works on the nets that it is given.
foreach iterm $spine_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: trees for $tap_nets"

# TREES
# BUFx4 leaves gave six clock pins 68 ps of slew at TT against 60, so the
# leaves are BUFx8 at least.
set_thread_count 1
clock_tree_synthesis -clk_nets $tap_nets \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_thread_count $::env(THREADS)

# The spine's ungated registers hang on the leaves of a tree that spans the
# whole die, and in the tall, narrow spine a leaf net ran 159 um, which gave
# its clock pins 102 ps of slew at TT against 60. Long clock wires get
# repeaters.
repair_clock_nets -max_wire_length 40
set_placement_padding -global -left 0 -right 0
detailed_placement

set ::clock_tree_built 1
source $::env(SDC)
estimate_parasitics -placement

# BALANCE
# The slice registers see the slice pin plus the slice's own insertion. Each tap net is delayed by a chain of
# buffers at its root until its own registers' mean arrival meets that target at SS. The spine goes first,
# since the gated nets hang below it.
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk slow]} continue
    set total [expr {$total + [dict get $times core_clk slow]}]
    incr count
  }
  return [expr {$count ? 1e12 * $total / $count : 0.0}]
}

# Register names hold brackets, which sta's lookups would read as wildcards, so clock pins are matched by name.
foreach pin [sta::all_registers -clock_pins] {
  dict set clock_pin_of [string map {\\ {}} [get_full_name $pin]] $pin
}

set slice_pins {}
foreach name $slices {
  lappend slice_pins [sta::find_pin $name/core_clk]
}

proc own_registers {net_name} {
  set pins {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDFH|DFFHQN)} $master]} {
        set name [string map {\\ {}} [$inst getName]]/CLK
        if {[dict exists $::clock_pin_of $name]} {
          lappend pins [dict get $::clock_pin_of $name]
        }
      }
    }
  }
  return $pins
}

proc add_delay {net_name count cell} {
  set block [ord::get_db_block]
  for {set i 0} {$i < $count} {incr i} {
    set driver [[$block findNet $net_name] getFirstOutput]
    set location [lmap value [center [$driver getInst]] {expr {$value / 1000.0}}]
    insert_buffer -buffer_cell $cell -net $net_name -location $location -buffer_name clk_delay
  }
  estimate_parasitics -placement
}

# Each group of registers is named by the net at its root: the ungated spine registers sit below the
# builder's own register root, so the clock gates keep their place.
set spine_registers_net [$spine_net getName]_regs
if {[$block findNet $spine_registers_net] eq "NULL"} {
  set spine_registers_net [$spine_net getName]
}
set groups {}
foreach net_name [concat [list $spine_registers_net] [lrange $tap_nets 0 3] [lrange $tap_nets 5 end]] {
  set pins [own_registers $net_name]
  if {[llength $pins]} {
    dict set groups $net_name $pins
  }
}

# OUTLIERS
# The builder hangs a few registers by the south edge (the reset synchronizer, the egress's valid flags) on a
# leaf up to 170 um away, and the repeaters on that wire land them 100 ps after the rest of their tree. Each
# register more than 15 ps after its group's median gets a BUFx8 of its own beside it, fed from the level of
# its tree that lands it nearest the median. Repeaters left without a load are removed.
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e12 * [dict get $times core_clk slow]}]
}

proc upper_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc remove_idle_repeaters {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

set outlier_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set outliers 0
dict for {net_name pins} $groups {
  set times [lsort -real [lmap pin $pins {pin_arrival $pin}]]
  set median [lindex $times [expr {[llength $times] / 2}]]
  foreach pin $pins {
    set before [pin_arrival $pin]
    if {$before < $median + 15.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    set leaf_net [$iterm getNet]
    set register [$iterm getInst]
    set buffer [odb::dbInst_create $block $outlier_master clk_outlier_$outliers]
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block clk_outlier_${outliers}_y]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    $iterm disconnect
    $iterm connect $buffer_net
    set best ""
    set best_time 1e12
    set net [upper_net $leaf_net]
    while {$net ne "NULL"} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set time [pin_arrival $pin]
      if {abs($time - $median) < abs($best_time - $median)} {
        set best $net
        set best_time $time
      }
      if {$time < $median - 25.0} break
      set net [upper_net $net]
    }
    if {$best eq ""} {
      $iterm disconnect
      $iterm connect $leaf_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    remove_idle_repeaters $leaf_net
    estimate_parasitics -placement
    # A level too early takes BUFx2 delay ahead of the new buffer.
    for {set count 0} {$count < 4 && [pin_arrival $pin] < $median - 10.0} {incr count} {
      insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins [$buffer getName]/A] \
        -location [lmap value [center $buffer] {expr {$value / 1000.0}}] -buffer_name clk_outlier_delay
      estimate_parasitics -placement
    }
    puts [format "cts: %s from %.1f to %.1f ps on %s, median %.1f ps" [$register getName] $before \
      [pin_arrival $pin] [$best getName] $median]
    incr outliers
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# One buffer is measured first, the chain is sized from it, and then topped up once from the mean of all,
# since the first buffer drives a lighter load than the others.
proc pad {net_name pins goal cell} {
  set before [mean_arrival $pins]
  set now $before
  set added 0
  if {$before < $goal - 10} {
    # One buffer at a time, measured after each, until the next one would
    # overshoot the goal by more than it now falls short. Sized from the
    # first buffer's step, the chains overshot: the job table's mean landed
    # 7 ps past its goal in top run 9 and 13 ps past with LVT buffers.
    set step 0.0
    while {$added < 40 && $now + $step / 2.0 < $goal} {
      add_delay $net_name 1 $cell
      set next [mean_arrival $pins]
      set step [expr {$next - $now}]
      set now $next
      incr added
    }
  }
  puts [format "cts: %s, %d sinks from %.1f to %.1f ps with %d delay buffers" \
    $net_name [llength $pins] $before [mean_arrival $pins] $added]
}

# Slice pins first, on their branch nets, each to the latest slice pin. The
# slice pin is a heavy load: a BUFx2 alone added 190 ps there and a BUFx8
# about 27 ps, and whole BUFx8 steps left the south pins 13 ps past the
# north ones in top run 15 (runs/clean-03-make-signoff). Each buffer is
# chosen from several sizes: every size is tried at the branch buffer's
# output and taken out again, and the one that lands the pin nearest the
# latest is kept, as long as it brings the pin nearer. A pin within 3 ps of
# the latest keeps its place.
proc split_branch {net master_name name} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block ${name}_y]
  $buffer_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  estimate_parasitics -placement
  return $buffer
}

proc join_branch {buffer} {
  set net [[$buffer findITerm A] getNet]
  set buffer_net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$buffer_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $buffer_net
  estimate_parasitics -placement
}

set latest_slice 0.0
foreach pin $slice_pins {
  set latest_slice [expr {max($latest_slice, [mean_arrival [list $pin]])}]
}
set pin_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set pin_delays 0
foreach name $slices {
  set index [string index $name end]
  set pin [sta::find_pin $name/core_clk]
  set before [mean_arrival [list $pin]]
  set net [[[[ord::get_db_block] findInst clk_branch$index] findITerm Y] getNet]
  set added {}
  while {[llength $added] < 4} {
    set error [expr {$latest_slice - [mean_arrival [list $pin]]}]
    if {$error <= 3.0} break
    set best ""
    set best_error $error
    foreach cell $pin_cells {
      set buffer [split_branch $net $cell clk_pin_delay_$pin_delays]
      set trial_error [expr {abs($latest_slice - [mean_arrival [list $pin]])}]
      join_branch $buffer
      if {$trial_error < $best_error} {
        set best $cell
        set best_error $trial_error
      }
    }
    if {$best eq ""} break
    set buffer [split_branch $net $best clk_pin_delay_$pin_delays]
    incr pin_delays
    lappend added $best
    set net [[$buffer findITerm Y] getNet]
  }
  puts [format "cts: %s pin from %.1f to %.1f ps (latest %.1f ps) with %s" $name $before \
    [mean_arrival [list $pin]] $latest_slice [expr {[llength $added] ? [join $added ", "] : "no buffer"}]]
}

# Then every group of registers, to the slices' mean insertion or the latest group as built.
set slice_arrival [mean_arrival $slice_pins]
set target [expr {$slice_arrival + $::env(SLICE_INSERTION_PS)}]
dict for {net_name pins} $groups {
  set target [expr {max($target, [mean_arrival $pins])}]
}
puts [format "cts: slice pins at %.1f ps (mean), target %.1f ps" $slice_arrival $target]
dict for {net_name pins} $groups {
  pad $net_name $pins $target $::delay_cell
}

# EARLY LEAVES
# A chain at a group's root moves the whole group, and the group's leaves
# still spread around its mean. In top run 10 the earliest leaf of the
# spine's register tree (3 registers, 17 ps ahead of the target in this
# stage's estimate) routed to 254.8 ps at FF, 0.3 ps ahead of the slices'
# window, and five more leaves of that tree were 10 to 15 ps ahead
# (runs/top-10-early-leaves). Every leaf more than 10 ps ahead of the
# target gets one buffer between its driver and its own registers, of the
# size that lands it nearest the target. A BUFx2 there added 32 to 37 ps,
# far past the target, so each size is tried and taken out again before the
# nearest is kept. Repeaters on the leaf stay on the driver, because in a
# first trial two registers behind one followed the buffer and landed past
# the slices' window at SS. Late leaves keep their place, since the outliers
# above took the latest registers.
proc split_leaf {leaf_net sinks master_name} {
  set block [ord::get_db_block]
  set driver [$leaf_net getFirstOutput]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clk_leaf_delay_$::leaf_delays]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block clk_leaf_delay_${::leaf_delays}_y]
  $buffer_net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $buffer_net
  incr ::leaf_delays
  estimate_parasitics -placement
  return $buffer
}

proc join_leaf {buffer} {
  set leaf_net [[$buffer findITerm A] getNet]
  set buffer_net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$buffer_net getITerms] {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  odb::dbNet_destroy $buffer_net
  estimate_parasitics -placement
}

set ::leaf_delays 0
set leaf_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
dict for {net_name pins} $groups {
  set leaves [dict create]
  foreach pin $pins {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  dict for {leaf_name leaf_pins} $leaves {
    set before [mean_arrival $leaf_pins]
    if {$before >= $target - 10.0} continue
    set leaf_net [$block findNet $leaf_name]
    set sinks [lmap pin $leaf_pins {sta::sta_to_db_pin $pin}]
    set best ""
    set best_error [expr {$target - $before}]
    foreach cell $leaf_cells {
      set buffer [split_leaf $leaf_net $sinks $cell]
      set error [expr {abs([mean_arrival $leaf_pins] - $target)}]
      join_leaf $buffer
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    if {$best ne ""} {
      split_leaf $leaf_net $sinks $best
    }
    puts [format "cts: leaf %s, %d sinks from %.1f to %.1f ps with %s" \
      $leaf_name [llength $leaf_pins] $before [mean_arrival $leaf_pins] [expr {$best eq "" ? "no buffer" : $best}]]
  }
}

detailed_placement
estimate_parasitics -placement
report_figures cts_built
report_clock_latency -scenes slow > $::report_dir/cts.latency.rpt

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -max_passes 10
# Hold buffers are held to 10% of the cells. Running out is reported with the figures below, not as a crash.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_figures cts
report_paths cts
report_clock_skew -setup -scenes slow > $::report_dir/cts.skew.rpt

write_db $::env(OUT)
