include = "signoff/prach_top.limits.toml"
design = "designs/prach_top.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/prach_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "prach_lane"
lef = "build/lane/prach_lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/prach_lane_slow.lib", typical = "build/lane/prach_lane_typ.lib", fast = "build/lane/prach_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[[coverage.exclude]]
module = "prach_mbist"
text = ["default: begin"]
reason = "the state register resets to B_IDLE and is only loaded with named states, so no input leads to an unused state code"

[[coverage.exclude]]
module = "prach_orderer"
text = ["default: begin"]
reason = "the state register resets to S_IDLE and is only loaded with named states, so no input leads to an unused state code"

[[coverage.exclude]]
module = "prach_tracker"
text = ["default: begin"]
reason = "the state register resets to T_IDLE and is only loaded with named states, so no input leads to an unused state code"
