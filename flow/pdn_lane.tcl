source flow/load.tcl
source flow/macros.tcl
read_libraries slow
read_db $build_dir/2_scan.odb

# supplies, array supply of every SRAM on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, and TopMetal1 straps that end short of the open strip on the east edge
set core [[block] getCoreArea]
set core_width [expr {[$core dx] / 1000.0}]
set strap_span [expr {$core_width - $open_strip_width - $strap_top_offset - $strap_top_width}]
set strap_count [expr {int(floor($strap_span / $strap_top_pitch)) + 1}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
  -offset $strap_top_offset -number_of_straps $strap_count
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the SRAMs' Metal4 supply pins, joined to the TopMetal1 straps
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $strap_macro_width -pitch $strap_macro_pitch \
  -offset $strap_macro_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# the grid alone here: cells are checked on their rails once placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_stage 2_pdn
