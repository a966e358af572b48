#!/usr/bin/env python3
"""Cells, area and power of one level by class."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

LEVELS = {"lane": "prach_lane", "top": "prach_top"}

DUMP = r"""
read_db $::env(CLASSES_ODB)
set block [ord::get_db_block]
set out [open $::env(CLASSES_DUMP) w]
puts $out "units\t[$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  puts $out "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t[$master isBlock]\t[$master getWidth]\t[$master getHeight]\t$clock"
}
close $out
"""

CLASSES = ["logic", "buffers", "clock", "delay", "tie", "diodes"]
EXCLUDED = ["fill", "macros"]

# name prefixes of the buffers: the resizer's own, then those of flow/chains.tcl, flow/eco.tcl and
# flow/fanout_trees.tcl, whose names begin with the name of the net that the tree serves
BUFFER_NAMES = [
    ("place*", r"place\d+$"),
    ("fanout*", r"fanout\d+$"),
    ("wire*", r"wire\d+$"),
    ("load_slew*", r"load_slew\d+$"),
    ("max_cap*", r"max_cap\d+$"),
    ("rebuffer*", r"rebuffer\d+$"),
    ("input*", r"input\d+$"),
    ("output*", r"output\d+$"),
    ("scan_*_buffer", r"scan_(in|out)_\d+_buffer$"),
    ("eco_output*", r"eco_output\d+$"),
    ("*_tree_*", r".+_tree_(\d+_\d+|root)$"),
    ("synthesis", r"_\d+_$"),
]

# the tree of clock_tree_synthesis, then the branches and splits of flow/cts.tcl
CLOCK_NAMES = [
    ("clkbuf_*", r"clkbuf_"),
    ("delaybuf_*", r"delaybuf_"),
    ("clkload*", r"clkload\d+$"),
    ("early_clock_buffer_*", r"early_clock_buffer_\d+$"),
    ("clock_split_*", r"clock_split_\d+$"),
    ("lane_clock_*", r"lane_clock_(root|west|east)$"),
    ("tree_delay_*", r"tree_delay_\d+$"),
    ("eco_clock_sink_*", r"eco_clock_sink_\d+$"),
]
CLOCK_GATES = r"sg13g2_s?lgcp_\d+$"

DELAY_NAMES = [
    ("hold*", r"hold\d+$"),
    ("eco_boundary*", r"eco_boundary\d+$"),
    ("eco_hold_pin_*", r"eco_hold_pin_\d+$"),
]
DELAY_MASTERS = r"sg13g2_dlygate\w+$"

LOGIC_MASTERS = [
    ("flops", r"sg13g2_(s?dfr\w+|sdfbbp_\d+|dl[hl]\w+)$"),
    ("inverters", r"sg13g2_inv_\d+$"),
    ("gates", r"sg13g2_(n?and\d+b?|x?n?or\d+b?|a\d+oi?|o\d+ai|mux\d)_\d+$"),
]

POWER_GROUPS = [
    ("total", "power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("leakage", "leakage_power_mw"),
]


class Failure(Exception):
    pass


def dump_cells(odb):
    if not os.path.isfile(odb):
        raise Failure(f"missing {odb}")
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        dump = os.path.join(folder, "dump.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        environment = dict(os.environ, CLASSES_ODB=odb, CLASSES_DUMP=dump)
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", script],
                             env=environment, capture_output=True, text=True, timeout=1800)
        if run.returncode != 0 or not os.path.isfile(dump):
            raise Failure(f"reading {odb} failed:\n{run.stdout}\n{run.stderr}")
        with open(dump) as handle:
            text = handle.read()
    units = None
    cells = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "units" and len(fields) == 2:
            units = int(fields[1])
        elif fields[0] == "inst" and len(fields) == 8:
            name, master, kind, block, width, height, clock = fields[1:]
            cells.append({"name": name, "master": master, "type": kind, "block": block == "1",
                          "width": int(width), "height": int(height), "clock": clock == "1"})
        else:
            raise Failure(f"{odb}: unread line {number} of the dump: {line!r}")
    if not units or not cells:
        raise Failure(f"{odb}: no units or no instances in the dump")
    for cell in cells:
        cell["area"] = cell["width"] / units * cell["height"] / units
    return cells


def first_match(patterns, text):
    for label, pattern in patterns:
        if re.match(pattern, text):
            return label
    return None


def classify(cell):
    """The class and subgroup of one instance, or a Failure where it fits none."""
    name, master = cell["name"], cell["master"]
    if cell["type"] in ("CORE_SPACER", "CORE_WELLTAP") or cell["type"].startswith("ENDCAP") \
            or re.match(r"sg13g2_(fill|decap)_\d+$", master):
        return "fill", None
    if cell["block"]:
        return "macros", None
    if cell["type"] == "CORE_ANTENNACELL" or re.match(r"sg13g2_antenna", master):
        return "diodes", None
    if re.match(r"sg13g2_tie(hi|lo)$", master):
        return "tie", None
    clock = first_match(CLOCK_NAMES, name)
    if re.match(CLOCK_GATES, master):
        return "clock", "clock gates"
    if clock:
        if not re.match(r"sg13g2_(buf|inv)_\d+$", master):
            raise Failure(f"{name} is named as a clock tree cell but is a {master}")
        return "clock", clock

    # a buffer that repair put on a clock net would otherwise count with the data buffers
    if cell["clock"]:
        raise Failure(f"{name} ({master}) drives a clock net but is named as no clock tree cell")
    delay = first_match(DELAY_NAMES, name)
    if delay or re.match(DELAY_MASTERS, master):
        return "delay", delay or "other names"
    if re.match(r"sg13g2_buf_\d+$", master):
        prefix = first_match(BUFFER_NAMES, name)
        if prefix is None:
            raise Failure(f"buffer {name} ({master}) has a name prefix that the flow does not use")
        return "buffers", prefix
    logic = first_match(LOGIC_MASTERS, master)
    if logic:
        return "logic", logic
    raise Failure(f"{name} ({master}, {cell['type']}) fits no class")


def tally(cells):
    """Counts and area by class, by subgroup within a class, and the excluded lines."""
    subgroups = {
        "logic": [label for label, _ in LOGIC_MASTERS],
        "buffers": [label for label, _ in BUFFER_NAMES],
        "clock": [label for label, _ in CLOCK_NAMES] + ["clock gates"],
        "delay": [label for label, _ in DELAY_NAMES] + ["other names"],
    }
    rows = {}
    for group in CLASSES + EXCLUDED:
        rows[(group, None)] = [0, 0.0]
        for label in subgroups.get(group, []):
            rows[(group, label)] = [0, 0.0]
    for cell in cells:
        group, label = classify(cell)
        keys = [(group, None)] if label is None else [(group, None), (group, label)]
        for key in keys:
            entry = rows.setdefault(key, [0, 0.0])
            entry[0] += 1
            entry[1] += cell["area"]
    total = [sum(rows[(group, None)][index] for group in CLASSES) for index in (0, 1)]
    return rows, total


def read_power(folder, odb):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    with open(path) as handle:
        report = json.load(handle)

    # the power must be that of the layout counted here
    judged = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    if len(judged) != 1:
        raise Failure(f"{path}: the run names {len(judged)} databases among its inputs, not one")
    with open(odb, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    if digest not in judged.values():
        raise Failure(f"{path}: the run judged another database than {odb}")
    figures = report.get("figures", {})
    missing = [key for _, key in POWER_GROUPS if key not in figures]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)}")
    power = report.get("checks", {}).get("power", {})
    totals = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    found = re.search(r" on the run (\S+), mode (\S+), corner (\S+)$", totals[0]) if totals else None
    if not found:
        raise Failure(f"{path}: the power check names no run, mode and corner")
    run, mode, corner = found.groups()
    return {
        "groups": [(label, figures[key]) for label, key in POWER_GROUPS],
        "conditions": f"corner {corner}, mode {mode}, run {run}",
        "notes": power.get("notes", []),
    }


def table_rows(rows, total):
    """(label, count, area, indented) in print order."""
    out = []
    for group in CLASSES:
        count, area = rows[(group, None)]
        out.append((group, count, area, False))
        for (row_group, label), (count, area) in rows.items():
            if row_group == group and label is not None:
                out.append((label, count, area, True))
    out.append(("total", total[0], total[1], False))
    return out


def write_text(stream, design, odb, rows, total, power, signoff):
    stream.write(f"{design} cells by class, {odb}\n\n")
    stream.write(f"{'class':<24}{'cells':>10}{'area um2':>14}\n")
    for label, count, area, indented in table_rows(rows, total):
        label = f"  {label}" if indented else label
        stream.write(f"{label:<24}{count:>10,}{area:>14,.1f}\n")
    for group, text in (("fill", "fill, decap and tap"), ("macros", "macros")):
        count, area = rows[(group, None)]
        stream.write(f"{text:<24}{count:>10,}{area:>14,.1f}  not in the total\n")
    if power:
        stream.write(f"\n{design} power, {power['conditions']}, {signoff}\n\n")
        stream.write(f"{'group':<24}{'mW':>10}\n")
        for label, value in power["groups"]:
            stream.write(f"{label:<24}{value:>10.3f}\n")
        for note in power["notes"]:
            stream.write(f"note: {note}\n")


def write_csv(stream, level, rows, total, power):
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(["level", "group", "name", "count", "area_um2", "power_mw", "conditions"])
    for (group, label), (count, area) in rows.items():
        if group in CLASSES and label is None:
            writer.writerow([level, "class", group, count, f"{area:.2f}", "", ""])
        elif group in CLASSES:
            writer.writerow([level, group, label, count, f"{area:.2f}", "", ""])
    writer.writerow([level, "total", "total", total[0], f"{total[1]:.2f}", "", ""])
    for group in EXCLUDED:
        count, area = rows[(group, None)]
        writer.writerow([level, "excluded", group, count, f"{area:.2f}", "", ""])
    if power:
        for label, value in power["groups"]:
            writer.writerow([level, "power", label, "", "", f"{value:.4f}", power["conditions"]])


def write_rst(stream, design, rows, total, power):
    stream.write(f".. list-table:: {design} cells by class\n   :header-rows: 1\n\n")
    stream.write("   * - class\n     - cells\n     - area (um2)\n")
    for label, count, area, indented in table_rows(rows, total):
        if "*" in label:
            label = f"``{label}``"
        label = f"of them {label}" if indented else label
        stream.write(f"   * - {label}\n     - {count:,}\n     - {area:,.0f}\n")
    for group, text in (("fill", "fill, decap and tap, not in the total"), ("macros", "macros, not in the total")):
        count, area = rows[(group, None)]
        stream.write(f"   * - {text}\n     - {count:,}\n     - {area:,.0f}\n")
    if power:
        stream.write(f"\n.. list-table:: {design} power, {power['conditions']}\n   :header-rows: 1\n\n")
        stream.write("   * - group\n     - mW\n")
        for label, value in power["groups"]:
            stream.write(f"   * - {label}\n     - {value:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--odb", help="final database, by default build/LEVEL/6_final.odb")
    parser.add_argument("--signoff", help="sign-off run folder whose report.json gives the power")
    parser.add_argument("--csv", metavar="FILE", help="also write the table as CSV (- for standard output)")
    parser.add_argument("--rst", metavar="FILE", help="also write the table as reStructuredText (- for standard output)")
    arguments = parser.parse_args()
    odb = arguments.odb or os.path.join("build", arguments.level, "6_final.odb")
    design = LEVELS[arguments.level]

    try:
        rows, total = tally(dump_cells(odb))
        power = read_power(arguments.signoff, odb) if arguments.signoff else None
    except (Failure, OSError, subprocess.TimeoutExpired, json.JSONDecodeError) as error:
        sys.exit(f"cell_classes: {error}")

    outputs = []
    if arguments.csv:
        outputs.append((arguments.csv, lambda stream: write_csv(stream, arguments.level, rows, total, power)))
    if arguments.rst:
        outputs.append((arguments.rst, lambda stream: write_rst(stream, design, rows, total, power)))
    if not any(path == "-" for path, _ in outputs):
        write_text(sys.stdout, design, odb, rows, total, power, arguments.signoff)
    for path, writer in outputs:
        if path == "-":
            writer(sys.stdout)
        else:
            with open(path, "w") as handle:
                writer(handle)


if __name__ == "__main__":
    main()
