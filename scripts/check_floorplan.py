#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tkinter
import tomllib

from pin_order import Failure as PinOrderFailure, disagreements, order_pins, read_written

UTILIZATION_LIMIT = 60.0
FILL_PREFIX = "sg13g2_fill_"
CHANNEL_WIDTH = 40.0
TOLERANCE = 0.01

# inputs of an SRAM that carry no address or control
SRAM_DATA_PINS = re.compile(r"^[AB]_(BIST_)?(DIN|BM)\[\d+\]$")
SRAM_CLOCK_PINS = re.compile(r"^[AB]_(BIST_)?CLK$")

DUMP = r"""
read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out [open $::env(CHECK_DUMP) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set margins "- - - -"
  } else {
    set margins "[$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]"
  }
  set domain [odb::dbStringProperty_find $inst scan_domain]
  set domain [expr {$domain eq "NULL" ? "-" : [$domain getValue]}]
  puts $out "inst [list [$inst getName]] [$master getName] [$master isBlock] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margins [$inst getPlacementStatus] $domain [$master getWidth] [$master getHeight]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL"} {
      if {[$iterm isInputSignal]} {
        puts $out "open [list [$inst getName]] [$mterm getName]"
      }
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        puts $out "railed [list [$inst getName]] [$mterm getName] [list [$net getName]]"
      }
      continue
    }
    puts $out "pin [list [$inst getName]] [$mterm getName] [list [$net getName]] [$iterm getIoType]"
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        set box [$iterm getBBox]
        puts $out "tied [list [[$output getNet] getName]] [list [[$iterm getInst] getName]] [[$iterm getMTerm] getName] [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "port [list [$bterm getName]] [list [$net getName]] [$bterm getIoType] [$net getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "shape [list [$bterm getName]] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      puts $out "strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
"""


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(level, settings_file):
    tcl = tkinter.Tcl()
    tcl.eval(f"set ::env(LEVEL) {level}")
    tcl.eval("source flow/platform.tcl")
    tcl.eval(f"source {{{settings_file}}}")

    def value(name):
        return tcl.eval(f"set {name}")

    def words(name):
        return list(tcl.splitlist(value(name)))

    return tcl, value, words


def dump_design(odb, lefs, tech_lef):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        dump = os.path.join(folder, "dump.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        environment = dict(os.environ, CHECK_ODB=odb, CHECK_DUMP=dump,
                           CHECK_TECH_LEF=tech_lef, CHECK_LEFS=" ".join(lefs))
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script],
                             env=environment, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(dump):
            sys.exit(f"reading {odb} failed:\n{run.stdout}\n{run.stderr}")
        with open(dump) as handle:
            return handle.read()


class Design:
    def __init__(self, text, tcl):
        self.insts = {}
        self.pins = {}
        self.nets = {}
        self.ports = {}
        self.shapes = {}
        self.rows = []
        self.straps = []
        self.open_inputs = []
        self.railed = []
        self.tied = {}
        for line in text.splitlines():
            fields = list(tcl.splitlist(line))
            kind = fields[0]
            if kind in ("die", "core"):
                setattr(self, kind, [int(value) / 1000 for value in fields[1:]])
            elif kind == "strap":
                self.straps.append([int(value) / 1000 for value in fields[1:5]])
            elif kind == "row":
                self.rows.append([int(value) / 1000 for value in fields[1:5]])
            elif kind == "inst":
                name = fields[1]
                halo = None if fields[9] == "-" else [int(value) / 1000 for value in fields[9:13]]
                self.insts[name] = {
                    "master": fields[2], "block": fields[3] == "1", "orient": fields[4],
                    "box": [int(value) / 1000 for value in fields[5:9]], "halo": halo,
                    "status": fields[13], "domain": None if fields[14] == "-" else fields[14],
                    "area": int(fields[15]) / 1000 * int(fields[16]) / 1000,
                }
                self.pins[name] = {}
            elif kind == "pin":
                inst, pin, net, direction = fields[1:5]
                self.pins[inst][pin] = (net, direction)
                self.nets.setdefault(net, {"driver": None, "loads": [], "ports": []})
                if direction == "OUTPUT":
                    self.nets[net]["driver"] = (inst, pin)
                else:
                    self.nets[net]["loads"].append((inst, pin))
            elif kind == "port":
                name, net, direction, kind_of_net = fields[1:5]
                self.ports[name] = {"net": net, "direction": direction, "signal": kind_of_net not in ("POWER", "GROUND")}
                self.nets.setdefault(net, {"driver": None, "loads": [], "ports": []})
                self.nets[net]["ports"].append(name)
            elif kind == "open":
                self.open_inputs.append(f"{fields[1]}/{fields[2]}")
            elif kind == "railed":
                self.railed.append(f"{fields[1]}/{fields[2]} on {fields[3]}")
            elif kind == "tied":
                net, inst, pin, x, y = fields[1:6]
                self.tied.setdefault(net, []).append((inst, pin, int(x) / 2000, int(y) / 2000))
            elif kind == "shape":
                self.shapes.setdefault(fields[1], []).append((fields[2], [int(value) / 1000 for value in fields[3:7]]))

    def macros(self):
        return {name: inst for name, inst in self.insts.items() if inst["block"]}

    def find_macro(self, wrapper):
        found = [name for name in self.macros()
                 if name.split(".")[-2:-1] == [wrapper] or name == wrapper]
        return found[0] if len(found) == 1 else None


def is_flop(master):
    return bool(re.match(r"sg13g2_s?dfrbpq?_\d$", master))


def pins_face(orient, edge):
    """An IHP SRAM has its pins on the bottom edge in R0; the side they face once placed."""
    mirrored = orient in ("MX", "R180")
    faces = "north" if mirrored else "south"
    return faces == edge


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_utilization(checks, design):
    """Cell area over the rows less the macros that cover them (at the lane, the core less the macro footprints)."""
    row_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in design.rows)
    covered = sum(overlap(row, inst["box"]) for row in design.rows for inst in design.macros().values())
    cell_area = sum(inst["area"] for inst in design.insts.values()
                    if not inst["block"] and not inst["master"].startswith(FILL_PREFIX))
    utilization = 100 * cell_area / (row_area - covered)
    checks.result("utilization", utilization <= UTILIZATION_LIMIT,
                  f"{utilization:.1f}% of the rows less macros (limit {UTILIZATION_LIMIT:.0f}%), cells {cell_area:.0f} um2")


def check_halos(checks, design, halo):
    srams = {name: inst for name, inst in design.macros().items() if inst["master"].startswith("RM_IHPSG13")}
    missing = [name for name, inst in srams.items()
               if inst["halo"] is None or min(inst["halo"]) < halo - TOLERANCE]
    checks.result("keep-outs", not missing and srams,
                  f"{len(srams)} SRAMs with a halo of at least {halo} um"
                  + (f", short or missing on {', '.join(missing)}" if missing else ""))


def check_macro_rows(checks, design, rows, band):
    problems = []
    for wrapper, edge, side, orient in rows:
        name = design.find_macro(wrapper)
        if name is None:
            problems.append(f"no single macro under {wrapper}")
            continue
        inst = design.insts[name]
        box = inst["box"]
        inward = "north" if edge == "south" else "south"
        if not pins_face(orient, inward):
            problems.append(f"{wrapper}: settings give {orient}, so its pins would not face {inward}")
        if inst["orient"] != orient:
            problems.append(f"{wrapper}: placed {inst['orient']}, settings {orient}")
        if not pins_face(inst["orient"], inward):
            problems.append(f"{wrapper}: pins face away from the band")
        against = box[1] - band[0] if edge == "south" else band[1] - box[3]
        if against > 1.0:
            problems.append(f"{wrapper}: {against:.2f} um off the {edge} edge")
        if inst["status"] not in ("LOCKED", "FIRM", "COVER"):
            problems.append(f"{wrapper}: placement status {inst['status']}")
    checks.result("macro orientation", not problems,
                  "; ".join(problems) if problems else f"{len(rows)} SRAMs against their edges, pins facing inward")


def check_macros_legal(checks, design):
    core = design.core
    problems = []
    macros = design.macros()
    for name, inst in macros.items():
        box = inst["box"]
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
            problems.append(f"{name} outside the core")
        if any(abs(round(value * 1000) % 5) for value in box):
            problems.append(f"{name} off the manufacturing grid")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a = macros[first]["box"]
            b = macros[second]["box"]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                problems.append(f"{first} overlaps {second}")
    checks.result("macro legality", not problems,
                  "; ".join(problems) if problems else f"{len(macros)} macros inside the core, on grid, apart")


def check_lane_pins(checks, design, rows, halo):
    acc = design.find_macro([row[0] for row in rows if row[1] == "north" and row[2] == "west"][0])
    bank = design.find_macro([row[0] for row in rows if row[1] == "north" and row[2] == "east"][0])
    if acc is None or bank is None:
        checks.result("pin sides", False, "the spine-facing macros are missing")
        return
    low = design.insts[acc]["box"][2]
    high = design.insts[bank]["box"][0]
    checks.result("pin field", high - low >= 150,
                  f"{high - low:.1f} um between the spine-facing macros")
    problems = []
    count = 0
    for name, port in design.ports.items():
        if not port["signal"]:
            continue
        count += 1
        shapes = design.shapes.get(name, [])
        if not shapes:
            problems.append(f"{name} unplaced")
            continue
        for layer, box in shapes:
            if abs(box[3] - design.die[3]) > TOLERANCE or box[0] < low or box[2] > high:
                problems.append(f"{name} at {box[0]:.2f} {box[1]:.2f}")
    checks.result("pin sides", not problems and count > 0,
                  f"{count} signal pins on the north edge between {low:.2f} and {high:.2f} um"
                  + (f"; outside: {', '.join(problems[:10])}" if problems else ""))


def lane_orientation(design, box):
    """A lane's pin field (north in R0) faces the spine, and its open strip (east in R0) the centre channel."""
    centre_x = (design.die[0] + design.die[2]) / 2
    centre_y = (design.die[1] + design.die[3]) / 2
    south = (box[1] + box[3]) / 2 < centre_y
    west = (box[0] + box[2]) / 2 < centre_x
    return {(True, True): "R0", (False, True): "MX", (True, False): "MY", (False, False): "R180"}[(south, west)]


def check_top(checks, design, value, words):
    places = words("lane_places")
    problems = []
    lanes = {}
    for index in range(0, len(places), 4):
        name, edge, side, orient = places[index:index + 4]
        inst = design.insts.get(name)
        if inst is None:
            problems.append(f"no lane {name}")
            continue
        lanes[name] = inst
        wanted = lane_orientation(design, inst["box"])
        if orient != wanted:
            problems.append(f"{name}: settings give {orient}, its place needs {wanted}")
        if inst["orient"] != wanted:
            problems.append(f"{name}: placed {inst['orient']}, its place needs {wanted}")
    checks.result("lane orientation", not problems and len(lanes) == 4,
                  "; ".join(problems) if problems else "pin fields face the spine, open strips face the centre channel")

    band = (min(row[1] for row in design.rows), max(row[3] for row in design.rows))
    boxes = sorted(inst["box"] for inst in lanes.values())
    gaps = []
    south = [box for box in boxes if box[3] <= band[0] + TOLERANCE]
    north = [box for box in boxes if box[1] >= band[1] - TOLERANCE]
    for row in (south, north):
        row = sorted(row)
        if len(row) == 2:
            gaps.append(("between lanes", row[1][0] - row[0][2]))
    if south:
        gaps.append(("south lanes to spine", band[0] - max(box[3] for box in south)))
    if north:
        gaps.append(("spine to north lanes", min(box[1] for box in north) - band[1]))
    wrong = [f"{label} {gap:.2f}" for label, gap in gaps if gap <= 0 or gap > CHANNEL_WIDTH + TOLERANCE]
    covered = [row for row in design.rows for box in boxes if overlap(row, box) > 0]
    checks.result("channel widths", len(gaps) == 4 and not wrong and not covered,
                  ", ".join(f"{label} {gap:.2f} um" for label, gap in gaps) + f" (limit {CHANNEL_WIDTH:.0f})"
                  + (f"; wrong: {', '.join(wrong)}" if wrong else "")
                  + (f"; {len(covered)} rows under lanes" if covered else ""))

    edges = dict(zip(words("pin_edges")[0::2], words("pin_edges")[1::2]))
    centre = (design.die[0] + design.die[2]) / 2
    span = float(value("north_pin_span"))
    problems = []
    count = 0
    for name, port in design.ports.items():
        if not port["signal"]:
            continue
        count += 1
        edge = [side for side, patterns in edges.items()
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split())]
        shapes = design.shapes.get(name, [])
        if len(edge) != 1 or not shapes:
            problems.append(f"{name} has no edge or no place")
            continue
        box = shapes[0][1]
        where = {"north": abs(box[3] - design.die[3]) < TOLERANCE, "south": abs(box[1] - design.die[1]) < TOLERANCE,
                 "west": abs(box[0] - design.die[0]) < TOLERANCE, "east": abs(box[2] - design.die[2]) < TOLERANCE}
        if not where[edge[0]]:
            problems.append(f"{name} off the {edge[0]} edge")
        elif edge[0] in ("north", "south") and abs((box[0] + box[2]) / 2 - centre) > span / 2:
            problems.append(f"{name} away from the centre channel")
        elif edge[0] in ("west", "east") and not band[0] <= (box[1] + box[3]) / 2 <= band[1]:
            problems.append(f"{name} beside a lane, not the spine")
    checks.result("pin sides", not problems and count > 0,
                  f"{count} signal pins on their edges" + (f"; {'; '.join(problems[:10])}" if problems else ""))
    return band


def check_open_strip(checks, design, width):
    edge = design.die[2] - width
    inside = [box for box in design.straps if box[2] > edge + TOLERANCE]
    east = max((box[2] for box in design.straps), default=None)
    checks.result("open strip", design.straps and not inside,
                  f"no TopMetal1 strap within {width:.0f} um of the east edge, the last ends at "
                  f"{east:.2f} um" if design.straps and not inside else
                  f"{len(inside)} TopMetal1 straps in the east {width:.0f} um, {len(design.straps)} in all")


def check_routing_layers(checks, value, limits):
    routing = limits.get("routing", {})
    ok = value("max_route_layer") == routing.get("top_layer")
    checks.result("routing layers", ok,
                  f"signal routing {value('min_route_layer')} to {value('max_route_layer')}, limit {routing.get('top_layer')}")


def check_pin_layers(checks, design, value, limits):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top = order.index(limits["routing"]["top_layer"])
    supply = limits["routing"].get("top_supply_layer")
    problems = []
    for name, shapes in design.shapes.items():
        port = design.ports[name]
        for layer, box in shapes:
            if port["signal"] and order.index(layer) > top:
                problems.append(f"{name} on {layer}")
            if not port["signal"] and layer != supply:
                problems.append(f"supply {name} on {layer}")
    checks.result("pin layers", not problems,
                  "; ".join(problems[:10]) if problems else f"signal pins up to {order[top]}, supply pins on {supply}")


def check_pin_order(checks, design, name, written_file):
    signal = {port: design.shapes.get(port, []) for port, info in design.ports.items() if info["signal"]}
    try:
        written = read_written(written_file)
        if name not in written:
            raise PinOrderFailure(f"{written_file} has no table of {name}")
        problems = disagreements(written[name], order_pins(design.die, signal))
    except (PinOrderFailure, OSError, ValueError) as failure:
        problems = [str(failure)]
    checks.result("pin order", not problems,
                  "; ".join(problems[:10]) if problems else f"{len(signal)} signal pins as {written_file} gives them")


def reach(design, net):
    """Scan inputs, ports and gate outputs that a net reaches through buffers."""
    scan_loads, ports, gates = [], [], []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        ports += design.nets[current]["ports"]
        for inst, pin in design.nets[current]["loads"]:
            master = design.insts[inst]["master"]
            outputs = [n for p, (n, d) in design.pins[inst].items() if d == "OUTPUT"]
            if pin == "SCD":
                scan_loads.append(inst)
            elif is_buffer(master) or is_delay(master):
                pending += outputs
            elif not is_flop(master) and not design.insts[inst]["block"]:
                gates += outputs
    return scan_loads, ports, gates


def trace_chains(checks, design, value, words, build_dir):
    domains = dict(zip(words("scan_domains")[0::2], words("scan_domains")[1::2]))
    limit = int(value("scan_max_length"))
    expected = sorted(int(index) for indices in domains.values() for index in indices.split())

    planned = {}
    with open(os.path.join(build_dir, "2_scan.rpt")) as handle:
        for line in handle:
            match = re.match(r"domain (\S+) flops (\d+) chains (\d+) per_chain (\d+)", line)
            if match:
                planned[match.group(1)] = int(match.group(4))
    over = {domain: count for domain, count in planned.items() if count > limit}
    checks.result("scan flops per chain", planned and not over and set(planned) == set(domains),
                  ", ".join(f"{domain} {count} per chain" for domain, count in planned.items())
                  + f" before stitching (limit {limit})")

    unscanned = set()
    with open(os.path.join(build_dir, "2_scan.rpt")) as handle:
        for line in handle:
            match = re.match(r"unscanned (\S+): synchronizer", line)
            if match:
                unscanned.add(match.group(1))

    scan_flops = {name for name, inst in design.insts.items() if inst["domain"]}
    visited = set()
    problems = []
    lengths = []
    for index in expected:
        port = design.ports.get(f"scan_in[{index}]")
        if port is None:
            problems.append(f"no scan_in[{index}]")
            continue
        net = port["net"]
        length = 0
        chain_domains = set()
        last = None
        ends = False
        while True:
            scan_loads, ports, gates = reach(design, net)
            if len(scan_loads) > 1:
                problems.append(f"chain {index} forks after {last}")
                break
            if not scan_loads:
                ends = f"scan_out[{index}]" in ports or any(
                    f"scan_out[{index}]" in reach(design, out)[1] for out in gates)
                break
            inst = scan_loads[0]
            if inst in visited:
                problems.append(f"chain {index} loops at {inst}")
                break
            visited.add(inst)
            chain_domains.add(design.insts[inst]["domain"])
            length += 1
            last = inst
            net = design.pins[inst]["Q"][0]
        if not ends:
            problems.append(f"chain {index} stops at {last} short of scan_out[{index}]")
        if length > limit:
            problems.append(f"chain {index} has {length} flops")
        if len(chain_domains) > 1:
            problems.append(f"chain {index} mixes {sorted(chain_domains)}")
        if last in unscanned:
            problems.append(f"chain {index} ends on synchronizer {last}")
        lengths.append(f"{index}:{length}")
    left = scan_flops - visited
    if left:
        problems.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    checks.result("chains", not problems and len(lengths) == len(expected),
                  f"{len(lengths)} chains ({' '.join(lengths)}), limit {limit}"
                  + (f"; {'; '.join(problems[:10])}" if problems else ""))


def is_buffer(master):
    return master.startswith("sg13g2_buf_")


# hold repair puts delay cells on shift paths; in front of an SRAM pin they count as a gate
def is_delay(master):
    return master.startswith("sg13g2_dlygate")


def test_nets(design, test_ports):
    """Nets that carry a test port, through buffers and inverters."""
    found = set()
    pending = [design.ports[port]["net"] for port in test_ports if port in design.ports]
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in design.nets[net]["loads"]:
            if design.insts[inst]["master"].startswith(("sg13g2_buf_", "sg13g2_inv_")):
                pending += [n for p, (n, d) in design.pins[inst].items() if d == "OUTPUT"]
    return found


def source_of(design, net):
    """The cell behind a net, through buffers: (kind, instance)."""
    for _ in range(64):
        driver = design.nets[net]["driver"]
        if driver is None:
            return ("port", net) if design.nets[net]["ports"] else ("undriven", net)
        inst = driver[0]
        master = design.insts[inst]["master"]
        if is_flop(master):
            return ("flop", inst)
        if master.startswith("sg13g2_tie"):
            return ("tie", inst)
        if not is_buffer(master):
            return ("gate", inst)
        net = [n for p, (n, d) in design.pins[inst].items() if d == "INPUT"][0]
    return ("loop", net)


def check_sram_inputs(checks, design, test_ports):
    """Every SRAM address and control pin comes from a flop through at most one gate, and no test logic."""
    carrying_test = test_nets(design, test_ports)
    problems = []
    checked = 0
    for name, inst in design.macros().items():
        if not inst["master"].startswith("RM_IHPSG13"):
            continue
        for pin, (net, direction) in design.pins[name].items():
            if direction != "INPUT" or SRAM_CLOCK_PINS.match(pin) or SRAM_DATA_PINS.match(pin):
                continue
            checked += 1
            kind, source = source_of(design, net)
            if kind in ("flop", "tie"):
                continue
            if kind != "gate":
                problems.append(f"{name}/{pin} comes from a {kind} ({source})")
                continue
            inputs = [n for p, (n, d) in design.pins[source].items() if d == "INPUT"]
            if any(n in carrying_test for n in inputs):
                problems.append(f"{name}/{pin} passes test logic {source}")
                continue
            behind = [source_of(design, n) for n in inputs]
            if any(kind not in ("flop", "tie") for kind, _ in behind):
                problems.append(f"{name}/{pin} is more than one gate from a flop, through {source}")
    checks.result("gates before SRAM pins", not problems and checked > 0,
                  f"{checked} address and control pins traced"
                  + (f"; {'; '.join(problems[:10])}" if problems else ", each at most one gate from a flop, no test logic"))


def check_sram_outputs(checks, design):
    """Every SRAM read-data pin that is used drives exactly one flop's D, with nothing between."""
    problems = []
    checked = 0
    for name, inst in design.macros().items():
        if not inst["master"].startswith("RM_IHPSG13"):
            continue
        for pin, (net, direction) in design.pins[name].items():
            if direction != "OUTPUT":
                continue
            checked += 1
            loads = design.nets[net]["loads"]
            if len(loads) != 1 or loads[0][1] != "D" or not is_flop(design.insts[loads[0][0]]["master"]):
                problems.append(f"{name}/{pin} drives {', '.join(f'{i}/{p}' for i, p in loads) or 'nothing'}")
    checks.result("SRAM read data", not problems and checked > 0,
                  f"{checked} read-data pins traced"
                  + (f"; {'; '.join(problems[:10])}" if problems else ", each straight into one flop"))


def check_ties(checks, design, fanout_limit, span_limit):
    """Constant pins hang on ties within the fanout and span of the settings, none on a rail or open."""
    problems = [f"{pin} is open" for pin in design.open_inputs]
    problems += [f"{pin}, a signal pin" for pin in design.railed]
    ties = {net: design.nets[net]["driver"][0] for net in design.nets
            if design.nets[net]["driver"] and design.insts[design.nets[net]["driver"][0]]["master"].startswith("sg13g2_tie")}
    largest = 0
    widest = 0.0
    for net, tie in sorted(ties.items()):
        loads = design.nets[net]["loads"]
        points = design.tied.get(net, [])
        if not loads and not design.nets[net]["ports"]:
            problems.append(f"{tie} drives nothing")
            continue
        if len(points) != len(loads):
            problems.append(f"{tie}: {len(points)} located loads for {len(loads)} pins")
            continue
        largest = max(largest, len(loads))
        if len(loads) > fanout_limit:
            problems.append(f"{tie} drives {len(loads)} pins")
        for inst, pin in loads:
            master = design.insts[inst]["master"]
            if is_buffer(master) or is_delay(master) or master.startswith("sg13g2_inv_"):
                problems.append(f"{tie} drives {inst}/{pin} ({master})")
        if points:
            xs = [point[2] for point in points]
            ys = [point[3] for point in points]
            span = max(xs) - min(xs) + max(ys) - min(ys)
            widest = max(widest, span)
            if span > span_limit + TOLERANCE:
                problems.append(f"{tie} spans {span:.2f} um")
    if not ties:
        problems.append("no tie cells")
    pins = sum(len(design.nets[net]["loads"]) for net in ties)
    checks.result("tie cells", not problems,
                  f"{len(ties)} ties on {pins} pins, at most {largest} pins (limit {fanout_limit}) over {widest:.2f} um"
                  f" (limit {span_limit:.2f} um)" + (f"; {'; '.join(problems[:10])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--settings", help="settings file, default flow/settings_LEVEL.tcl")
    parser.add_argument("--odb", help="placed database, default BUILD/3_place.odb")
    parser.add_argument("--pin-order", default="doc/pin_order.rst",
                        help="written pin order, the document or the JSON copy from scripts/pin_order.py")
    arguments = parser.parse_args()
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    settings_file = arguments.settings or f"flow/settings_{arguments.level}.tcl"
    tcl, value, words = read_settings(arguments.level, settings_file)
    build_dir = value("build_dir")
    odb = arguments.odb or os.path.join(build_dir, "3_place.odb")
    with open(f"signoff/{value('design')}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)

    lefs = [value("cell_lef")] + [tcl.eval(f"sram_lef {master}") for master in words("macro_masters")]
    lefs += [os.path.join(value("block_dir"), f"{block}.lef") for block in words("blocks")]
    design = Design(dump_design(odb, lefs, value("tech_lef")), tcl)
    rows = [tuple(words("macro_rows")[index:index + 4]) for index in range(0, len(words("macro_rows")), 4)]
    halo = float(value("macro_halo"))

    checks = Checks()
    check_utilization(checks, design)
    check_halos(checks, design, halo)
    check_macros_legal(checks, design)
    if arguments.level == "lane":
        check_macro_rows(checks, design, rows, (design.core[1], design.core[3]))
        check_lane_pins(checks, design, rows, halo)
        check_open_strip(checks, design, float(value("open_strip_width")))
    else:
        band = check_top(checks, design, value, words)
        check_macro_rows(checks, design, rows, band)
    check_routing_layers(checks, value, limits)
    check_pin_layers(checks, design, value, limits)
    check_pin_order(checks, design, value("design"), arguments.pin_order)
    trace_chains(checks, design, value, words, build_dir)
    check_sram_inputs(checks, design, ["scan_en", "test_mode"])
    check_sram_outputs(checks, design)
    check_ties(checks, design, int(value("tie_max_fanout")), float(value("tie_group_span")))
    print(f"floorplan {arguments.level}: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
