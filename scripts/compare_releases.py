#!/usr/bin/env python3
"""One reStructuredText table of two releases: cells, area, outlines, power, clocks, slack and IR drop."""

import argparse
import csv
import json
import os
import re
import sys

LEVELS = {"lane": "prach_lane", "top": "prach_top"}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
MODES = ["func", "mbist", "shift"]
CORNERS = ["slow", "fast"]
FLAT_KINDS = ["setup", "hold", "recovery", "removal"]
CLASSES = {
    "logic": "logic cells",
    "buffers": "buffers",
    "clock": "clock buffers and gates",
    "delay": "delay cells",
    "tie": "tie cells",
    "diodes": "antenna diodes",
}
SUBGROUPS = [("buffers", "place*"), ("delay", "hold*"), ("delay", "eco_boundary*")]
POWER_GROUPS = [
    ("total", "power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("leakage", "leakage_power_mw"),
]
ARRIVAL_TABLE = "Mean clock arrival at the lane's registers less the top's"


class Failure(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Failure(message)


def read_file(path):
    need(os.path.isfile(path), f"missing {path}")
    with open(path) as handle:
        return handle.read()


def read_classes(path):
    """(group, name) to (count, area) from the CSV of scripts/cell_classes.py."""
    rows = {}
    need(os.path.isfile(path), f"missing {path}")
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                if row["group"] != "power":
                    rows[(row["group"], row["name"])] = (int(row["count"]), float(row["area_um2"]))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}: unread line {number}")
    for key in [("class", name) for name in CLASSES] + SUBGROUPS + [("total", "total")]:
        need(key in rows, f"{path}: no row {key[0]},{key[1]}")
    return rows


def read_report(path):
    try:
        report = json.loads(read_file(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    need(isinstance(report.get("figures"), dict), f"{path}: no figures")
    return report


def figure(report, path, key):
    value = report["figures"].get(key)
    need(isinstance(value, (int, float)), f"{path}: no figure {key}")
    return value


def power_conditions(report, path):
    items = report.get("checks", {}).get("power", {}).get("items", [])
    texts = [item.get("text", "") for item in items if item.get("name") == "total"]
    found = re.search(r" on the run (\S+), mode (\S+), corner (\S+)$", texts[0]) if texts else None
    need(found, f"{path}: the power check names no run, mode and corner")
    run, mode, corner = found.groups()
    return f"{corner}, {mode}, {run}"


def arrival_offsets(path):
    """Lane less top mean register arrival by instance and corner, from the flat timing record."""
    text = read_file(path)
    start = text.find(f".. list-table:: {ARRIVAL_TABLE}")
    need(start >= 0, f"{path}: no table '{ARRIVAL_TABLE}'")
    body = text[start:].split("\n\n", 2)
    need(len(body) >= 2, f"{path}: table '{ARRIVAL_TABLE}' is empty")
    cells = re.findall(r"^\s+(?:\* )?- (.*)$", body[1], re.MULTILINE)
    need(len(cells) % 3 == 0 and cells[:3] == ["instance", "slow", "fast"],
         f"{path}: table '{ARRIVAL_TABLE}' has not the columns instance, slow, fast")
    offsets = {}
    for index in range(3, len(cells), 3):
        instance = cells[index].strip("`")
        try:
            offsets[instance] = {"slow": float(cells[index + 1]), "fast": float(cells[index + 2])}
        except ValueError:
            raise Failure(f"{path}: unread row of {instance}")
    need(sorted(offsets) == LANES, f"{path}: arrival table lists {', '.join(sorted(offsets))}")
    verdict = re.search(r"The run ended ``([^`]+)``", text)
    need(verdict, f"{path}: no verdict")
    return offsets, verdict.group(1)


def flat_slacks(folder):
    """Worst slack of each kind over every mode and corner, and the parasitics that were read."""
    worst = {}
    parasitics = set()
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"{mode}_{corner}.log")
            text = read_file(path)
            need(text.rstrip().endswith("done"), f"{path}: the session did not finish")
            header = re.search(r"^flat mode \S+ corner \S+ parasitics (\S+)$", text, re.MULTILINE)
            need(header, f"{path}: no header line")
            parasitics.add(header.group(1))
            for kind in FLAT_KINDS:
                found = re.search(rf"^{kind} wns (-?[\d.]+) ", text, re.MULTILINE)
                need(found, f"{path}: no {kind} slack")
                worst[kind] = min(worst.get(kind, float("inf")), float(found.group(1)))
    return worst, ", ".join(sorted(parasitics))


def layout_figures(path):
    """The FIGURE lines that scripts/check_layout.py printed in the run, which make signoff keeps."""
    text = read_file(path)
    need(re.search(r"^LAYOUT (PASS|FAIL)", text, re.MULTILINE), f"{path}: no LAYOUT verdict")
    figures = {}
    for line in text.splitlines():
        if line.startswith("FIGURE "):
            fields = line.split()
            need(len(fields) == 3, f"{path}: unread line {line}")
            try:
                figures[fields[1]] = float(fields[2])
            except ValueError:
                raise Failure(f"{path}: unread line {line}")
    return figures


def load(folder):
    """Every figure of one release, as (label, kind, value) in table order."""
    rows = []
    classes = {level: read_classes(os.path.join(folder, "checks", "cell_classes", f"{level}.csv"))
               for level in LEVELS}
    report_paths = {level: os.path.join(folder, "signoff", design, "report.json") for level, design in LEVELS.items()}
    reports = {level: read_report(path) for level, path in report_paths.items()}
    offsets, flat_verdict = arrival_offsets(os.path.join(folder, "checks", "placement_budgets.rst"))
    flat, parasitics = flat_slacks(os.path.join(folder, "checks", "flat_timing"))
    layout_path = os.path.join(folder, "checks", "layout.txt")
    layout = layout_figures(layout_path)

    def layout_value(key):
        need(key in layout, f"{layout_path}: no figure {key}")
        return layout[key]

    def value(level, key):
        return figure(reports[level], report_paths[level], key)

    for level in LEVELS:
        placed = value(level, "placed_cells")
        counted = classes[level][("total", "total")][0]
        need(placed == counted, f"{folder}: {level} has {counted} cells by class but {placed} placed in its "
                                "sign-off, so the two come from different layouts")

    for level in LEVELS:
        need(reports[level].get("verdict"), f"{report_paths[level]}: no verdict")
        rows.append((f"{level} sign-off verdict", "text", reports[level]["verdict"]))
    rows.append(("flat timing verdict", "text", flat_verdict))

    for level in LEVELS:
        for name, label in CLASSES.items():
            rows.append((f"{level} {label}", "count", classes[level][("class", name)][0]))
            for group, subgroup in SUBGROUPS:
                if group == name:
                    rows.append((f"{level} {label} named ``{subgroup}``", "count", classes[level][(group, subgroup)][0]))
        rows.append((f"{level} cells", "count", classes[level][("total", "total")][0]))
    rows.append(("cells of four lanes and the top", "count",
                 4 * classes["lane"][("total", "total")][0] + classes["top"][("total", "total")][0]))

    for level in LEVELS:
        for name, label in CLASSES.items():
            rows.append((f"{level} {label}, area (um2)", "area", classes[level][("class", name)][1]))
        rows.append((f"{level} cell area (um2)", "area", classes[level][("total", "total")][1]))

    for level in LEVELS:
        rows.append((f"{level} outline (um)", "outline", (value(level, "die_width_um"), value(level, "die_height_um"))))

    for level in LEVELS:
        rows.append((f"{level} power corner, mode and run", "text", power_conditions(reports[level], report_paths[level])))
        for label, key in POWER_GROUPS:
            if level == "top" and label == "macro":
                label = "macros and the four lanes"
            rows.append((f"{level} power, {label} (mW)", "power", value(level, key)))

    rows.append(("top mean register clock arrival at slow (ns)", "ns", value("top", "clock_latency_ns")))
    rows.append(("lane mean register clock arrival from its pin at slow (ns)", "ns", value("lane", "clock_latency_ns")))
    for corner in CORNERS:
        for lane in LANES:
            rows.append((f"{lane} registers less the top's, flat at {corner} (ns)", "ns", offsets[lane][corner]))
    for corner in CORNERS:
        rows.append((f"lane clock skew at {corner} (ns)", "ns", layout_value(f"lane_clk_skew_{corner}_ns")))
        rows.append((f"top clock skew at {corner} (ns)", "ns", layout_value(f"top_clk_skew_{corner}_ns")))
        rows.append((f"clock skew over both levels at {corner} (ns)", "ns", layout_value(f"flat_clk_skew_{corner}_ns")))

    for level in LEVELS:
        rows.append((f"{level} setup slack (ns)", "ns", value(level, "setup_slack_ns")))
        rows.append((f"{level} hold slack (ns)", "ns", value(level, "hold_slack_ns")))
    rows.append(("flat timing parasitics", "text", parasitics))
    for kind in FLAT_KINDS:
        rows.append((f"flat {kind} slack (ns)", "ns", flat[kind]))

    for level in LEVELS:
        rows.append((f"{level} static IR drop (%)", "percent", value(level, "ir_drop_pct")))
    return rows


UNIT_COLUMNS = [("flops", "flops", "count"), ("clocked", "clocked", "share"), ("registers_mw", "registers mW", "power"),
                ("clock_mw", "clock mW", "power"), ("combinational_mw", "combinational mW", "power"),
                ("macros_mw", "macros mW", "power"), ("total_mw", "total mW", "power")]


def read_units(folder, level):
    """unit to its row, from the CSV of scripts/power_by_unit.py."""
    path = os.path.join(folder, "checks", "power_units", f"{level}.csv")
    need(os.path.isfile(path), f"missing {path}")
    units = {}
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                units[row["unit"]] = {key: row[key] for key, _, _ in UNIT_COLUMNS}
            except KeyError:
                raise Failure(f"{path}:{number}: unparsed line")
    need(units, f"{path}: no unit")
    return units


def unit_value(row, key, kind):
    if row is None or row[key] == "":
        return "-"
    try:
        number = float(row[key])
    except ValueError:
        raise Failure(f"unparsed {key} {row[key]!r}")
    if kind == "count":
        return f"{int(number):,}"
    if kind == "share":
        return f"{number:.3f}"
    return f"{number:.3f}"


def unit_table(old_folder, new_folder, level, old_name, new_name):
    """Each unit's flops, clocked share and power by group, baseline / new."""
    old_units = read_units(old_folder, level)
    new_units = read_units(new_folder, level)
    names = list(old_units) + [name for name in new_units if name not in old_units]
    lines = [f".. list-table:: {LEVELS[level]} power by unit, release {old_name} / release {new_name}",
             "   :header-rows: 1", "",
             "   * - unit"] + [f"     - {title}" for _, title, _ in UNIT_COLUMNS]
    for name in names:
        lines.append(f"   * - ``{name}``")
        for key, _, kind in UNIT_COLUMNS:
            lines.append(f"     - {unit_value(old_units.get(name), key, kind)} / "
                         f"{unit_value(new_units.get(name), key, kind)}")
    return lines


def shown(kind, value):
    if kind == "count":
        return f"{value:,}"
    if kind == "area":
        return f"{value:,.0f}"
    if kind == "outline":
        return f"{value[0]:,.2f} x {value[1]:,.2f}"
    if kind == "text":
        return value
    return f"{value:.3f}"


def change(kind, old, new):
    if kind == "text":
        return "same" if old == new else "differs"
    if kind == "outline":
        return f"{new[0] - old[0]:+.2f} x {new[1] - old[1]:+.2f}"
    if kind == "count":
        return f"{new - old:+,}"
    if kind == "area":
        return f"{new - old:+,.0f}"
    return f"{new - old:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("baseline", help="build folder of the baseline release")
    parser.add_argument("new", help="build folder of the new release")
    parser.add_argument("--names", nargs=2, default=["1.0", "1.1"], metavar=("BASELINE", "NEW"))
    parser.add_argument("--out", help="file to write, by default standard output")
    parser.add_argument("--units", action="store_true",
                        help="also a table of each level's power by unit, from checks/power_units")
    arguments = parser.parse_args()
    old_name, new_name = arguments.names
    try:
        old_rows = load(arguments.baseline)
        new_rows = load(arguments.new)
        unit_lines = []
        if arguments.units:
            for level in LEVELS:
                unit_lines += [""] + unit_table(arguments.baseline, arguments.new, level, old_name, new_name)
    except (Failure, OSError) as error:
        sys.exit(f"compare_releases: {error}")

    lines = [f".. list-table:: Release {old_name} against release {new_name}",
             "   :header-rows: 1", "   :widths: 52 16 16 16", "",
             "   * - figure", f"     - {old_name}", f"     - {new_name}", "     - change"]
    for (label, kind, old), (_, _, new) in zip(old_rows, new_rows):
        lines += [f"   * - {label}", f"     - {shown(kind, old)}", f"     - {shown(kind, new)}",
                  f"     - {change(kind, old, new)}"]
    text = "\n".join(lines + unit_lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
