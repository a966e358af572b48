#!/usr/bin/env python3
"""Signal pins of the final lane and top in order along each edge, as doc/pin_order.rst and pin_order.json."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import textwrap

LEVELS = {"lane": "prach_lane", "top": "prach_top"}
EDGES = ["north", "east", "south", "west"]
EDGE_START = {"north": "west", "south": "west", "east": "south", "west": "south"}
TOLERANCE = 0.005

DUMP = r"""
read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set unit [[[$block getDb] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $::env(PIN_DUMP) w]
puts $out "die [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]"
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  puts $out "port [list [$bterm getName]]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "shape [list [$bterm getName]] [[$box getTechLayer] getName] [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]"
    }
  }
}
close $out
"""


class Failure(Exception):
    pass


def read_layout(odb):
    """Die box and the shapes of every signal port: (die, {port: [(layer, box)]})."""
    if not os.path.isfile(odb):
        raise Failure(f"missing {odb}")
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        dump = os.path.join(folder, "dump.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                             env=dict(os.environ, PIN_ODB=odb, PIN_DUMP=dump), capture_output=True, text=True,
                             timeout=600)
        if run.returncode != 0 or not os.path.isfile(dump):
            raise Failure(f"reading {odb} failed:\n{run.stdout[-2000:]}\n{run.stderr[-2000:]}")
        with open(dump) as handle:
            lines = handle.read().splitlines()
    die = None
    shapes = {}
    for line in lines:
        fields = line.replace("{", "").replace("}", "").split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "port":
            shapes.setdefault(fields[1], [])
        elif fields[0] == "shape":
            shapes[fields[1]].append((fields[2], [float(value) for value in fields[3:7]]))
    if die is None or not shapes:
        raise Failure(f"{odb}: no die or no signal ports")
    return die, shapes


def order_pins(die, shapes):
    """{edge: [(port, layer, offset)]} in order of offset; offsets in um from the edge's start to the pin's centre."""
    edges = {}
    for port, boxes in shapes.items():
        if len(boxes) != 1:
            raise Failure(f"{port} has {len(boxes)} shapes, not one")
        layer, box = boxes[0]
        touching = [edge for edge, on in (("west", box[0] <= die[0] + TOLERANCE), ("south", box[1] <= die[1] + TOLERANCE),
                                          ("east", box[2] >= die[2] - TOLERANCE), ("north", box[3] >= die[3] - TOLERANCE)) if on]
        if len(touching) != 1:
            raise Failure(f"{port} touches {len(touching)} edges of the die")
        edge = touching[0]
        if edge in ("north", "south"):
            offset = (box[0] + box[2]) / 2 - die[0]
        else:
            offset = (box[1] + box[3]) / 2 - die[1]
        edges.setdefault(edge, []).append((port, layer, round(offset, 3)))
    return {edge: sorted(edges[edge], key=lambda pin: pin[2]) for edge in EDGES if edge in edges}


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def runs(pins):
    """Bus bits next to each other on one layer, with the index stepping by one: [(label, count, layer, first, last)]."""
    groups = []
    for name, layer, offset in pins:
        bus, index = split_bit(name)
        if groups:
            last = groups[-1]
            step = index - last["last"] if index is not None and last["last"] is not None else None
            if (bus == last["bus"] and layer == last["layer"] and step in (1, -1)
                    and (last["step"] is None or step == last["step"])):
                last.update(last=index, step=step, end=offset, count=last["count"] + 1)
                continue
        groups.append({"bus": bus, "first": index, "last": index, "step": None, "layer": layer,
                       "start": offset, "end": offset, "count": 1})
    labels = []
    for group in groups:
        if group["first"] is None:
            label = group["bus"]
        elif group["count"] == 1:
            label = f"{group['bus']}[{group['first']}]"
        else:
            label = f"{group['bus']}[{group['first']}:{group['last']}]"
        labels.append((label, group["count"], group["layer"], group["start"], group["end"]))
    return labels


def expand(label, count):
    """Port names of a run label such as chn_iq0[31:0]."""
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", label)
    if not match:
        return [label]
    first, last = int(match[2]), int(match[3])
    step = 1 if last >= first else -1
    names = [f"{match[1]}[{index}]" for index in range(first, last + step, step)]
    if len(names) != count:
        raise Failure(f"{label} does not hold {count} pins")
    return names


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def heading(text, mark):
    return [text, mark * len(text)]


def describe(layouts):
    parts = [f"``{os.path.basename(layout['odb'])}`` of ``{design}`` (sha256 ``{layout['sha256'][:16]}``)"
             for design, layout in layouts.items()]
    return " and ".join(parts)


def write_document(path, layouts):
    lines = [".. generated by scripts/pin_order.py from the final layouts, do not edit", ""]
    lines += heading("Pin order", "=")
    lines += ["", textwrap.fill(
        f"The signal pins of both levels are listed below in order along each edge of the die, as placed in "
        f"{describe(layouts)}. The tables were written by ``scripts/pin_order.py``, and "
        f"``scripts/check_floorplan.py`` fails when a layout places its pins in another order, on another "
        f"layer or at another offset.", 100)]
    lines += ["", textwrap.fill(
        "Offsets are given in um to the centre of the pin. They are measured from the west end of the north "
        "and south edges and from the south end of the east and west edges.", 100), ""]
    for design, layout in layouts.items():
        die = layout["die"]
        count = sum(len(pins) for pins in layout["edges"].values())
        lines += heading(design, "-")
        lines += ["", f"The die measures {die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um and has "
                  f"{count} signal pins.", ""]
        for edge, pins in layout["edges"].items():
            lines += heading(f"{edge.capitalize()} edge, from the {EDGE_START[edge]} end", "~")
            lines.append("")
            if design == LEVELS["lane"]:
                rows = [(number, f"``{name}``", layer, f"{offset:.3f}")
                        for number, (name, layer, offset) in enumerate(pins, start=1)]
                lines += table(("order", "pin", "layer", "offset"), rows)
            else:
                rows = [(number, f"``{label}``", count, layer, f"{first:.3f}", f"{last:.3f}")
                        for number, (label, count, layer, first, last) in enumerate(runs(pins), start=1)]
                lines += table(("order", "pins", "count", "layer", "first offset", "last offset"), rows)
            lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_written(path):
    """{design: {edge: [(port, layer, offset or None)]}} from the document or the JSON copy.

    In the document a run of bus bits gives the offsets of its first and last pins only.
    """
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    if path.endswith(".json"):
        with open(path) as handle:
            data = json.load(handle)
        return {design: {edge: [tuple(pin) for pin in pins] for edge, pins in layout["edges"].items()}
                for design, layout in data.items()}
    written = {}
    design = edge = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        underline = lines[number + 1] if number + 1 < len(lines) else ""
        if line in LEVELS.values() and underline == "-" * len(line):
            design = line
            written[design] = {}
            continue
        match = re.fullmatch(r"(\w+) edge, from the \w+ end", line)
        if match and underline == "~" * len(line):
            edge = match[1].lower()
            written[design][edge] = []
            continue
        if not re.match(r"\d+\s", line):
            continue
        if design is None or edge is None:
            raise Failure(f"{path}:{number + 1}: a table row outside a level and an edge")
        fields = line.split()
        if design == LEVELS["lane"] and len(fields) == 4:
            written[design][edge].append((fields[1].strip("`"), fields[2], float(fields[3])))
        elif design == LEVELS["top"] and len(fields) == 6:
            names = expand(fields[1].strip("`"), int(fields[2]))
            for index, name in enumerate(names):
                offset = float(fields[4]) if index == 0 else float(fields[5]) if index == len(names) - 1 else None
                written[design][edge].append((name, fields[3], offset))
        else:
            raise Failure(f"{path}:{number + 1}: unread row {line.strip()}")
    return written


def disagreements(written, edges):
    """Where a written order and a layout's order differ."""
    found = []
    for edge in sorted(set(written) | set(edges)):
        ours = written.get(edge, [])
        theirs = edges.get(edge, [])
        if [pin[0] for pin in ours] != [pin[0] for pin in theirs]:
            position = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a[0] != b[0]),
                            min(len(ours), len(theirs)))
            found.append(f"{edge} edge: {len(ours)} pins written, {len(theirs)} placed, first difference at "
                         f"position {position + 1} ({ours[position][0] if position < len(ours) else 'none'} written, "
                         f"{theirs[position][0] if position < len(theirs) else 'none'} placed)")
            continue
        for (name, layer, offset), (_, placed_layer, placed_offset) in zip(ours, theirs):
            if layer != placed_layer:
                found.append(f"{name}: {layer} written, {placed_layer} placed")
            elif offset is not None and abs(offset - placed_offset) > TOLERANCE:
                found.append(f"{name}: offset {offset:.3f} written, {placed_offset:.3f} placed")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default="build/lane", help="the lane's final folder")
    parser.add_argument("--top", default="build/top", help="the top's final folder")
    parser.add_argument("--doc", default="doc/pin_order.rst")
    parser.add_argument("--out", default="build/checks/pin_order", help="folder of pin_order.json")
    arguments = parser.parse_args()
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    layouts = {}
    try:
        for level, design in LEVELS.items():
            odb = os.path.join(getattr(arguments, level), "6_final.odb")
            die, shapes = read_layout(odb)
            layouts[design] = {"odb": odb, "sha256": sha256(odb), "die": die, "edges": order_pins(die, shapes)}
        os.makedirs(arguments.out, exist_ok=True)
        copy = os.path.join(arguments.out, "pin_order.json")
        with open(copy, "w") as handle:
            json.dump(layouts, handle, indent=1)
        write_document(arguments.doc, layouts)
        for design, layout in layouts.items():
            for source in (arguments.doc, copy):
                problems = disagreements(read_written(source)[design], layout["edges"])
                if problems:
                    raise Failure(f"{source} does not read back for {design}: {problems[0]}")
    except (Failure, OSError, ValueError, subprocess.SubprocessError) as failure:
        print(f"PIN ORDER FAIL: {failure}")
        return 1
    for design, layout in layouts.items():
        print(f"{design}: " + ", ".join(f"{edge} {len(pins)}" for edge, pins in layout["edges"].items()))
    print(f"PIN ORDER PASS: {arguments.doc} and {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
