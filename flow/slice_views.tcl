set ::no_timing 1
source $::env(FLOW_DIR)/open.tcl
set corner $::env(CORNER)
set view_dir [file dirname $::env(OUT)]
set final [file rootname $::env(IN)]
# A level writes one set of views for each mode whose timing the chip needs;
# the set's name heads each library's name. The abstract, netlist and
# parasitics go with the set named after the design.
set view_set [expr {[info exists ::env(VIEW_SET)] ? $::env(VIEW_SET) : $::env(DESIGN)}]

# LIBRARIES
# One corner per session: with several loaded, every view would take the
# slow corner's clock-to-output.
set libraries [dict get {ss LIBS_SLOW tt LIBS_TYPICAL ff LIBS_FAST} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $final.spef

# CONSTRAINTS
# write_timing_model counts the input driver into every arc, so the views
# are written from a copy of the SDC without set_driving_cell. The source
# latency is left to the top, which times the slice where it stands.
set sdc_copy $view_dir/${view_set}_views_$corner.sdc
set input [open $::env(SDC)]
set output [open $sdc_copy w]
# A port named in FREE_PORTS loses its case analysis in the copy. In OpenSTA
# a clock gate whose test enable is held at 1 passes no rising edge, so with
# scan_en held at 1 the scan inputs that enter behind the spine's clock gates
# got no setup or hold check in the shift set; with scan_en free the gates
# pass the clock and every scan path is timed.
set free_ports [expr {[info exists ::env(FREE_PORTS)] ? $::env(FREE_PORTS) : ""}]
foreach line [split [read $input] "\n"] {
  set held 0
  foreach port $free_ports {
    if {[string match "set_case_analysis * \\\[get_ports $port\\\]" [string trim $line]]} {
      set held 1
    }
  }
  if {![string match "set_driving_cell*" [string trim $line]] && !$held} {
    puts $output $line
  }
}
close $input
close $output
set ::clock_tree_built 1
source $sdc_copy
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${view_set}_$corner -cell_name $::env(DESIGN) $::env(OUT)
if {$corner eq "tt" && $view_set eq $::env(DESIGN)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
  file copy -force $final.v $view_dir/$::env(DESIGN).v
  file copy -force $final.spef $view_dir/$::env(DESIGN).spef
}
