source flow/load.tcl
source flow/macros.tcl
source flow/report.tcl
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

# slew and capacitance, then setup and hold, on the routed estimate
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
repair_timing -setup -sequence $setup_repair_moves
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 $test_ports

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
  repair_antennas [lindex $antenna_diode 0] -ratio_margin $antenna_margin
  detailed_route -output_drc $build_dir/5_3_eco.drc -verbose 1
}
check_placement -verbose
write_stage 5_3_eco
