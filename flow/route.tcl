source flow/load.tcl
source flow/macros.tcl
read_libraries slow
read_db $build_dir/5_1_grt.odb

set_routing_layers -signal $min_route_layer-$max_route_layer
set route_args [list -output_drc $build_dir/5_2_route.drc -output_maze $build_dir/5_2_route.maze -verbose 1]
detailed_route {*}$route_args

# each round of diodes reroutes the nets that it touched
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![check_antennas]} break
  with_trees_released {
    repair_antennas [lindex $antenna_diode 0] -ratio_margin $antenna_margin
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/5_2_route.antenna

write_stage 5_2_route
save_image -width 560 $build_dir/5_2_route.png
