source flow/platform.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set reports $::env(FLAT_REPORTS)
if {$corner ni {slow fast} || $parasitics ni {extracted estimated}} {
  error "corner $corner or parasitics $parasitics unknown"
}
puts "flat mode $mode corner $corner parasitics $parasitics"

# The kit's own Liberty gives most input pins a wider capacitance range than the platform copy, so its
# early paths are faster and its late paths slower. flat_timing.py judges hold and removal with each of the
# two files and lists setup and recovery with the kit's file beside the platform copy's.
set session ${mode}_$corner
set cell_liberty $cell_lib($corner)
if {$::env(FLAT_LIBERTY) eq "kit"} {
  set cell_liberty $kit_dir/sg13g2_stdcell/lib/[file tail $cell_lib($corner)]
  append session _kit
} elseif {$::env(FLAT_LIBERTY) ne "flow"} {
  error "cell library $::env(FLAT_LIBERTY) unknown"
}
puts "cell liberty $cell_liberty"

# both levels, the lane once for its four instances
read_liberty $cell_liberty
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
set flat_sdc $reports/$session.sdc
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

# Lane budgets. Each side of a registered lane port counts from the mean clock arrival at its own
# level's registers, as the SDC budgets do. The crossing net is counted on the top's side, because
# the lane's port buffers sit at its pins.
set period [get_property [get_clocks clk] period]
set half [expr {$period / 2.0}]
set mean(top) [mean_clock_arrival clk]
foreach lane $lanes {
  set mean([get_full_name $lane]) 0.0
}
if {[[sta::find_clock clk] is_propagated]} {
  dict for {pin corners} [dict get [::clock_arrival::all_latencies] clk] {
    if {![regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane_name]} continue
    if {[string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} continue
    dict lappend lane_arrivals $lane_name [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  dict for {lane_name values} $lane_arrivals {
    set mean($lane_name) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}
foreach level [lsort [array names mean]] {
  puts [format "budget mean %s %.4f" $level $mean($level)]
}

set budget_checks [dict get {slow {setup max hold min} fast {hold min}} $corner]
set unregistered {clk rst_n scan_en test_mode scan_in scan_out}

# every path end through a set of lane pins, with its check
proc ends_through {pins side roles} {
  set found {}
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    if {[lindex [$end check_role] end] in $roles} {
      lappend found $end
    }
  }
  return $found
}

proc worst_through {pins side roles} {
  set worst ""
  foreach end [ends_through $pins $side $roles] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$end pin]]]
    }
  }
  return $worst
}

# both sides of one path, split at its leaf pin on the boundary
proc account {key end boundary check launch capture} {
  upvar #0 budget_figures figures
  set clocks [list [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
  if {$clocks ne "clk clk"} {
    dict set figures $key foreign "[get_full_name [$end pin]] $clocks"
    return
  }
  set at ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    if {[dict exists $boundary $name]} {
      set at $name
      set arrival [get_property $point arrival]
      break
    }
  }
  if {$at eq ""} {
    dict set figures $key foreign "[get_full_name [$end pin]] crosses no boundary pin"
    return
  }
  dict set figures $key seen $at 1
  set slack [get_property $end slack]
  if {$check eq "setup"} {
    set required [expr {$arrival + $slack}]
    set parts [list launch [expr {$arrival - $::mean($launch)}] capture [expr {$::period + $::mean($capture) - $required}]]
    set worse max
  } else {
    set required [expr {$arrival - $slack}]
    set parts [list launch [expr {$arrival - $::mean($launch)}] capture [expr {$::mean($capture) - $required}]]
    set worse min
  }
  if {![dict exists $figures $key slack] || $slack < [dict get $figures $key slack]} {
    dict set figures $key slack $slack
    dict set figures $key end [get_full_name [$end pin]]
  }
  foreach {part value} $parts {
    if {![dict exists $figures $key $part] || [tcl::mathfunc::$worse $value [dict get $figures $key $part]] != [dict get $figures $key $part]} {
      dict set figures $key $part $value
      dict set figures $key ${part}_at [dict get $boundary $at]
    }
  }
}

# leaf pins of a lane port on the lane's side, loads of an input and the driver of an output; an
# antenna diode on the port's net has no timing arc, so no path crosses it
proc leaves {hierarchical} {
  set direction [get_property $hierarchical direction]
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $hierarchical]]] {
    if {[$pin is_hierarchical] || [get_property $pin direction] ne $direction} continue
    if {[string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend found $pin
  }
  return $found
}

set budget_figures {}
foreach lane $lanes {
  set lane_name [get_full_name $lane]
  set boundary {input {} output {}}
  set through {input {} output {}}
  set unknown {}
  foreach hierarchical [get_pins $lane_name/*] {
    set port [string range [get_full_name $hierarchical] [string length $lane_name/] end]
    if {[regsub {\[\d+\]$} $port {}] in $unregistered} continue
    set direction [get_property $hierarchical direction]
    if {$direction ni {input output}} {
      lappend unknown $port
      continue
    }
    set found [leaves $hierarchical]
    if {![llength $found]} {
      lappend unknown $port
    }
    foreach pin $found {
      dict set boundary $direction [get_full_name $pin] $port
      dict lappend through $direction $pin
    }
  }
  if {[llength $unknown]} {
    puts "budget $lane_name unmapped [join $unknown ,]"
  }

  foreach {direction key_name launch capture} [list input top_to_lane top $lane_name output lane_to_top $lane_name top] {
    set pins [dict get $boundary $direction]
    foreach {check side} $budget_checks {
      set key [list $lane_name $check $key_name]
      dict set budget_figures $key seen {}
      foreach end [ends_through [dict get $through $direction] $side $check] {
        account $key $end $pins $check $launch $capture
      }

      # a pin that no worst path crossed is timed alone, unless it is constant
      set constant 0
      set untimed {}
      dict for {pin port} $pins {
        if {[dict exists $budget_figures $key seen $pin]} continue
        if {[sta::pin_sim_logic_value [get_pins $pin]] in {0 1}} {
          incr constant
          continue
        }
        foreach end [ends_through [get_pins $pin] $side $check] {
          account $key $end $pins $check $launch $capture
        }
        if {![dict exists $budget_figures $key seen $pin]} {
          lappend untimed $port
        }
      }
      if {[llength $untimed]} {
        puts "budget $lane_name $check $key_name untimed [join $untimed ,]"
      }

      set figures [dict get $budget_figures $key]
      if {[dict exists $figures foreign]} {
        puts "budget $lane_name $check $key_name foreign [dict get $figures foreign]"
      }
      if {![dict exists $figures slack]} {
        puts "budget $lane_name $check $key_name none"
        continue
      }
      set top_part [expr {$direction eq "input" ? "launch" : "capture"}]
      set lane_part [expr {$direction eq "input" ? "capture" : "launch"}]
      puts [format "budget %s %s %s slack %.3f top %.3f lane %.3f half %.3f pins %d constant %d end %s top_at %s lane_at %s" \
        $lane_name $check $key_name [dict get $figures slack] [dict get $figures $top_part] [dict get $figures $lane_part] \
        $half [dict size [dict get $figures seen]] $constant [dict get $figures end] \
        $lane_name/[dict get $figures ${top_part}_at] $lane_name/[dict get $figures ${lane_part}_at]]
    }
  }

  # unregistered ports as whole paths
  set whole [list rst_n [dict get {slow {recovery max removal min} fast {removal min}} $corner]]
  if {$mode eq "shift"} {
    lappend whole scan_in $budget_checks scan_out $budget_checks
  }
  foreach {key_name checks} $whole {
    set pins {}
    foreach hierarchical [get_pins $lane_name/$key_name*] {
      lappend pins {*}[leaves $hierarchical]
    }
    foreach {check side} $checks {
      set worst [worst_through $pins $side $check]
      if {$worst eq ""} {
        puts "budget $lane_name $check $key_name none"
      } else {
        puts [format "budget %s %s %s slack %.3f end %s" $lane_name $check $key_name {*}$worst]
      }
    }
  }
}

set name $reports/$session
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $name.setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $name.hold
report_check_types -recovery -removal -violators > $name.async
puts "done"
