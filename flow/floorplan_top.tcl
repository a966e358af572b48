source flow/load.tcl
source flow/macros.tcl
read_libraries slow
read_verilog $build_dir/1_synth.v
link_design $design

# outline: two lanes and a channel across, two lanes, two channels and the spine up, at the aspect ratio
set lane_master [[ord::get_db] findMaster [lindex $blocks 0]]
set lane_width [expr {[$lane_master getWidth] / 1000.0}]
set lane_height [expr {[$lane_master getHeight] / 1000.0}]
set die_width [expr {2 * $die_margin_x + 2 * $lane_width + $channel_x}]
set fixed_height [expr {2 * $die_margin_y + 2 * $lane_height + 2 * $channel_y}]
set spine_height [expr {max($spine_min_height, $die_width / $aspect_ratio - $fixed_height)}]
set spine_height [expr {ceil($spine_height / 3.78 - 1e-6) * 3.78}]
set die_height [expr {$fixed_height + $spine_height}]
set core_llx $die_margin_x
set core_lly $die_margin_y
set core_urx [expr {$die_width - $die_margin_x}]
set core_ury [expr {$die_height - $die_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

remove_buffers
foreach tie [list $tie_low $tie_high] {
  set cell [lindex [get_lib_cells */[lindex $tie 0]] 0]
  set library [get_name [get_property $cell library]]
  repair_tie_fanout -separation 5 $library/[lindex $tie 0]/[lindex $tie 1]
}

# the spine is the only place for the top's cells: rows elsewhere go, so channels stay plain
set spine_lly [expr {$core_lly + $lane_height + $channel_y}]
set spine_ury [expr {$spine_lly + $spine_height}]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($spine_lly * 1000) || [$box yMax] > round($spine_ury * 1000)} {
    odb::dbRow_destroy $row
  }
}

# lanes
set east_x [expr {$core_llx + $lane_width + $channel_x}]
set north_y [expr {$spine_ury + $channel_y}]
foreach {name edge side orient} $lane_places {
  set x [expr {$side eq "west" ? $core_llx : $east_x}]
  set y [expr {$edge eq "south" ? $core_lly : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[block] findInst $name] setPlacementStatus LOCKED
}

# spine memories
foreach {wrapper edge side orient} $macro_rows {
  set inst [find_macro $wrapper]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  if {$side eq "centre"} {
    set x [snap_down [expr {($die_width - $width) / 2}] 0.48]
  } else {
    set x [snap_down [expr {$core_urx - $report_end_width - $width}] 0.48]
  }
  if {$edge eq "south"} {
    set y [expr {ceil($spine_lly / 0.42 - 1e-6) * 0.42}]
  } else {
    set y [snap_down [expr {$spine_ury - $height}] 0.42]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  add_halo $inst $macro_halo
}

# no rows under the spine memories and their halos, so that no Metal1 rail runs into an SRAM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: streams and reports at the spine's ends, north and south ports around the centre channel
suppress_message PPL 70
set centre [expr {$die_width / 2}]
set north_low [expr {$centre - $north_pin_span / 2}]
set north_high [expr {$centre + $north_pin_span / 2}]
foreach {edge patterns} $pin_edges {
  set names [pins_matching $patterns]
  if {$edge in {west east}} {
    place_signal_pins $edge $spine_lly $spine_ury $names
  } else {
    place_signal_pins $edge $north_low $north_high $names
  }
}
check_pins_placed

report_floorplan $build_dir/2_floorplan.rpt
write_stage 2_floorplan
