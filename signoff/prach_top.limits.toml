# Satara-PRACH top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# estimate 15,000 cells of its own; ceiling at twice the estimate
cells = 30000

[timing]
max_delay_ns = 8.70

# core clock, functional and MBIST at 115 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.261]

# core clock in scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# register port clock, asynchronous 50 MHz
[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# register port clock in scan shift at 25 MHz, where shift clocks its registers by reg_clk
[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# west: channelizer streams
[[timing.port]]
name = ["chn_valid*", "chn_iq*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.90]
driver = "sg13g2_buf_4"
load_ff = 10

# north: time base
[[timing.port]]
name = ["tim_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10

# north: register port, 40% of 20 ns
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# east: reports to the MAC scheduler across the die, 65% of the period
[[timing.port]]
name = ["rpt_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]
driver = "sg13g2_buf_4"
load_ff = 20

# south: test ports and any other port at half the core period
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift: every port at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# 3% per rail, shared as 2.0% in the lanes and 1.0% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# every segment of the sustained four-beam workload within 2,450 cycles
[[goal]]
figure = "bench_segment_cycles"
max = 2450

# no history buffer overrun in the sustained workload
[[goal]]
figure = "bench_overruns"
max = 0

# MBIST of all 18 macros
[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# die at about 1.4:1 around four lanes and the spine: 2,800.80 x 2,003.40 um
[[goal]]
figure = "die_area_um2"
max = 5612000
