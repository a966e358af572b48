if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func mbist shift}} {
  error "prach_lane.sdc: unknown mode $mode"
}

# core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  set_clock_uncertainty -setup 1.2 [get_clocks clk]
} else {
  create_clock -name clk -period 8.70 [get_ports clk]
  set_clock_uncertainty -setup 0.261 [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test controls are static within a mode, and the mode sets them
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads of the top's cells at the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# The kit allows 2.5 ns of transition. Long nets of many loads, such as the read-data resets,
# stay within that at 1.6 ns and still lose timing at their far ends, so repair holds every pin to 1 ns.
set_max_transition 1.0 [current_design]

# the timing model leaves the clock's driver out, or every arc of the view would carry its delay
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every data port is registered on both sides of the boundary, so each side keeps half the period
if {$mode eq "shift"} {
  set half_period 20.0
} else {
  set half_period 4.35
}

# sample stream, segment commands, configuration, candidates and the BIST bus
set registered_inputs [get_ports {in_* seg_valid seg_start* seg_offset* seg_first seg_pick seg_clear cfg_* pk_ready bist_en_* bist_read bist_write bist_addr* bist_data bist_clear}]
set registered_outputs [get_ports {seg_idle seg_done seg_overrun pk_valid pk_data* bist_fail*}]
set_input_delay {*}$outside -max $half_period $registered_inputs
set_input_delay {*}$outside -min 0.0 $registered_inputs
set_output_delay {*}$outside -max $half_period $registered_outputs
set_output_delay {*}$outside -min 0.0 $registered_outputs

# core reset from the top's synchronizer, timed for recovery and removal at the lane's flops
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan and test, unregistered at the boundary
set_input_delay {*}$outside -max $half_period [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $half_period [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
