#!/usr/bin/env python3
"""Flat timing of the top with its four lanes, one sta session for each mode and corner."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ["func", "mbist", "shift"]
CORNERS = ["slow", "fast"]
# sign-off names its parasitics after the standard-cell corner
SPEF_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
KINDS = ["setup", "hold", "recovery", "removal"]
SESSION_SECONDS = 3600

ESTIMATE = """source flow/platform.tcl
read_db $::env(FLAT_ODB)
read_liberty $cell_lib(slow)
foreach master $sram_masters {
  read_liberty [sram_lib $master slow]
}
source $rc_script
write_verilog $::env(FLAT_NETLIST)
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
"""


class Failure(Exception):
    pass


def estimate(level, odb, out):
    """Netlist and placement parasitics of a placed database."""
    if not os.path.isfile(odb):
        raise Failure(f"missing {odb}")
    script = os.path.join(out, "estimate.tcl")
    with open(script, "w") as handle:
        handle.write(ESTIMATE)
    netlist = os.path.join(out, f"{level}.v")
    spef = os.path.join(out, f"{level}.spef")
    log = os.path.join(out, f"{level}_estimate.log")
    environment = dict(os.environ, FLAT_ODB=odb, FLAT_NETLIST=netlist, FLAT_SPEF=spef)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(netlist) or not os.path.isfile(spef):
        raise Failure(f"estimating {odb} failed, see {log}")
    return netlist, {corner: spef for corner in CORNERS}


def signed_off(folder):
    """Final netlist and extracted parasitics of a sign-off run."""
    netlist = os.path.join(folder, "layout", "final.v")
    spefs = {corner: os.path.join(folder, "parasitics", f"{SPEF_NAMES[corner]}.spef") for corner in CORNERS}
    for path in [netlist, *spefs.values()]:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    return netlist, spefs


def session(mode, corner, inputs, arguments):
    lane_netlist, lane_spefs, top_netlist, top_spefs = inputs
    log = os.path.join(arguments.out, f"{mode}_{corner}.log")
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_PARASITICS="estimated" if arguments.estimate else "extracted",
                       FLAT_REPORTS=arguments.out, FLAT_SDC=arguments.sdc,
                       FLAT_LANE_NETLIST=lane_netlist, FLAT_TOP_NETLIST=top_netlist,
                       FLAT_LANE_SPEF=lane_spefs[corner], FLAT_TOP_SPEF=top_spefs[corner])
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/flat_timing.tcl"],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=SESSION_SECONDS)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "a time-out"
    with open(log) as handle:
        return status, handle.read(), log


def judge(mode, corner, status, text, log):
    """The session's figures and its problems; anything missing is a problem."""
    problems = []
    figures = {}
    if status != 0:
        problems.append(f"sta ended with {status}")
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    problems += errors[:3]
    for kind in KINDS:
        match = re.search(rf"^{kind} wns (\S+) tns (\S+) violations (\d+) at (\S+)$", text, re.M)
        if match is None:
            problems.append(f"no {kind} result")
            continue
        figures[kind] = (float(match[1]), float(match[2]), int(match[3]), match[4])
        if figures[kind][0] < 0:
            problems.append(f"{kind} slack {match[1]} ns at {match[4]}, {match[3]} endpoints failing")
    for label, pattern in (("unannotated loaded drivers", r"^annotation unannotated (\d+)$"),
                           ("SDC names that match nothing", r"^sdc unmatched (\d+)$"),
                           ("check_setup lines", r"^check_setup lines (\d+)$")):
        match = re.search(pattern, text, re.M)
        if match is None:
            problems.append(f"no count of {label}")
        elif int(match[1]):
            problems.append(f"{match[1]} {label}")
    if not re.search(r"^done$", text, re.M):
        problems.append("the session did not finish")
    return figures, [f"{mode} {corner}: {problem} (see {log})" for problem in problems]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", action="store_true",
                        help="take placed databases and placement parasitics instead of sign-off's")
    parser.add_argument("--lane", help="the lane's sign-off folder, or its database with --estimate "
                        "(default build/signoff/prach_lane)")
    parser.add_argument("--top", help="the top's sign-off folder, or its database with --estimate "
                        "(default build/signoff/prach_top)")
    parser.add_argument("--sdc", default="constraints/prach_top.sdc")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="build/checks/flat_timing")
    arguments = parser.parse_args()
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    label = "estimate from placement parasitics and ideal clocks" if arguments.estimate else "extracted parasitics"
    problems = []
    results = {}
    try:
        if set(modes) - set(MODES) or set(corners) - set(CORNERS) or not 1 <= arguments.jobs <= 4:
            raise Failure(f"modes are {MODES}, corners {CORNERS}, jobs 1 to 4")
        for tool in ("sta", "openroad"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not found")
        if not os.path.isfile(arguments.sdc):
            raise Failure(f"missing {arguments.sdc}")
        shutil.rmtree(arguments.out, ignore_errors=True)
        os.makedirs(arguments.out)

        if arguments.estimate:
            if not arguments.lane or not arguments.top:
                raise Failure("--estimate needs --lane and --top databases")
            lane = estimate("lane", arguments.lane, arguments.out)
            top = estimate("top", arguments.top, arguments.out)
        else:
            lane = signed_off(arguments.lane or "build/signoff/prach_lane")
            top = signed_off(arguments.top or "build/signoff/prach_top")

        print(f"flat timing of prach_top with four prach_lane instances, {label}")
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = {(mode, corner): pool.submit(session, mode, corner, (*lane, *top), arguments)
                    for mode in modes for corner in corners}
            for (mode, corner), job in jobs.items():
                figures, found = judge(mode, corner, *job.result())
                results[(mode, corner)] = figures
                problems += found
    except (Failure, OSError, subprocess.SubprocessError) as failure:
        print(f"FLAT TIMING FAIL: {failure}")
        return 1

    print(f"{'mode':6} {'corner':6} " + " ".join(f"{kind + ' wns/tns':>20}" for kind in KINDS))
    for (mode, corner), figures in results.items():
        cells = [f"{figures[kind][0]:>9.3f} {figures[kind][1]:>10.3f}" if kind in figures else f"{'missing':>20}"
                 for kind in KINDS]
        print(f"{mode:6} {corner:6} " + " ".join(cells))
    for kind in KINDS:
        values = [figures[kind][0] for figures in results.values() if kind in figures]
        if values:
            print(f"FIGURE flat_{kind}_slack_ns {min(values):.3f}")
    for problem in problems:
        print(problem)

    suffix = f" ({label})" if arguments.estimate else ""
    if problems:
        print(f"FLAT TIMING FAIL{suffix}: {len(problems)} problems")
        return 1
    print(f"FLAT TIMING PASS{suffix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
