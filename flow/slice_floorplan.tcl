set ::no_timing 1
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]

# OUTLINE
set ram_width 16.72
set ram_height 84.0
set channel_width 7.668
set meta_width 8.36
set meta_gap 4.32
set margin 1.08
set east_margin 2.16
set band_height 12.69

set core_left $margin
set core_bottom $margin
set row_width [expr {6 * $ram_width + 3 * $channel_width + $meta_gap + $meta_width}]
set core_right [expr {$core_left + ceil($row_width / 0.054) * 0.054}]
set core_top [expr {$core_bottom + $band_height + $ram_height}]
set die_width [expr {$core_right + $east_margin}]
set die_height [expr {$core_top + $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core_top [expr {[[$block getCoreArea] yMax] / 1000.0}]
set core_right [expr {[[$block getCoreArea] xMax] / 1000.0}]

# BANK MACROS
# Three pairs along the north edge. In each pair bank 0 is mirrored so that
# both pin edges face the channel between them. Neighbouring pairs abut back
# to back. The row sits on an M4 track so that every macro pin is on one.
set ram_bottom [expr {floor(($core_top - $ram_height) / 0.048) * 0.048}]
set x $core_left
foreach k {0 1 2} {
  place_macro -macro_name u_bank0_ram$k.u_macro -location [list $x $ram_bottom] -orientation MY -exact
  set x [expr {$x + $ram_width + $channel_width}]
  place_macro -macro_name u_bank1_ram$k.u_macro -location [list $x $ram_bottom] -orientation R0 -exact
  set x [expr {$x + $ram_width}]
}

# METADATA MACRO
# It stands upright in the south-east corner, pins west to the scheduler and
# to a strip beside the last bank macro. Turned to fit the band, its M4 pins
# would lie on a horizontal edge, where the router finds no access point.
set meta_bottom [expr {ceil($core_bottom / 0.048) * 0.048}]
place_macro -macro_name u_meta_ram.u_macro \
  -location [list [expr {$core_right - $meta_width}] $meta_bottom] -orientation R0 -exact

# SEAMS
# Abutting macros leave no room for cells, but the row cut leaves slivers at
# the seam ends. Block them.
foreach k {0 1} {
  set seam [expr {$core_left + ($k + 1) * (2 * $ram_width + $channel_width)}]
  create_blockage -region [list [expr {$seam - 1.0}] [expr {$ram_bottom - 1.0}] \
    [expr {$seam + 1.0}] $core_top]
}

# ROWS AND TAPS
# Every row gets an end cap at both ends, which is a tap, so the 9 um channel
# rows are within the tap distance without taps of their own.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 0.5 -halo_width_y 0.5

# PINS
# All pins are on the spine-facing east edge: blocks in the north, clock and
# reset in the middle, results and scan in the south.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -region right:[expr {$middle + 4}]-[expr {$die_height - 2}] \
  -pin_names {blk_valid blk_data[*] blk_mode blk_expected[*] blk_exponent[*] blk_flush blk_credit}
set_io_pin_constraint -region right:[expr {$middle - 2}]-[expr {$middle + 2}] \
  -pin_names {core_clk rst_n}
set_io_pin_constraint -region right:16-[expr {$middle - 4}] \
  -pin_names {res_valid res_data[*] res_credit}
set_io_pin_constraint -region right:2-14 -pin_names {scan_en scan_in[*] scan_out[*]}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.192

# MACRO REPORT
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "%-24s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
report_design_area

write_db $::env(OUT)
