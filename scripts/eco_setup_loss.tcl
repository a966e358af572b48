# Setup slack of every top endpoint under LOSS_LIMIT at slow, in one state of the top: before the
# ECO (the routed database and its extraction) or after it (the final database and its extraction),
# with the lanes by their Liberty model, in one mode and with one cell Liberty. Run by
# scripts/eco_setup_loss.py, one state a session:
#   LOSS_ODB LOSS_SPEF LOSS_LANE_LIB LOSS_MODE LOSS_OUT LOSS_LIMIT [LOSS_KIT=1]
source flow/platform.tcl

set cell_liberty $cell_lib(slow)
if {[info exists ::env(LOSS_KIT)]} {
  set cell_liberty $kit_dir/sg13g2_stdcell/lib/[file tail $cell_liberty]
}
foreach name {LOSS_ODB LOSS_SPEF LOSS_LANE_LIB} {
  if {![file readable $::env($name)]} {
    error "$name: $::env($name) is not readable"
  }
}
read_liberty $cell_liberty
foreach master $sram_masters {
  read_liberty [sram_lib $master slow]
}
read_liberty $::env(LOSS_LANE_LIB)
read_db $::env(LOSS_ODB)
read_spef $::env(LOSS_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(LOSS_MODE)
set ::env(SIGNOFF_MODE) $::env(LOSS_MODE)
read_sdc constraints/prach_top.sdc
set_propagated_clock [all_clocks]

set out [open $::env(LOSS_OUT) w]
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(LOSS_LIMIT)] {
  if {[$end check_role] ne "setup"} continue
  puts $out [format "%s %.4f" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
  incr count
}
close $out
puts "ENDPOINTS $count"
