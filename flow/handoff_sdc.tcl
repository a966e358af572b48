source flow/load.tcl
set_thread_count 4

set build_dir $::env(HANDOFF_LEVEL_DIR)
set block_dir $::env(HANDOFF_LANE_DIR)
set corners {slow typ fast}
read_libraries $corners
read_db $build_dir/6_final.odb

# parasitics first, so that the port reference is the register nearest the mean on the extracted tree
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final[dict get {slow _slow fast _fast typ {}} $corner].spef
}

set ::clock_tree_built 1
read_constraints $::env(HANDOFF_MODE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
