set ::no_timing 1
source $::env(FLOW_DIR)/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Bumps are 16 um pads, each rail on a 50 um pitch both ways, and VSS offset from VDD by 25 um in x and y.
# The two arrays together form one checkerboard on a 25 um pitch, centred on the die, so that VSS gets as
# many bumps as VDD where the die allows. M8 and M9 alternate VDD and VSS every 3.125 um, so that exactly
# two straps of the pad's own net run under every pad. The stripe offset gives the first strap's centre line.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set bump_pitch 50.0
set bump_size 16.0
set board_pitch [expr {$bump_pitch / 2.0}]
set board_columns [expr {int(($die_width - $bump_size) / $board_pitch) + 1}]
set board_rows [expr {int(($die_height - $bump_size) / $board_pitch) + 1}]
set vdd_x0 [expr {($die_width - ($board_columns - 1) * $board_pitch) / 2.0}]
set vdd_y0 [expr {($die_height - ($board_rows - 1) * $board_pitch) / 2.0}]
set vdd_columns [expr {($board_columns + 1) / 2}]
set vdd_rows [expr {($board_rows + 1) / 2}]
set vss_columns [expr {$board_columns / 2}]
set vss_rows [expr {$board_rows / 2}]

set mesh_width 2.0
set mesh_pitch 6.25
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set m9_offset [expr {fmod($vdd_x0 - $mesh_pitch / 4.0, $mesh_pitch)}]
set m8_offset [expr {fmod($vdd_y0 - $mesh_pitch / 4.0, $mesh_pitch)}]

# CORE GRID
# M1 and M2 rails and the M5/M6 straps follow the platform's grid. M7 is shared with signals, so its straps are
# kept to 0.544 um, the widest that its width table allows, on a 5.4 um pitch. At a 10.8 um pitch the drop over
# the slices was 3.8% on VSS. M8 and M9 take 2.0 um, their maximum width, since at 1.6 um the drop was 2.5% on
# VDD. The
# offset keeps every strap clear of the slices' east and west edges: a strap across an edge put its M6 via pads
# beside the slices' M6 pins, and the router left shorts there. The cut pitches keep the stacked vias inside the
# deck's V6 and V8 spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 3.35
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices bring their grid up as M6 pins, and draw 214 of the die's 226 mW. Over them the top routes no
# signal on M7, so their own M7 straps come twice as dense as the spine's, a VDD/VSS pair every 2.7 um. At the
# spine's 5.4 um pitch the VDD drop over the slices was 2.14%. With the dense pitch over the whole die, detailed
# routing stalled at 42 spacing markers on M4 to M6, so the spine keeps its pitch. The halo reaches the die edge
# and the channel, where the core grid would otherwise leave an M7 gap that pdngen cannot repair (PDN-0179).
define_pdn_grid -name slices -macro -cells rde_slice -voltage_domains CORE -halo {0 1.6 0 1.6} -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.9
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078

pdngen -dont_add_pins

# BUMP PINS
# Each pad becomes a supply pin on the M9 straps of its own net that run under it. pdngen adds no pins of its
# own, so these are the only supply pins of the top.
proc add_bump_pins {net_name x0 y0 columns rows pitch size} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
  }
  set m9 [[ord::get_db_tech] findLayer M9]
  set half [ord::microns_to_dbu [expr {$size / 2.0}]]
  set count 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [ord::microns_to_dbu [expr {$x0 + $column * $pitch}]]
      set y [ord::microns_to_dbu [expr {$y0 + $row * $pitch}]]
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box getTechLayer] ne $m9 || [$box isVia]} continue
          if {[$box xMin] < $x - $half || [$box xMax] > $x + $half} continue
          set pin [odb::dbBPin_create $term]
          odb::dbBox_create $pin $m9 [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}]
          $pin setPlacementStatus FIRM
          incr count
        }
      }
    }
  }
  puts "bump pins on $net_name: $count"
}

set vss_x0 [expr {$vdd_x0 + $board_pitch}]
set vss_y0 [expr {$vdd_y0 + $board_pitch}]
add_bump_pins VDD $vdd_x0 $vdd_y0 $vdd_columns $vdd_rows $bump_pitch $bump_size
add_bump_pins VSS $vss_x0 $vss_y0 $vss_columns $vss_rows $bump_pitch $bump_size

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT)
