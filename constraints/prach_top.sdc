if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func mbist shift}} {
  error "prach_top.sdc: unknown mode $mode"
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

# register port clock
if {$mode eq "shift"} {
  create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
} else {
  create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
  set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# reg_clk is asynchronous to clk. Only the request and the acknowledge cross, each through a
# two-stage synchronizer, and the held address, data and read data are stable by the handshake
# while the other side samples them, so every crossing keeps a bound of one core period and no hold check.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# the same bound from clk back to reg_clk, for the same reason
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold relation between the asynchronous clocks, for the reason above
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold relation between the asynchronous clocks, for the reason above
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# test controls are static within a mode, and the mode sets them
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 0 [get_ports mbist_en]
} elseif {$mode eq "mbist"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports mbist_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# mbist_en stays free in func: its rising edge starts a BIST in functional operation, and it
# reaches only the controller's pin register, which the south budget below times

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads outside the block
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports rpt_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

# port budgets, and in scan shift every port at 40% of the shift period
if {$mode eq "shift"} {
  set west 16.0
  set north 16.0
  set register 16.0
  set east 16.0
  set south 16.0
} else {
  set west 3.90
  set north 4.35
  set register 8.0
  set east 5.65
  set south 4.35
}

# west: channelizer streams
set_input_delay {*}$core -max $west [get_ports {chn_valid* chn_iq*}]
set_input_delay {*}$core -min 0.0 [get_ports {chn_valid* chn_iq*}]

# north: time base and core reset
set_input_delay {*}$core -max $north [get_ports {tim_* rst_n}]
set_input_delay {*}$core -min 0.0 [get_ports {tim_* rst_n}]

# north: register port, 40% of the reg_clk period
set_input_delay {*}$port -max $register [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$port -min 0.0 [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$port -max $register [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port -min 0.0 [get_ports {reg_ack reg_rdata*}]

# east: reports to the MAC scheduler across the die
set_input_delay {*}$core -max $east [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core -max $east [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {rpt_valid rpt_data*}]

# south: scan and test, with chain 3 on the register port clock
set core_inputs [get_ports {scan_en test_mode mbist_en}]
set core_outputs [get_ports {mbist_done mbist_fail}]
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain != 3} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core -max $south $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $south $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$port -max $south [get_ports {scan_in[3]}]
set_input_delay {*}$port -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$port -max $south [get_ports {scan_out[3]}]
set_output_delay {*}$port -min 0.0 [get_ports {scan_out[3]}]
