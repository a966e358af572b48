#!/usr/bin/env python3
"""Hold the final layouts to the targets that sign-off does not measure."""

import argparse
import os
import shutil
import subprocess
import sys
import tkinter
from concurrent.futures import ThreadPoolExecutor

# Specification, section Area: standard cells over the lane's core less its macros
LANE_UTILIZATION_PCT = 52.0
# Specification, section Top floorplan: plain channels between the lanes and the spine
CHANNEL_UM = 40.0
# Specification, section Top floorplan: the die at about 1.4 to 1
ASPECT_RATIO = (1.3, 1.5)
# Specification, section SRAM timing: clock transition at every SRAM clock pin at the slow corner
SRAM_CLOCK_SLEW_NS = 0.19

TOLERANCE_UM = 0.01
MODES = ["func", "mbist", "shift"]
CORNERS = ["slow", "typ", "fast"]
SPEF_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LEVELS = ["lane", "top"]
SESSION_SECONDS = 1800

# One session per level, corner and mode. The SDC's clock-path slew limits are caught as it sets them,
# and the clock network is every pin that sta marks as a clock.
SESSION = r"""
source flow/platform.tcl
set corner $::env(LAYOUT_CORNER)
read_db $::env(LAYOUT_ODB)
read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty [sram_lib $master $corner]
}
source $rc_script

set ::clock_path_limits {}
rename ::set_max_transition ::layout_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        lappend ::clock_path_limits $word
      }
    }
  }
  uplevel 1 [list ::layout_set_max_transition {*}$args]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(LAYOUT_MODE)
set ::env(SIGNOFF_MODE) $::env(LAYOUT_MODE)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
if {$::env(LAYOUT_SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $::env(LAYOUT_SPEF)
}

set out [open $::env(LAYOUT_DUMP) w]
puts $out "limits [llength $::clock_path_limits] $::clock_path_limits"
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  foreach pin [get_pins -of_objects $inst] {
    if {![sta::is_clock $pin]} continue
    if {[string match RM_IHPSG13* $master]} {
      set kind sram
    } elseif {$master eq "prach_lane"} {
      set kind block
    } elseif {[dict exists $register_clocks [get_full_name $pin]]} {
      set kind register
    } else {
      set kind tree
    }
    set clocks [lsort [get_full_name [get_property $pin clocks]]]
    puts $out [list pin $kind [get_full_name $pin] $master $clocks [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    set clocks [lsort [get_full_name [get_property $pin clocks]]]
    puts $out [list pin port [get_full_name $port] - $clocks 0 0 [get_property $pin slew_max]]
  }
}

if {$::env(LAYOUT_GEOMETRY)} {
  set block [ord::get_db_block]
  foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $out "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $out [list inst [$inst getName] [$master getName] [$master getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $out
"""


class Failure(Exception):
    pass


class Checks:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += not ok


def session(level, corner, mode, odb, sdc, spef, geometry, out):
    folder = os.path.join(out, level)
    name = f"{corner}_{mode}"
    script = os.path.join(folder, "session.tcl")
    dump = os.path.join(folder, f"{name}.dump")
    log = os.path.join(folder, f"{name}.log")
    environment = dict(os.environ, LAYOUT_ODB=odb, LAYOUT_CORNER=corner, LAYOUT_MODE=mode, LAYOUT_SDC=sdc,
                       LAYOUT_SPEF=spef or "", LAYOUT_DUMP=dump, LAYOUT_GEOMETRY=str(int(geometry)))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"{level} {corner} {mode}: openroad timed out, see {log}")
    with open(log) as handle:
        errors = [line for line in handle if line.startswith(("[ERROR", "Error"))]
    if result.returncode != 0 or errors or not os.path.isfile(dump):
        raise Failure(f"{level} {corner} {mode}: openroad failed, see {log}")
    return parse(dump)


def parse(dump):
    tcl = tkinter.Tcl()
    found = {"pins": [], "insts": [], "rows": []}
    with open(dump) as handle:
        for line in handle:
            fields = list(tcl.splitlist(line))
            kind = fields[0]
            if kind == "limits":
                found["limits"] = [float(value) for value in fields[2:]]
            elif kind == "pin":
                found["pins"].append((fields[1], fields[2], fields[3], tuple(tcl.splitlist(fields[4])),
                                      float(fields[5]), float(fields[6]), float(fields[7])))
            elif kind in ("die", "core"):
                found[kind] = [int(value) / 1000 for value in fields[1:5]]
            elif kind == "row":
                found["rows"].append([int(value) / 1000 for value in fields[1:5]])
            elif kind == "inst":
                found["insts"].append((fields[1], fields[2], fields[3], [int(value) / 1000 for value in fields[4:8]]))
            else:
                raise Failure(f"unparsed line in {dump}: {line.strip()}")
    if "limits" not in found:
        raise Failure(f"no clock-path limits line in {dump}")
    return found


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_utilization(checks, lane):
    if "core" not in lane:
        raise Failure("no lane geometry")
    macros = sum(area(box) for _, _, kind, box in lane["insts"] if kind == "BLOCK")
    cells = sum(area(box) for _, _, kind, box in lane["insts"] if kind not in ("BLOCK", "CORE_SPACER"))
    utilization = 100 * cells / (area(lane["core"]) - macros)
    print(f"FIGURE lane_utilization_pct {utilization:.1f}")
    checks.result("lane utilization", utilization <= LANE_UTILIZATION_PCT,
                  f"{utilization:.1f}% (limit {LANE_UTILIZATION_PCT:.0f}%), cells {cells:.0f} um2, "
                  f"core less macros {area(lane['core']) - macros:.0f} um2, fill and decap left out")


def check_top_outline(checks, top):
    if "die" not in top or not top["rows"]:
        raise Failure("no top geometry")
    die = top["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    print(f"FIGURE top_aspect_ratio {ratio:.3f}")
    checks.result("top aspect ratio", ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1],
                  f"{ratio:.3f} to 1, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um "
                  f"(limits {ASPECT_RATIO[0]} to {ASPECT_RATIO[1]})")

    lanes = [box for _, master, _, box in top["insts"] if master == "prach_lane"]
    if len(lanes) != 4:
        checks.result("channels", False, f"{len(lanes)} lane instances, not 4")
        return
    spine = (min(row[1] for row in top["rows"]), max(row[3] for row in top["rows"]))
    south = sorted(box for box in lanes if box[3] <= spine[0] + TOLERANCE_UM)
    north = sorted(box for box in lanes if box[1] >= spine[1] - TOLERANCE_UM)
    if len(south) != 2 or len(north) != 2:
        checks.result("channels", False, f"{len(south)} lanes south of the spine and {len(north)} north, not 2 and 2")
        return
    channels = {
        "between the south lanes": [south[0][2], south[0][1], south[1][0], south[0][3]],
        "between the north lanes": [north[0][2], north[0][1], north[1][0], north[0][3]],
        "south lanes to spine": [min(box[0] for box in south), max(box[3] for box in south),
                                 max(box[2] for box in south), spine[0]],
        "spine to north lanes": [min(box[0] for box in north), spine[1],
                                 max(box[2] for box in north), min(box[1] for box in north)],
    }
    widths = {name: (box[2] - box[0] if name.startswith("between") else box[3] - box[1])
              for name, box in channels.items()}
    wrong = [name for name, width in widths.items() if not 0 < width <= CHANNEL_UM + TOLERANCE_UM]
    cells = [name for name, master, kind, box in top["insts"]
             if master != "prach_lane" and any(overlap(box, channel) > 0 for channel in channels.values())]
    print(f"FIGURE top_channel_max_um {max(widths.values()):.2f}")
    checks.result("channels", not wrong and not cells,
                  ", ".join(f"{name} {width:.2f} um" for name, width in widths.items())
                  + f" (limit {CHANNEL_UM:.0f}), {len(cells)} instances in them"
                  + (f", such as {cells[0]}" if cells else ""))


def sinks(dump, kind, clock):
    """Clock pins of one kind on one clock, with the mean of their early and late arrival."""
    return [(name, (low + high) / 2) for pin_kind, name, _, clocks, low, high, _ in dump["pins"]
            if pin_kind == kind and clock in clocks]


def check_clocks(checks, dumps):
    """Insertion delay and skew of each clock's registers, the SRAM lead, and the lanes' registers seen from the top."""
    for corner in CORNERS:
        spread = {}
        for level in LEVELS:
            dump = dumps[(level, corner, "func")]
            registers = [pin for pin in dump["pins"] if pin[0] == "register"]
            # the kit's fanout limit of 8 leaves a tree at least one buffer or gate for every 8 registers
            stages = {name.rsplit("/", 1)[0] for pin_kind, name, master, *_ in dump["pins"]
                      if pin_kind == "tree" and master.startswith(("sg13g2_buf", "sg13g2_slgcp"))}
            if not registers or 8 * len(stages) < len(registers):
                checks.result(f"{level} clock tree {corner}", False,
                              f"{len(registers)} registers and {len(stages)} buffers and gates on the clock, "
                              "so there is no tree to measure")
                continue
            for clock in sorted({clock for pin in registers for clock in pin[3]}):
                times = [time for _, time in sinks(dump, "register", clock)]
                mean = sum(times) / len(times)
                srams = [time for _, time in sinks(dump, "sram", clock)]
                lead = (f", SRAM clock pins lead the mean by {mean - max(srams):.3f} to {mean - min(srams):.3f} ns"
                        if srams else "")
                checks.result(f"{level} {clock} tree {corner}", True,
                              f"{len(times)} registers, insertion {min(times):.3f} to {max(times):.3f} ns "
                              f"(mean {mean:.3f}), skew {max(times) - min(times):.3f} ns{lead}")
                print(f"FIGURE {level}_{clock}_insertion_{corner}_ns {mean:.3f}")
                print(f"FIGURE {level}_{clock}_skew_{corner}_ns {max(times) - min(times):.3f}")
                if clock == "clk":
                    spread[level] = (min(times), max(times), mean)
        # The lane's own insertion counts from its clk port, driven there by the SDC's buffer, so a lane
        # register is placed at its pin's arrival plus that insertion. Flat timing has the exact figure.
        if len(spread) == 2:
            pins = sinks(dumps[("top", corner, "func")], "block", "clk")
            if len(pins) != 4:
                checks.result(f"flat clk tree {corner}", False, f"{len(pins)} lane clock pins at the top, not 4")
                continue
            low = min(min(time for _, time in pins) + spread["lane"][0], spread["top"][0])
            high = max(max(time for _, time in pins) + spread["lane"][1], spread["top"][1])
            lanes = ", ".join(f"{name.split('/')[0]} {time + spread['lane'][2]:.3f}" for name, time in pins)
            checks.result(f"flat clk tree {corner}", True,
                          f"registers of both levels from {low:.3f} to {high:.3f} ns, skew {high - low:.3f} ns, "
                          f"top mean {spread['top'][2]:.3f}, lane means {lanes}")
            print(f"FIGURE flat_clk_skew_{corner}_ns {high - low:.3f}")


def check_sram_clock_slew(checks, dumps):
    for level in LEVELS:
        pins = [(pin[-1], pin[1]) for pin in dumps[(level, "slow", "func")]["pins"] if pin[0] == "sram"]
        if not pins:
            checks.result(f"{level} SRAM clock slew", False, "no SRAM clock pin on the clock")
            continue
        worst = max(pins)
        checks.result(f"{level} SRAM clock slew", worst[0] <= SRAM_CLOCK_SLEW_NS,
                      f"{len(pins)} pins, worst {worst[0]:.3f} ns at {worst[1]} at slow (limit {SRAM_CLOCK_SLEW_NS} ns)")


def check_clock_slew(checks, dumps, sdc_files):
    """Every clock pin against the smallest clock-path limit that the SDC sets, wherever it sets one."""
    for level in LEVELS:
        unlimited = []
        for corner in CORNERS:
            for mode in MODES:
                dump = dumps[(level, corner, mode)]
                if not dump["limits"]:
                    unlimited.append(f"{corner} {mode}")
                    continue
                limit = min(dump["limits"])
                pins = [(pin[-1], pin[1]) for pin in dump["pins"]]
                worst = max(pins)
                over = [name for slew, name in pins if slew > limit]
                checks.result(f"{level} clock slew {corner} {mode}", not over,
                              f"{len(pins)} clock pins, worst {worst[0]:.3f} ns at {worst[1]} (limit {limit:.3f} ns)"
                              + (f", {len(over)} over, such as {over[0]}" if over else ""))
        if unlimited:
            where = "any mode" if len(unlimited) == len(CORNERS) * len(MODES) else ", ".join(unlimited)
            print(f"N/A {level} clock slew: {sdc_files[level]} sets no set_max_transition -clock_path "
                  f"in {where}, so no clock-path limit applies there")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default="build/lane/6_final.odb")
    parser.add_argument("--top", default="build/top/6_final.odb")
    parser.add_argument("--lane-signoff", default="build/signoff/prach_lane",
                        help="sign-off folder whose parasitics/CORNER.spef are read")
    parser.add_argument("--top-signoff", default="build/signoff/prach_top")
    parser.add_argument("--lane-sdc", default="constraints/prach_lane.sdc")
    parser.add_argument("--top-sdc", default="constraints/prach_top.sdc")
    parser.add_argument("--estimate", action="store_true",
                        help="placement parasitics instead of sign-off's extracted ones")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="build/checks/layout")
    arguments = parser.parse_args()
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    checks = Checks()
    try:
        if shutil.which("openroad") is None:
            raise Failure("openroad not found")
        if not 1 <= arguments.jobs <= 4:
            raise Failure("jobs 1 to 4")
        databases = {"lane": arguments.lane, "top": arguments.top}
        sdc_files = {"lane": arguments.lane_sdc, "top": arguments.top_sdc}
        for path in sdc_files.values():
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
        folders = {"lane": arguments.lane_signoff, "top": arguments.top_signoff}
        spefs = {}
        for level, path in databases.items():
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
            for corner in CORNERS:
                spef = None if arguments.estimate else os.path.join(folders[level], "parasitics", f"{SPEF_NAMES[corner]}.spef")
                if spef and not os.path.isfile(spef):
                    raise Failure(f"missing {spef}")
                spefs[(level, corner)] = spef
        shutil.rmtree(arguments.out, ignore_errors=True)
        for level in LEVELS:
            os.makedirs(os.path.join(arguments.out, level))
            with open(os.path.join(arguments.out, level, "session.tcl"), "w") as handle:
                handle.write(SESSION)

        label = "placement parasitics (estimate)" if arguments.estimate else "extracted parasitics"
        print(f"layout of {databases['lane']} and {databases['top']}, {label}")
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = {(level, corner, mode): pool.submit(session, level, corner, mode, databases[level],
                                                       sdc_files[level], spefs[(level, corner)], corner == "slow" and mode == "func",
                                                       arguments.out)
                    for level in LEVELS for corner in CORNERS for mode in MODES}
            dumps = {key: job.result() for key, job in jobs.items()}

        check_utilization(checks, dumps[("lane", "slow", "func")])
        check_top_outline(checks, dumps[("top", "slow", "func")])
        check_clocks(checks, dumps)
        check_sram_clock_slew(checks, dumps)
        check_clock_slew(checks, dumps, sdc_files)
    except (Failure, OSError, ValueError) as failure:
        print(f"LAYOUT FAIL: {failure}")
        return 1

    suffix = " (clock figures from placement parasitics, an estimate)" if arguments.estimate else ""
    if checks.failed:
        print(f"LAYOUT FAIL{suffix}: {checks.failed} failed")
        return 1
    print(f"LAYOUT PASS{suffix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
