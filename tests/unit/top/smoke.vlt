`verilator_config
// kit models and test-only cells
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*tests/unit/top/cells.v"
lint_off -rule LATCH -file "*tests/unit/top/cells.v"
lint_off -rule DECLFILENAME -file "*tests/unit/top/lane_standin.sv"
lint_off -rule PROCASSINIT -file "*tests/unit/top/top_smoke_tb.sv"
lint_off -rule INITIALDLY -file "*tests/unit/top/top_smoke_tb.sv"
lint_off -rule BLKSEQ -file "*tests/unit/top/top_smoke_tb.sv"
lint_off -rule UNUSEDSIGNAL -file "*tests/unit/top/top_smoke_tb.sv"
lint_off -rule ZERODLY -file "*tests/unit/top/top_smoke_tb.sv"
// the wrappers' guard assertions sample the reset, and port A's read data is left open
lint_off -rule SYNCASYNCNET
lint_off -rule PINCONNECTEMPTY -file "*rtl/common/prach_sram_2p256x32.sv"
