source flow/platform.tcl

set mode $::env(PATHS_MODE)
set out $::env(PATHS_OUT)
set count $::env(PATHS_COUNT)

# the top as its sign-off times it, the lanes by their model, at slow
set cell_liberty $cell_lib(slow)
if {[info exists ::env(PATHS_KIT)]} {
  set cell_liberty $kit_dir/sg13g2_stdcell/lib/[file tail $cell_liberty]
}
read_liberty $cell_liberty
foreach master $sram_masters {
  read_liberty [sram_lib $master slow]
}
read_liberty $::env(PATHS_LANE_LIB)
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/prach_top.sdc
set_propagated_clock [all_clocks]

# a register's clock arrival, late at launch and early at capture
proc clock_arrival {pin property} {
  set clock [get_pins -quiet [regsub {/[^/]+$} $pin /CLK]]
  if {![llength $clock]} {
    return port
  }
  return [format %.3f [get_property $clock $property]]
}

# worst setup endpoints, read before any arrival query, which frees the path ends
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  if {[$end check_role] ne "setup"} continue
  lappend worst [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] [sta::time_sta_ui [$end slack]]
}
set report [open $out w]
foreach {pin start slack} $worst {
  puts $report [format "end %s from %s slack %.3f launch_clock %s capture_clock %s" $pin $start $slack \
    [clock_arrival $start arrival_max_rise] [clock_arrival $pin arrival_min_rise]]
}
close $report
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $out

# given paths, so that another layout's same path can be read beside these
if {[info exists ::env(PATHS_PAIRS)]} {
  foreach {from to} $::env(PATHS_PAIRS) {
    report_checks -from [concat [get_pins -quiet $from] [get_ports -quiet $from]] -to [get_pins $to] -path_delay max \
      -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $out
  }
}
