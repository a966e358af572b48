# Extracted parasitics as the sign-off scales them, wire capacitance +12% at slow and -12% at fast.
# Extraction reorders the database's wires, which the detailed router then refuses (DRT-1010),
# so it runs only after the stage's database is written.
proc write_extraction {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $name.spef
  set in [open $name.spef]
  set nominal [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set out [open ${name}_$corner.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $out
  }
}

proc read_extraction {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${name}_$corner.spef
  }
}

proc report_eco {step} {
  puts [format "eco %s: setup %.3f tns %.3f hold %.3f slew %d capacitance %d" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators > $::build_dir/5_3_eco_$step.electrical
}
