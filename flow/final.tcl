source flow/load.tcl
source flow/macros.tcl
source flow/report.tcl
read_libraries {slow fast}
read_db $build_dir/$routed_stage.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# plain fill cells only: decap cells break Metal1 spacing beside routed wires
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# extracted parasitics as the sign-off scales them, wire capacitance +12% at slow and -12% at fast
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
set in [open $build_dir/6_final.spef]
set nominal [read $in]
close $in
foreach {corner scale} {slow 1.12 fast 0.88} {
  set out [open $build_dir/6_final_$corner.spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $out
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
report_stage 6_final
save_image -width 560 $build_dir/6_final.png
