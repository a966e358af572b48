source flow/load.tcl
source flow/extraction.tcl
read_libraries slow
read_db $build_dir/5_2_route.odb
write_extraction $build_dir/5_2_route
