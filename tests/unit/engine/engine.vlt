`verilator_config

// kit memory model
lint_off -file "*/sg13g2_sram/verilog/*"

// clock gate cell model
lint_off -rule LATCH -file "*/sg13g2_slgcp_1.v"

// the low bits of the final sums are rounded away
lint_off -rule UNUSEDSIGNAL -file "*/prach_engine_multiplier.sv" -match "*_total*"
