source flow/load.tcl
source flow/macros.tcl
source flow/extraction.tcl
source flow/block_diodes.tcl
read_libraries {slow fast}
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set test_ports [get_ports $free_test_ports]
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the routed cells stay where they are: only new and resized cells may move
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repairs judge the routed wires by their extraction. The global-route estimate, which nets
# changed here fall back to, read long nets light and hid slew and load misses.
global_route -start_incremental
estimate_parasitics -global_routing
read_extraction $build_dir/5_2_route
report_eco before

# Earlier hold repair ran with both corners in one session on estimated clocks, and left delay
# cells on paths that the extraction shows with hold to spare. On each path short of setup the
# one with the most hold slack goes, and hold repair below puts back what the extraction asks for.
set path_cells {}
foreach end [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  set names {}
  foreach pin [[$end path] pins] {
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && [$cell name] in $hold_cells} {
      lappend names [get_full_name [$pin instance]]
    }
  }
  lappend path_cells $names
}

# hold slacks only once the paths are read, since a hold search frees them
set spare_cells [dict create]
foreach names $path_cells {
  set best ""
  set best_slack $eco_hold_spare
  foreach name $names {
    set slack [get_property [get_pins $name/X] slack_min]
    if {$slack > $best_slack} {
      set best $name
      set best_slack $slack
    }
  }
  if {$best ne ""} {
    dict set spare_cells $best 1
  }
}
set removed_nets {}
foreach name [dict keys $spare_cells] {
  foreach iterm [[[block] findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend removed_nets [[$iterm getNet] getName]
    }
  }
}
puts "eco: [dict size $spare_cells] delay cells removed"
if {[dict size $spare_cells]} {
  remove_buffers {*}[dict keys $spare_cells]
}
report_eco unbuffered

# A register swapped in the database before the resizer's first repair leaves the extraction in a
# state that repair then refuses (EST-0104), so slew and load are repaired once here already.
unset_case_analysis $test_ports
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 $test_ports
report_eco designed

# The tree stage set the lanes' clock against the top's registers on the placement estimate, which
# reads the long clock wires light. On the extraction the delay chain at the top tree's root gains or
# loses buffers behind its head, where they sit together on short nets whose extraction stays valid,
# and each lane's last buffer takes its size again. Database edits come after the first repair,
# which refuses extraction edited before it (EST-0104).
proc clock_rise {name corner} {
  set pin [lindex [get_pins $name] 0]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $found clk $corner]]
}
proc lane_offsets {corner} {
  set file [open $::block_dir/[lindex $::blocks 0]_$corner.latency]
  set latency [lindex [read $file] 0]
  close $file
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] in $::blocks} {
      dict set offsets [$inst getName] [expr {[clock_rise [$inst getName]/clk $corner] + $latency - $mean}]
    }
  }
  return $offsets
}
proc mean_offset {} {
  set offsets [lane_offsets slow]
  set sum 0.0
  dict for {name offset} $offsets {
    set sum [expr {$sum + $offset}]
  }
  return [expr {$sum / [dict size $offsets]}]
}
proc report_lane_clock {step} {
  foreach corner {slow fast} {
    set text {}
    dict for {name offset} [lane_offsets $corner] {
      lappend text [format "%s %+.3f" $name $offset]
    }
    puts "eco $step: lanes' registers against the top's at $corner: [join $text {, }]"
  }
}
proc chain_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc chain_head {} {
  foreach iterm [[[[block] findBTerm clk] getNet] getITerms] {
    if {[string match tree_delay_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no delay chain at the top tree's root"
}
set chain_removed {}
set chain_added 0
if {[llength $blocks]} {
  report_lane_clock before
  set direction [expr {[mean_offset] < 0 ? -1 : 1}]
  for {set round 0} {$round < $tree_delay_limit} {incr round} {
    set offset [mean_offset]
    if {$offset * $direction < $tree_delay_step / 2} break
    set head [chain_head]
    set head_net [[$head findITerm X] getNet]
    if {$direction < 0} {
      set second [[lindex [chain_loads $head] 0] getInst]
      if {[llength [chain_loads $head]] != 1 || ![string match *tree_delay_* [$second getName]]} break
      set inner [[$second findITerm X] getNet]
      foreach iterm [chain_loads $second] {
        $iterm disconnect
        $iterm connect $head_net
      }
      lappend chain_removed [$second getName]
      odb::dbInst_destroy $second
      odb::dbNet_destroy $inner
    } else {
      set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $tree_delay_buffer] eco_tree_delay_$chain_added]
      set inner [odb::dbNet_create [block] eco_tree_delay_net_$chain_added]
      $inner setSigType CLOCK
      foreach iterm [chain_loads $head] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $head_net
      [$buffer findITerm X] connect $inner
      lassign [$head getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr chain_added
    }
  }
  if {$round == $tree_delay_limit} {
    error "the lanes' clock did not come within half a chain buffer of the top's registers"
  }
  foreach inst [[block] getInsts] {
    if {![string match early_clock_buffer_* [$inst getName]]} continue
    set lane ""
    foreach iterm [chain_loads $inst] {
      if {[[[$iterm getInst] getMaster] getName] in $blocks} {
        set lane [[$iterm getInst] getName]
      }
    }
    if {$lane eq ""} continue
    set best {}
    foreach master $lane_leaf_buffers {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set miss [expr {abs([dict get [lane_offsets slow] $lane])}]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $master]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  }
  puts "eco: [llength $chain_removed] buffers removed from the top tree's delay chain, $chain_added added"
  report_lane_clock balanced
}

# Registers whose extracted load is over their limit, and every register that drives a lane
# across the channel or an SRAM, take their stronger twin at once. Repair on the estimate read several of
# the long stream nets to the lanes as within the limit, and rerouting lengthened others.
set drive_twin {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]
set weak {}
foreach line [split $violators "\n"] {
  if {[regexp {^(\S+)/Q\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    lappend weak [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
}
foreach inst [[block] getInsts] {
  if {![dict exists $drive_twin [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend weak $inst
      break
    }
  }
}
set stronger 0
foreach inst [lsort -unique $weak] {
  if {$inst eq "NULL" || ![dict exists $drive_twin [[$inst getMaster] getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster [dict get $drive_twin [[$inst getMaster] getName]]]
  incr stronger
}
puts "eco: $stronger registers on their stronger twin"

# an output that meets logic gets a buffer at its pin, as placement gives the others
set port_buffers 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getMaster] $iterm
    }
  }
  if {[llength $drivers] != 2 || [string match sg13g2_buf_* [[lindex $drivers 0] getName]]} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $port_buffer] eco_output$port_buffers]
  set inner [odb::dbNet_create [block] eco_output_net$port_buffers]
  [lindex $drivers 1] disconnect
  [lindex $drivers 1] connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "eco: $port_buffers outputs buffered"

# An output that crosses a lane or a channel is driven from the spine, the nearest rows, and the
# extraction reads up to 2.7 ns of transition at its pin where repair saw the estimate within the limit.
# Its buffer takes the strongest size.
set strong_port_buffer sg13g2_buf_16
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set strong_outputs 0
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      $driver swapMaster [[ord::get_db] findMaster $strong_port_buffer]
      incr strong_outputs
    }
  }
}
puts "eco: $strong_outputs output buffers at their strongest size"

# The lane's outputs may change right after the clock at the boundary, and the top's pin registers
# sit behind them with almost no wire and a late clock, which the lane's timing model hides.
# Each pin register takes a delay cell at its input, so the top's side holds on its own.
# A lane output may also open a clock gate in the cycle that it is high (the orderer's lane word
# registers load with pk_valid). Its logic ends at the gate's enable, which the tree clocks ahead of
# the registers, so that hold needs no boundary cell.
proc gate_enable_only {inst depth} {
  if {$depth == 0 || [$inst getMaster] eq "NULL" || [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    return 0
  }
  set reached 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[[$next getMaster] getName] eq "sg13g2_slgcp_1" && [[$load getMTerm] getName] eq "GATE"} {
        set reached 1
      } elseif {![gate_enable_only $next [expr {$depth - 1}]]} {
        return 0
      } else {
        set reached 1
      }
    }
    if {[llength [[$output getNet] getBTerms]]} {
      return 0
    }
  }
  return $reached
}

set boundary_delays 0
set boundary_held 0
foreach lane [[block] getInsts] {
  if {[[$lane getMaster] getName] ni $blocks} continue
  foreach iterm [$lane getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set registered 0
    foreach pattern $lane_registered_outputs {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set registered 1
      }
    }
    if {!$registered} continue
    set front [list [$iterm getNet] 0]
    while {[llength $front]} {
      lassign $front net delayed
      set front [lrange $front 2 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_antenna* $master]} {
          if {[string match sg13g2_buf_* $master]} {
            lappend front [[$inst findITerm X] getNet] $delayed
          }
          continue
        }
        if {$master in $hold_cells} {
          set long [expr {[lsearch $hold_cells $master] <= [lsearch $hold_cells $boundary_delay_cell]}]
          lappend front [[$inst findITerm X] getNet] [expr {$delayed || $long}]
          continue
        }
        if {($master eq "sg13g2_slgcp_1" && [[$load getMTerm] getName] eq "GATE") || [gate_enable_only $inst 3]} continue
        if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_*df* $master]} {
          error "[$lane getName]/[[$iterm getMTerm] getName] reaches [$inst getName]/[[$load getMTerm] getName], not a pin register"
        }

        # a hold cell at least as long as the boundary's already stands on the way
        if {$delayed} {
          incr boundary_held
          continue
        }
        set delay [odb::dbInst_create [block] [[ord::get_db] findMaster $boundary_delay_cell] eco_boundary$boundary_delays]
        set inner [odb::dbNet_create [block] eco_boundary_net$boundary_delays]
        $load disconnect
        $load connect $inner
        [$delay findITerm X] connect $inner
        [$delay findITerm A] connect $net
        lassign [$inst getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        incr boundary_delays
      }
    }
  }
}
puts "eco: $boundary_delays delay cells at the lanes' output registers, $boundary_held behind a hold cell already"

# a leaf buffer beside a register whose clock edge arrives too slow
set sink_buffers 0
if {[info exists eco_clock_sink_slew]} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] getType] ne "CORE" || [get_property $pin slew_max] <= $eco_clock_sink_slew} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $clock_leaf_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_clock_sink_$sink_buffers -net_name eco_clock_sink_net_$sink_buffers
    incr sink_buffers
  }
}
puts "eco: $sink_buffers leaf buffers beside registers with a slow clock edge"

unset_case_analysis $test_ports
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $eco_setup_margin -sequence $setup_repair_moves
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $hold_margin

# repair_timing can leave an endpoint short of hold (RSZ-0064); a delay cell at that pin alone mends
# it where setup has room for it
set hold_pins 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {[llength $setup] && [get_property [lindex $setup 0] slack] < 1.0} continue
  insert_buffer -buffer_cell [lindex $hold_cells end] -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name eco_hold_pin_$hold_pins -net_name eco_hold_pin_net_$hold_pins
  incr hold_pins
}
puts "eco: $hold_pins delay cells at endpoints that hold repair left"
set_case_analysis 0 $test_ports
report_eco repaired

# a diode beside each new gate on a block's net, such as the boundary delay cells (flow/block_diodes.tcl)
with_trees_released {
  set eco_diodes [block_boundary_diodes eco]
}
global_connect
puts "eco: $eco_diodes diodes at the blocks' edges"

# changed cells are placed, and the wires of every net that touches them go
set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
if {[llength $chain_removed]} {
  lappend removed_nets [[[[chain_head] findITerm X] getNet] getName]
}
foreach name $removed_nets {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells changed, [dict size $nets] nets rerouted"
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental

detailed_route -output_drc $build_dir/5_3_eco.drc -verbose 1
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![check_antennas]} break
  with_trees_released {
    repair_antennas [lindex $antenna_diode 0] -ratio_margin $antenna_margin
  }
  detailed_route -output_drc $build_dir/5_3_eco.drc -verbose 1
}
check_placement -verbose
write_stage 5_3_eco
