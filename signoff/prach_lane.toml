include = "signoff/prach_lane.limits.toml"
design = "designs/prach_lane.json"
patience = 3

[files]
synth = "build/lane/1_synth.v"
odb = "build/lane/6_final.odb"
gds = "build/lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/prach_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_lane.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# every lane port is registered on both sides of the boundary, so each side keeps half the period
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10
