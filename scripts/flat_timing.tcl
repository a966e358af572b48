source flow/platform.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set reports $::env(FLAT_REPORTS)
if {$corner ni {slow fast} || $parasitics ni {extracted estimated}} {
  error "corner $corner or parasitics $parasitics unknown"
}
puts "flat mode $mode corner $corner parasitics $parasitics"

# both levels, the lane once for its four instances
read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty [sram_lib $master $corner]
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design prach_top

set lanes [get_cells -filter "ref_name == prach_lane" *]
if {[llength $lanes] != 4} {
  error "[llength $lanes] prach_lane instances in the top, not 4"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}

# a driver without parasitics counts only if its net has a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    incr unannotated
    puts "unannotated $name"
    continue
  }
  set loads 0
  set net [$pin net]
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
  }
  if {$loads} {
    incr unannotated
    puts "unannotated $name"
  }
}
puts "annotation unannotated $unannotated"

# port budgets count from the mean arrival at the registers once there is a tree
if {$parasitics eq "extracted"} {
  set ::clock_tree_built 1
}
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
# the top's constraints, with its port reference taken as in the top's own run
set in [open $::env(FLAT_SDC)]
set constraints [read $in]
close $in
set helper "source /opt/signoff/sdc.tcl"
if {![regsub -line "^[string map {. \\.} $helper]\$" $constraints "$helper\nsource scripts/flat_reference.tcl" constraints]} {
  error "$::env(FLAT_SDC) does not source the sign-off's port-budget helper"
}
set flat_lane_names [lmap lane $lanes {get_full_name $lane}]
set flat_sdc $reports/${mode}_$corner.sdc
set out [open $flat_sdc w]
puts -nonewline $out $constraints
close $out

sta::redirect_string_begin
set failed [catch {read_sdc $flat_sdc} message]
set captured [sta::redirect_string_end]
puts -nonewline $captured
if {$failed} {
  error $message
}
puts "reference [lsort [array names ::clock_arrival::chosen]]"
puts "sdc unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.?$} $captured]"

# A placed top has no tree, so its clocks stay ideal and every SRAM clock pin gets the planned lead of
# its early branch instead.
if {$parasitics eq "extracted"} {
  set_propagated_clock [all_clocks]
} else {
  set lead [dict get {slow 1.2 fast 0.65} $corner]
  set sram_clock_pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] -filter "direction == input"] {
    if {[string match *CLK [get_name $pin]]} {
      lappend sram_clock_pins $pin
    }
  }
  set_clock_latency [expr {-$lead}] $sram_clock_pins
  puts "estimate: ideal clocks, [llength $sram_clock_pins] SRAM clock pins $lead ns early"
}
sta::set_recovery_removal_checks_enabled 1

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set problems [string trim [sta::redirect_string_end]]
puts "check_setup lines [expr {$problems eq "" ? 0 : [llength [split $problems "\n"]]}]"
if {$problems ne ""} {
  puts $problems
}

# worst slack of each kind from the worst path of every group, total from every failing endpoint
foreach {kind side async} {setup max 0 recovery max 1 hold min 0 removal min 1} {
  set worst ""
  set where ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {([$end check_role] in {recovery removal}) != $async} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name [$end pin]]
    }
  }
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    if {([$end check_role] in {recovery removal}) != $async} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  if {$worst eq ""} {
    puts "$kind none"
  } else {
    puts [format "%s wns %.3f tns %.3f violations %d at %s" $kind $worst $total $count $where]
  }
}

set name $reports/${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $name.setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $name.hold
report_check_types -recovery -removal -violators > $name.async
puts "done"
