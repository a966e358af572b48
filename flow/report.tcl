proc report_stage {stage} {
  set file $::build_dir/$stage.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $file.setup
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $file.hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.electrical
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks > $file.check_setup

  set out [open $file w]
  puts $out [format "wns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  }
  puts $out [format "cell_area %.0f" $area]
  close $out

  # an unconstrained endpoint, an unclocked register or a port without a delay stops the flow
  set in [open $file.check_setup]
  set problems [string trim [read $in]]
  close $in
  if {$problems ne ""} {
    error "check_setup of $stage:\n$problems"
  }
}
