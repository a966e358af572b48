# Satara-PRACH lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# estimate 17,000 cells; ceiling at twice the estimate
cells = 34000

[timing]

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

# 3% per rail, shared as 2.0% in the lane and 1.0% at the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# lane outline at 52% utilization: 1,360.32 x 665.28 um
[[goal]]
figure = "die_area_um2"
max = 905000
