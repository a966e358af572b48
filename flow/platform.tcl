set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rc_script $platform_dir/setRC.tcl

# The cells are timed with the platform's Liberty, the copy that the sign-off reads. The kit's
# libs.ref holds a later revision with wider pin capacitance ranges (run record "Two copies of the standard-cell Liberty").
# The top's settings replace them by the kit's files, which are the slower for late paths and the
# faster for early ones (flow/settings_top.tcl).
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib

set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m55C
set corner_suffix(typ) typ_1p20V_25C

set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

proc sram_lef {name} {
  return $::kit_dir/sg13g2_sram/lef/$name.lef
}

proc sram_lib {name corner} {
  return $::kit_dir/sg13g2_sram/lib/${name}_$::corner_suffix($corner).lib
}

set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# cells that the kit's own flow keeps out of mapping and repair, and the pads for synthesis
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_synthesis [concat $dont_use sg13g2_IOPad*]

set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2

set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set layer_map $platform_dir/sg13g2.map
set klayout_tech $platform_dir/sg13g2.lyt
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds

proc sram_gds {name} {
  return $::kit_dir/sg13g2_sram/gds/$name.gds
}
