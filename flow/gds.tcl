set level $::env(LEVEL)
source flow/platform.tcl
source flow/settings_$level.tcl

set lefs [list $tech_lef $cell_lef]
set files [list $cell_gds]
foreach master $macro_masters {
  lappend lefs [sram_lef $master]
  lappend files [sram_gds $master]
}
foreach block $blocks {
  lappend lefs [file normalize $block_dir/$block.lef]
  lappend files [file normalize $block_dir/6_final.gds]
}

set env(GDS_DESIGN) $design
set env(GDS_TECH) $klayout_tech
set env(GDS_LAYER_MAP) $layer_map
set env(GDS_LEFS) $lefs
set env(GDS_FILES) $files
set env(GDS_DEF) [file normalize $build_dir/6_final.def]
set env(GDS_OUT) [file normalize $build_dir/6_final.gds]
exec klayout -b -r flow/gds.py >@ stdout 2>@ stderr
