#!/usr/bin/env python3
"""Flat timing of the top with its four lanes, one sta session for each mode and corner."""

import argparse
import csv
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
# The kit's own cell Liberty gives the input pins a wider capacitance range than the platform copy that
# the sign-off reads, so its early paths are faster and its late paths slower. Every mode is timed with
# both files: hold and removal at both corners, setup and recovery at slow. A miss with either file fails.
LIBRARIES = ["flow", "kit"]
EARLY_KINDS = ["hold", "removal"]
LATE_KINDS = ["setup", "recovery"]
KIT_KINDS = {"slow": KINDS, "fast": EARLY_KINDS}
KIT_LATE_REASON = ("the sign-off times the platform copy, and the kit's file differs from it only in the input "
                   "pins' capacitance range, which makes it the slower file for late paths; setup and recovery "
                   "are judged with both.")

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
    """Final netlist and extracted parasitics of a sign-off run, or of a level's build folder."""
    if os.path.isfile(os.path.join(folder, "6_final.v")):
        netlist = os.path.join(folder, "6_final.v")
        spefs = {corner: os.path.join(folder, f"6_final_{corner}.spef") for corner in CORNERS}
    else:
        netlist = os.path.join(folder, "layout", "final.v")
        spefs = {corner: os.path.join(folder, "parasitics", f"{SPEF_NAMES[corner]}.spef") for corner in CORNERS}
    for path in [netlist, *spefs.values()]:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    return netlist, spefs


def session(mode, corner, library, inputs, arguments):
    lane_netlist, lane_spefs, top_netlist, top_spefs = inputs
    log = os.path.join(arguments.out, f"{mode}_{corner}{'_kit' if library == 'kit' else ''}.log")
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_LIBERTY=library,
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


def judge(mode, corner, status, text, log, kinds=KINDS, listed=()):
    """The session's figures, its problems and the misses of the kinds that are only listed.
    Anything missing is a problem."""
    problems = []
    misses = []
    figures = {}
    if status != 0:
        problems.append(f"sta ended with {status}")
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    problems += errors[:3]
    for kind in kinds:
        match = re.search(rf"^{kind} wns (\S+) tns (\S+) violations (\d+) at (\S+)$", text, re.M)
        if match is None:
            problems.append(f"no {kind} result")
            continue
        figures[kind] = (float(match[1]), float(match[2]), int(match[3]), match[4])
        if figures[kind][0] < 0:
            (misses if kind in listed else problems).append(
                f"{kind} slack {match[1]} ns at {match[4]}, {match[3]} endpoints failing")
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
    return figures, [f"{mode} {corner}: {problem} (see {log})" for problem in problems], \
        [f"{mode} {corner}: {miss} (see {log})" for miss in misses]


LANES = [f"u_lane{index}" for index in range(4)]
REGISTERED = ["top_to_lane", "lane_to_top"]
BUDGET_CHECKS = {"slow": ["setup", "hold"], "fast": ["hold"]}
RESET_CHECKS = {"slow": ["recovery", "removal"], "fast": ["removal"]}
COLUMNS = ["instance", "mode", "corner", "check", "direction", "slack_ns", "top_side_ns", "lane_side_ns",
           "budget", "clock_offset_ns", "endpoint", "top_side_at", "lane_side_at"]


def budgets(mode, corner, text, log, library="flow", listed=()):
    """The lane boundary rows of one session, their problems and the misses of the checks that are only listed."""
    rows = []
    problems = []
    misses = []
    checks = KINDS if library == "flow" else KIT_KINDS[corner]
    label = corner if library == "flow" else f"{corner}_{library}"
    means = dict(re.findall(r"^budget mean (\S+) (\S+)$", text, re.M))
    for line in re.findall(r"^budget (u_lane\d+ (?:unmapped|\S+ \S+ (?:untimed|foreign)) .*)$", text, re.M):
        if line.split()[1] in ("unmapped", *checks):
            problems.append(f"{mode} {label}: {line} (see {log})")
    expected = [(lane, check, direction) for lane in LANES for check in BUDGET_CHECKS[corner] for direction in REGISTERED]
    expected += [(lane, check, "rst_n") for lane in LANES for check in RESET_CHECKS[corner]]
    if mode == "shift":
        expected += [(lane, check, port) for lane in LANES for check in BUDGET_CHECKS[corner]
                     for port in ("scan_in", "scan_out")]
    expected = [(lane, check, direction) for lane, check, direction in expected if check in checks]
    for lane, check, direction in expected:
        row = dict(instance=lane, mode=mode, corner=corner, check=check, direction=direction)
        rows.append(row)
        prefix = f"{mode} {label} {lane} {check} {direction}"
        match = re.search(rf"^budget {lane} {check} {direction} slack (\S+)(?: top (\S+) lane (\S+) half (\S+) .*)? end (\S+)"
                          r"(?: top_at (\S+) lane_at (\S+))?$", text, re.M)
        if match is None:
            problems.append(f"{prefix}: no timed path (see {log})")
            continue
        row["slack_ns"] = float(match[1])
        row["endpoint"] = match[5]
        judged = misses if check in listed else problems
        if row["slack_ns"] < 0:
            judged.append(f"{prefix}: slack {match[1]} ns at {match[5]}")
        if direction not in REGISTERED:
            row["budget"] = "whole path"
            continue
        if lane not in means or "top" not in means:
            problems.append(f"{prefix}: no mean clock arrival (see {log})")
            continue
        row["top_side_at"] = match[6]
        row["lane_side_at"] = match[7]
        row["top_side_ns"] = float(match[2])
        row["lane_side_ns"] = float(match[3])
        row["clock_offset_ns"] = round(float(means[lane]) - float(means["top"]), 3)
        half = float(match[4])
        row["budget"] = f"max {half:.2f}" if check == "setup" else "min 0"
        for side in ("top", "lane"):
            value = row[f"{side}_side_ns"]
            if value > half if check == "setup" else value < 0:
                judged.append(f"{prefix}: {side} side {value:.3f} ns against its budget of {row['budget']} ns")
    return rows, problems, misses


def cell(row, key):
    value = row.get(key, "")
    return f"{value:.3f}" if isinstance(value, float) else str(value)


def write_tables(rows, out):
    with open(os.path.join(out, "budgets.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([cell(row, key) for key in COLUMNS])
    widths = [max(len(key), *(len(cell(row, key)) for row in rows)) for key in COLUMNS]
    with open(os.path.join(out, "budgets.txt"), "w") as handle:
        for line in [COLUMNS] + [[cell(row, key) for key in COLUMNS] for row in rows]:
            handle.write("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")


def list_table(title, header, lines):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [header] + lines:
        text.append(f"   * - {line[0]}")
        text += [f"     - {item}" for item in line[1:]]
    return "\n".join(text) + "\n"


def write_rst(rows, path, source, verdict, problems):
    """Tables for the integration notes, with func and mbist in one row where their figures agree."""
    figures = {}
    for row in rows:
        figures[(row["instance"], row["mode"], row["corner"], row["check"], row["direction"])] = \
            [cell(row, key) for key in ("slack_ns", "top_side_ns", "lane_side_ns")]

    def grouped(label, parts):
        """Modes with equal figures share a row."""
        merged = {}
        for mode in MODES:
            values = tuple(tuple(figures.get((lane, mode, corner, check, direction), ("", "", "")))
                           for lane, corner, check, direction in parts)
            if any(any(value) for value in values):
                merged.setdefault(values, []).append(mode)
        return [(label, ", ".join(modes), values) for values, modes in merged.items()]

    lines = []
    for lane in LANES:
        for corner in CORNERS:
            for check in BUDGET_CHECKS[corner]:
                parts = [(lane, corner, check, direction) for direction in REGISTERED]
                for label, modes, values in grouped(f"``{lane}``", parts):
                    lines.append([label, modes, f"{check} {corner}", *values[0], *values[1]])
    text = [".. generated by scripts/flat_timing.py --rst, do not edit", "", source, ""]
    text.append(list_table("Registered lane ports", ["instance", "mode", "check", "top to lane slack", "top side",
                                                     "lane side", "lane to top slack", "top side", "lane side"], lines))

    whole = [("rst_n", corner, check) for corner in CORNERS for check in RESET_CHECKS[corner]]
    whole += [(port, corner, check) for port in ("scan_in", "scan_out") for corner in CORNERS for check in BUDGET_CHECKS[corner]]
    lines = []
    for port, corner, check in whole:
        parts = [(lane, corner, check, port) for lane in LANES]
        for label, modes, values in grouped(f"``{port}``", parts):
            lines.append([label, modes, f"{check} {corner}", *(value[0] for value in values)])
    text.append(list_table("Unregistered lane ports, worst slack of the whole path",
                           ["port", "mode", "check", *(f"``{lane}``" for lane in LANES)], lines))

    offsets = {(row["instance"], row["corner"]): row["clock_offset_ns"] for row in rows if "clock_offset_ns" in row}
    corners = [corner for corner in CORNERS if any(key[1] == corner for key in offsets)]
    lines = [[f"``{lane}``", *(f"{offsets[(lane, corner)]:+.3f}" if (lane, corner) in offsets else "" for corner in corners)]
             for lane in LANES]
    text.append(list_table("Mean clock arrival at the lane's registers less the top's", ["instance", *corners], lines))
    text.append(f"The run ended ``{verdict}``" + (" on these rows:" if problems else "."))
    if problems:
        text.append("")
        text += [f"- ``{re.sub(r' [(]see [^)]*[)]', '', problem)}``" for problem in problems]
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        # the sign-off's --record rewrites runs/signoff.csv before this script runs
        clean = subprocess.run(["git", "diff-index", "--quiet", "HEAD", "--", ".", ":(exclude)runs/signoff.csv"]).returncode == 0
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {head}" + ("" if clean else " with uncommitted changes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", action="store_true",
                        help="take placed databases and placement parasitics instead of sign-off's")
    parser.add_argument("--lane", help="the lane's sign-off or build folder, or its database with --estimate "
                        "(default build/signoff/prach_lane)")
    parser.add_argument("--top", help="the top's sign-off or build folder, or its database with --estimate "
                        "(default build/signoff/prach_top)")
    parser.add_argument("--sdc", default="constraints/prach_top.sdc")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--rst", help="also write the lane budget tables as reStructuredText to this file")
    arguments = parser.parse_args()
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    label = "estimate from placement parasitics and ideal clocks" if arguments.estimate else "extracted parasitics"
    problems = []
    misses = []
    results = {}
    rows = []
    kit_rows = []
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
            jobs = {(mode, corner, library): pool.submit(session, mode, corner, library, (*lane, *top), arguments)
                    for mode in modes for corner in corners for library in LIBRARIES}
            for (mode, corner, library), job in jobs.items():
                status, output, log = job.result()
                name = corner if library == "flow" else f"{corner}_{library}"
                kinds = KINDS if library == "flow" else KIT_KINDS[corner]
                listed = ()
                figures, found, missed = judge(mode, name, status, output, log, kinds, listed)
                results[(mode, name)] = figures
                problems += found
                misses += missed
                found_rows, found, missed = budgets(mode, corner, output, log, library, listed)
                (rows if library == "flow" else kit_rows).extend(found_rows)
                problems += found
                misses += missed
        order = {name: index for index, name in enumerate(MODES + CORNERS + KINDS + REGISTERED + ["rst_n", "scan_in", "scan_out"])}
        rows.sort(key=lambda row: (row["instance"], *(order[row[key]] for key in ("mode", "corner", "check", "direction"))))
        write_tables(rows, arguments.out)
    except (Failure, OSError, subprocess.SubprocessError) as failure:
        print(f"FLAT TIMING FAIL: {failure}")
        return 1

    print(f"{'mode':6} {'corner':8} " + " ".join(f"{kind + ' wns/tns':>20}" for kind in KINDS))
    for (mode, corner), figures in results.items():
        expected = KINDS if corner in CORNERS else KIT_KINDS[corner.split("_")[0]]
        cells = [f"{figures[kind][0]:>9.3f} {figures[kind][1]:>10.3f}" if kind in figures
                 else f"{'missing' if kind in expected else '':>20}" for kind in KINDS]
        print(f"{mode:6} {corner:8} " + " ".join(cells))

    # late checks at slow with each file, side by side
    late = [(mode, results.get((mode, "slow"), {}), results.get((mode, "slow_kit"), {})) for mode in modes]
    if "slow" in corners:
        print(f"\n{'mode':6} " + " ".join(f"{kind + ' ' + file:>18}" for kind in LATE_KINDS
                                          for file in ("platform", "kit", "difference")))
        for mode, flow, kit in late:
            cells = []
            for kind in LATE_KINDS:
                if kind in flow and kind in kit:
                    cells += [flow[kind][0], kit[kind][0], kit[kind][0] - flow[kind][0]]
                else:
                    cells += [None] * 3
            print(f"{mode:6} " + " ".join(f"{'missing' if value is None else f'{value:.3f}':>18}" for value in cells))
        print(f"Note that {KIT_LATE_REASON}\n")

    # setup and recovery figures follow the platform copy, hold and removal the worse file
    for kind in KINDS:
        values = [figures[kind][0] for (mode, name), figures in results.items()
                  if kind in figures and (name in CORNERS or kind in EARLY_KINDS)]
        if values:
            print(f"FIGURE flat_{kind}_slack_ns {min(values):.3f}")
    for kind in LATE_KINDS:
        values = [kit[kind][0] for _, _, kit in late if kind in kit]
        if values:
            print(f"FIGURE flat_{kind}_slack_kit_ns {min(values):.3f}")
    timed = [row for row in rows if "slack_ns" in row]
    if timed:
        print(f"FIGURE lane_budget_slack_ns {min(row['slack_ns'] for row in timed):.3f}")
    setup = [row[f"{side}_side_ns"] for row in timed if row["check"] == "setup" and "top_side_ns" in row for side in ("top", "lane")]
    hold = [row[f"{side}_side_ns"] for row in timed if row["check"] == "hold" and "top_side_ns" in row for side in ("top", "lane")]
    if setup:
        print(f"FIGURE lane_budget_setup_side_max_ns {max(setup):.3f}")
    if hold:
        print(f"FIGURE lane_budget_hold_side_min_ns {min(hold):.3f}")
    kit_setup = [row[f"{side}_side_ns"] for row in kit_rows if row["check"] == "setup" and "top_side_ns" in row
                 for side in ("top", "lane")]
    if kit_setup:
        print(f"FIGURE lane_budget_setup_side_max_kit_ns {max(kit_setup):.3f}")
    print(f"lane budgets: {len(timed)} of {len(rows)} rows timed, table in {os.path.join(arguments.out, 'budgets.txt')}")
    for miss in misses:
        print(f"listed, not failing: {miss}")
    for problem in problems:
        print(problem)

    suffix = f" ({label})" if arguments.estimate else ""
    verdict = f"FLAT TIMING FAIL{suffix}: {len(problems)} problems" if problems else f"FLAT TIMING PASS{suffix}"
    if misses:
        verdict += f", {len(misses)} late {'miss' if len(misses) == 1 else 'misses'} with the kit's Liberty listed"
    if arguments.rst:
        names = f"the lane of ``{arguments.lane or 'build/signoff/prach_lane'}`` and the top of " \
                f"``{arguments.top or 'build/signoff/prach_top'}``"
        write_rst(rows, arguments.rst, f"Run of ``scripts/flat_timing.py`` on {names}, {label}, {commit()}.",
                  verdict, problems)
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
