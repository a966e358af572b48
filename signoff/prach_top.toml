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

# register port: only the request and the acknowledge cross, each through two stages
[[crossing]]
scheme = "synchroniser"
from = ["core_ack_reg", "req_held_reg"]
reason = "four-phase request and acknowledge of the register port"

# held address, write enable and data are stable while the synchronized request is high
[[crossing]]
scheme = "qualified"
from = ["addr_held[*]_reg", "u_reg_frontend.we_held_reg", "u_reg_frontend.wdata_held[*]_reg"]
reason = "loaded only while the handshake is idle, used by the core only after the synchronized request"

# held read data are stable while the synchronized acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["core_rdata[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "loaded only in the access cycle, taken by reg_clk only after the synchronized acknowledge"

# byte address bits below the word
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are word aligned and the register map ignores address bits 1:0"
