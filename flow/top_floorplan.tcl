set ::no_timing 1
source $::env(FLOW_DIR)/open.tcl

# OUTLINE
# The slices stand in two columns either side of the spine, mirrored about it, with a plain channel between the
# north and south rows. Their bottom edges sit on a multiple of 0.192 um so that the M4 and M6 pins of every copy
# land on the top's tracks.
set slice_master [[ord::get_db] findMaster rde_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set edge_margin 1.536
set spine_width 40.0
set channel 8.0
set track_step 0.192

set spine_left [expr {$edge_margin + $slice_width}]
set spine_right [expr {$spine_left + $spine_width}]
set south_y $edge_margin
set north_y [expr {ceil(($south_y + $slice_height + $channel) / $track_step) * $track_step}]
set die_width [expr {$spine_right + $slice_width + $edge_margin}]
set die_height [expr {$north_y + $slice_height + $edge_margin}]
puts [format "outline: slice %.3f x %.3f, die %.3f x %.3f, channel %.3f" \
  $slice_width $slice_height $die_width $die_height [expr {$north_y - $south_y - $slice_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SLICES
place_macro -macro_name u_slice0 -location [list $edge_margin $north_y] -orientation R0 -exact
place_macro -macro_name u_slice1 -location [list $spine_right $north_y] -orientation MY -exact
place_macro -macro_name u_slice2 -location [list $edge_margin $south_y] -orientation R0 -exact
place_macro -macro_name u_slice3 -location [list $spine_right $south_y] -orientation MY -exact
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# SPINE ROWS
# Rows exist only in the spine column, 1 um clear of the slice edges so that the router reaches their pins,
# and four rows clear of the die's north and south edges, where a rail half outside the die loses its vias.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_left [expr {int(ceil([ord::microns_to_dbu [expr {$spine_left + 1.0}]] / double($site_width))) * $site_width}]
set row_right [expr {int(floor([ord::microns_to_dbu [expr {$spine_right - 1.0}]] / double($site_width))) * $site_width}]
set row_sites [expr {($row_right - $row_left) / $site_width}]
set row_bottom [ord::microns_to_dbu 1.08]
set row_top [expr {[ord::microns_to_dbu $die_height] - [ord::microns_to_dbu 1.08]}]
set row_index 0
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  set row_orient [$row getOrient]
  set row_box [$row getBBox]
  odb::dbRow_destroy $row
  if {$row_y < $row_bottom || [$row_box yMax] > $row_top} continue
  odb::dbRow_create $block spine_row_$row_index $site $row_left $row_y $row_orient HORIZONTAL $row_sites $site_width
  incr row_index
}

# TAPS
# The tap rule allows 30 um, and the spine rows are 38 um long, so one tap lands mid-row besides the end caps.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# PINS
suppress_message PPL 70
# Ingress enters on the spine's north edge and egress leaves on its south edge, so data runs north to south.
# The clock port is placed at the exact middle of the south edge, where the trunk starts.
set pin_step 0.240
set middle_x [expr {round((($spine_left + $spine_right) / 2.0 - 0.012) / 0.048) * 0.048 + 0.012}]

proc place_pin_row {names start_x step edge_y} {
  set x $start_x
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $edge_y] -pin_size {0.024 0.3} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set north_left [concat [bus_bits ing_data 0 63] ing_valid {ing_keep[0]}]
set north_right [concat ing_ready {ing_keep[1]} [bus_bits ing_data 64 127]]
place_pin_row [lreverse $north_left] [expr {$middle_x - $pin_step}] -$pin_step $die_height
place_pin_row $north_right $middle_x $pin_step $die_height

set south_left [concat [bus_bits egr_data 0 63] [bus_bits egr_keep 0 1] egr_valid egr_ready scan_en [bus_bits scan_in 0 7]]
set south_right [concat core_rst_n [bus_bits scan_out 0 7] [bus_bits egr_data 64 127]]
place_pin -pin_name core_clk -layer M5 -location [list $middle_x 0] -pin_size {0.024 0.3} -force_to_die_boundary
place_pin_row [lreverse $south_left] [expr {$middle_x - 3 * $pin_step}] -$pin_step 0
place_pin_row $south_right [expr {$middle_x + 3 * $pin_step}] $pin_step 0

write_db $::env(OUT)
