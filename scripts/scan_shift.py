#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of the lane and the top netlists."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CHAIN_LIMIT = 1200
PATTERN_BITS = 100
CYCLES = CHAIN_LIMIT + PATTERN_BITS
SHIFT_PERIOD_NS = 40.0
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+\S+", re.M)

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lib")
CELL_LIB = os.path.join(PLATFORM, "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in (
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
)]
# the Liberty gives the clock gate no function, so the bench model stands in for it
CLOCK_GATE_MODEL = "tb/cells/sg13g2_slgcp_1.v"

BENCH = """`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] state [CHAINS];
  int out;

{instance}

  // a different pseudo-random sequence in every chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'hACE1_0001 + 32'h9E37_79B9 * chain;
    end
    out = $fopen("{stream}", "w");
    #{half} rst_n = 1'b1;
    #{half};
    repeat ({cycles}) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][0];
        state[chain] = {{state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]}};
      end
      #{half} clk = 1'b1;
      #{half} clk = 1'b0;
      $fdisplay(out, "%b %b", scan_in, scan_out);
    end
    $fclose(out);
    $finish;
  end

endmodule
"""

LANE_INSTANCE = """  prach_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (1'b0),
    .in_data     (32'd0),
    .seg_valid   (1'b0),
    .seg_start   (10'd0),
    .seg_offset  (8'd0),
    .seg_first   (1'b0),
    .seg_pick    (1'b0),
    .seg_clear   (1'b0),
    .seg_idle    (),
    .seg_done    (),
    .seg_overrun (),
    .cfg_root    (8'd0),
    .pk_valid    (),
    .pk_data     (),
    .pk_ready    (1'b0),
    .bist_en_512 (1'b0),
    .bist_en_256 (1'b0),
    .bist_read   (1'b0),
    .bist_write  (1'b0),
    .bist_addr   (9'd0),
    .bist_data   (1'b0),
    .bist_clear  (1'b0),
    .bist_fail   ()
  );"""

# reg_clk shifts chain 3 in step with clk
TOP_INSTANCE = """  prach_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .chn_valid  (4'b0000),
    .chn_iq0    (32'd0),
    .chn_iq1    (32'd0),
    .chn_iq2    (32'd0),
    .chn_iq3    (32'd0),
    .tim_delay  (24'd0),
    .tim_drift  (16'd0),
    .tim_slot   (1'b0),
    .reg_clk    (clk),
    .reg_rst_n  (rst_n),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .rpt_valid  (),
    .rpt_data   (),
    .rpt_ready  (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (1'b0),
    .mbist_done (),
    .mbist_fail ()
  );"""

WRITE_NETLIST = """read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
"""


class Failure(Exception):
    pass


def run(command, log, timeout, environment=None, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} ended with status {result.returncode}, see {log}")


def netlist_of(path, name, out):
    """A netlist as given, or written from a database."""
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    if not path.endswith(".odb"):
        return path
    netlist = os.path.join(out, f"{name}.v")
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_NETLIST)
    environment = dict(os.environ, SCAN_ODB=path, SCAN_NETLIST=netlist)
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
        os.path.join(out, f"{name}.write.log"), 600, environment)
    return netlist


def scan_flops(netlist):
    with open(netlist) as handle:
        return len(SCAN_FLOP.findall(handle.read()))


def simulate(level, chains, netlists, cells, out):
    folder = os.path.join(out, level)
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(folder, "scan_shift_tb.sv")
    stream = os.path.join(folder, "shift.txt")
    with open(bench, "w") as handle:
        handle.write(BENCH.format(chains=chains, instance=TOP_INSTANCE if level == "top" else LANE_INSTANCE,
                                  stream=os.path.abspath(stream), half=SHIFT_PERIOD_NS / 2, cycles=CYCLES))
    image = os.path.join(folder, "bench.vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image, bench, *netlists,
         cells, CLOCK_GATE_MODEL, *SRAM_MODELS], os.path.join(folder, "build.log"), 600)
    run(["vvp", "-n", image], os.path.join(folder, "run.log"), 3600)
    with open(stream) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if len(rows) != CYCLES or any(len(row) != 2 or len(row[0]) != chains or len(row[1]) != chains for row in rows):
        raise Failure(f"{level}: {len(rows)} of {CYCLES} shift cycles in {stream}, or a malformed line")
    return rows


def chain_length(rows, chain, chains):
    """The length at which the output repeats the input, or None."""
    bit = chains - 1 - chain
    given = [row[0][bit] for row in rows]
    seen = [row[1][bit] for row in rows]
    for length in range(1, CHAIN_LIMIT + 1):
        if all(seen[cycle] == given[cycle - length + 1] for cycle in range(length - 1, len(rows))):
            return length
    return None


def judge(level, rows, chains, own, flops, lane_lengths):
    """Print one line per chain; return the problems and the level's own chain lengths."""
    problems = []
    lengths = {}
    for chain in range(chains):
        length = chain_length(rows, chain, chains)
        lengths[chain] = length
        if length is None:
            problems.append(f"{level} chain {chain}: the pattern does not come back within {CHAIN_LIMIT} cycles")
            print(f"{level} chain {chain}: broken")
        else:
            print(f"{level} chain {chain}: {length} flops, {CYCLES - length + 1} bits compared")
    total = sum(lengths[chain] or 0 for chain in own)
    if total != flops:
        problems.append(f"{level}: its own chains hold {total} flops, the netlist has {flops} scan flops")
    print(f"{level}: {total} flops on chains {own[0]} to {own[-1]}, {flops} scan flops in the netlist")
    if lane_lengths:
        for chain in range(4, chains):
            expected = lane_lengths.get((chain - 4) % 4)
            if expected is not None and lengths[chain] is not None and lengths[chain] != expected:
                problems.append(f"{level} chain {chain}: {lengths[chain]} flops, lane chain {(chain - 4) % 4} has {expected}")
    return problems, lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default="build/signoff/prach_lane/layout/final.v",
                        help="lane netlist or database (default: the lane's sign-off netlist)")
    parser.add_argument("--top", default="build/signoff/prach_top/layout/final.v",
                        help="top netlist or database (default: the top's sign-off netlist)")
    parser.add_argument("--out", default="build/checks/scan_shift")
    arguments = parser.parse_args()
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    try:
        for tool in ("iverilog", "vvp", "yosys", "openroad"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")
        for path in [CELL_LIB, CLOCK_GATE_MODEL, *SRAM_MODELS]:
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
        shutil.rmtree(arguments.out, ignore_errors=True)
        os.makedirs(arguments.out)

        lane = netlist_of(arguments.lane, "lane", arguments.out)
        top = netlist_of(arguments.top, "top", arguments.out)

        # cell models from the Liberty: their flops assign Q without blocking, so a clock tree loses no bit
        cells = os.path.join(arguments.out, "cells.v")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}"],
            os.path.join(arguments.out, "cells.log"), 300)

        with ThreadPoolExecutor(max_workers=2) as pool:
            lane_job = pool.submit(simulate, "lane", 4, [lane], cells, arguments.out)
            top_job = pool.submit(simulate, "top", 20, [top, lane], cells, arguments.out)
            lane_rows = lane_job.result()
            top_rows = top_job.result()

        problems, lane_lengths = judge("lane", lane_rows, 4, [0, 1, 2, 3], scan_flops(lane), None)
        top_problems, top_lengths = judge("top", top_rows, 20, [0, 1, 2, 3], scan_flops(top), lane_lengths)
        problems += top_problems
        for level, lengths in (("lane", lane_lengths), ("top", top_lengths)):
            longest = max((length for length in lengths.values() if length), default=0)
            print(f"FIGURE scan_{level}_longest_chain {longest}")
    except Failure as failure:
        print(f"SCAN SHIFT FAIL: {failure}")
        return 1

    for problem in problems:
        print(problem)
    if problems:
        print(f"SCAN SHIFT FAIL: {len(problems)} problems")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
