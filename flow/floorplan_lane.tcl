source flow/load.tcl
source flow/macros.tcl
read_libraries slow
read_verilog $build_dir/1_synth.v
link_design $design

# outline
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$die_width - $core_margin_x}]
set core_ury [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# tracks on the cell grid, so that mirrored copies stay on it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# abc buffers out, ties spread
remove_buffers
foreach tie [list $tie_low $tie_high] {
  set cell [lindex [get_lib_cells */[lindex $tie 0]] 0]
  set library [get_name [get_property $cell library]]
  repair_tie_fanout -separation 5 $library/[lindex $tie 0]/[lindex $tie 1]
}

# macro rows along the outer and spine-facing edges, pins facing the band
foreach {wrapper edge side orient} $macro_rows {
  set inst [find_macro $wrapper]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  if {$side eq "west"} {
    set x $core_llx
  } else {
    set x [snap_down [expr {$core_urx - $width}] 0.48]
  }
  if {$edge eq "south"} {
    set y $core_lly
  } else {
    set y [snap_down [expr {$core_ury - $height}] 0.42]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  add_halo $inst $macro_halo
  set box [$inst getBBox]
  set placed($edge,$side) [list [$box xMin] [$box xMax]]
}

# no rows under the macros and their halos, so that no Metal1 rail runs into an SRAM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pin field between the spine-facing macros, north edge
suppress_message PPL 70
set field_llx [expr {[lindex $placed(north,west) 1] / 1000.0 + $macro_halo}]
set field_urx [expr {[lindex $placed(north,east) 0] / 1000.0 - $macro_halo}]
place_signal_pins north $field_llx $field_urx [pins_matching $pin_groups]
check_pins_placed

report_floorplan $build_dir/2_floorplan.rpt
write_stage 2_floorplan
