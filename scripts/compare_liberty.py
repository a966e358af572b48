#!/usr/bin/env python3
"""Standard-cell Liberty of the kit against the flow installation's platform copy, for the cells in use."""

import argparse
import bisect
import os
import re
import statistics
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
NETLISTS = ["build/lane/1_synth.v", "build/lane/6_final.v", "build/top/1_synth.v", "build/top/6_final.v"]
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", re.M)

CLASSES = ["delay", "transition", "setup", "hold", "recovery", "removal", "gate setup", "gate hold",
           "internal power", "leakage", "capacitance", "capacitance min", "capacitance max"]
TABLES = {"cell_rise": "delay", "cell_fall": "delay", "rise_transition": "transition", "fall_transition": "transition",
          "rise_constraint": "check", "fall_constraint": "check",
          "rise_power": "internal power", "fall_power": "internal power", "power": "internal power"}

# points whose value is this small a part of the table's largest are too close to zero for a ratio
SMALL = 0.02
# the files round differently, so arcs within this part of each other count as equal
EQUAL = 0.002


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'(?P<space>\s+|/\*.*?\*/|//[^\n]*|\\\n)|(?P<string>"(?:[^"\\\n]|\\.)*")|(?P<punct>[{}();:,])'
                   r'|(?P<word>[^\s{}();:,"\\]+)', re.S)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        if match.lastgroup == "string":
            found.append(("value", match.group()[1:-1].replace("\\\n", ""), position))
        elif match.lastgroup == "word":
            found.append(("value", match.group(), position))
        elif match.lastgroup == "punct":
            found.append((match.group(), match.group(), position))
        position = match.end()
    return found


def parse(path):
    """The library group of a Liberty file, or a Failure naming the first line that does not parse."""
    with open(path) as handle:
        text = handle.read()
    stream = tokens(text, path)
    index = 0

    def fail(message):
        position = stream[min(index, len(stream) - 1)][2] if stream else 0
        raise Failure(f"{path}:{text.count(chr(10), 0, position) + 1}: {message}")

    def expect(kind):
        nonlocal index
        if index >= len(stream) or stream[index][0] != kind:
            fail(f"expected {kind!r}")
        index += 1
        return stream[index - 1][1]

    def statements(group):
        nonlocal index
        while index < len(stream) and stream[index][0] != "}":
            name = expect("value")
            if index < len(stream) and stream[index][0] == ":":
                index += 1
                group.attributes.setdefault(name, []).append(expect("value"))
                if index < len(stream) and stream[index][0] == ";":
                    index += 1
                continue
            expect("(")
            arguments = []
            while stream[index][0] != ")":
                arguments.append(expect("value"))
                if stream[index][0] == ",":
                    index += 1
            index += 1
            if index < len(stream) and stream[index][0] == "{":
                index += 1
                child = Group(name, arguments)
                statements(child)
                expect("}")
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, []).append(arguments)
                if index < len(stream) and stream[index][0] == ";":
                    index += 1

    top = Group("file", [])
    try:
        statements(top)
    except IndexError:
        fail("file ends inside a group")
    if index != len(stream):
        fail("unbalanced '}'")
    libraries = top.children("library")
    if len(libraries) != 1 or top.attributes:
        raise Failure(f"{path}: not exactly one library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.name(), {})
        self.indices = []
        for key in ("index_1", "index_2"):
            source = group.attributes.get(key) or template.get(key)
            if source:
                self.indices.append(numbers(source[0][0]))
        rows = [numbers(row) for row in group.attributes.get("values", [[]])[0]]
        if not rows:
            raise Failure(f"{where}: table without values")
        if len(self.indices) == 2 and (len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows)):
            raise Failure(f"{where}: table shape does not match its indices")
        if len(self.indices) < 2:
            rows = [value for row in rows for value in row]
        self.rows = rows

    def at(self, point):
        """Value at index values, interpolated linearly between the table's points."""
        if not self.indices:
            return self.rows[0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.rows, point[0])
        column = [interpolate(self.indices[1], row, point[1]) for row in self.rows]
        return interpolate(self.indices[0], column, point[0])

    def points(self):
        """A few index points across the range that the design works in, away from the table's corners."""
        choices = []
        for index in self.indices:
            picked = sorted({1, len(index) // 2}) if len(index) > 2 else range(len(index))
            choices.append([index[position] for position in picked])
        if not choices:
            return [()]
        if len(choices) == 1:
            return [(value,) for value in choices[0]]
        return [(first, second) for first in choices[0] for second in choices[1]]

    def largest(self):
        flat = self.rows if not self.rows or not isinstance(self.rows[0], list) else [v for row in self.rows for v in row]
        return max(abs(value) for value in flat)


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (x - low) / (high - low)


def attribute(group, name, default=""):
    values = group.attributes.get(name)
    return values[0] if values else default


def measures(library, cells, path):
    """Every compared quantity of the used cells, keyed by cell, class and arc."""
    templates = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for template in library.children(kind):
            templates[template.name()] = template.attributes
    found = {}
    by_name = {cell.name(): cell for cell in library.children("cell")}
    missing = sorted(set(cells) - set(by_name))
    if missing:
        raise Failure(f"{path}: no cell {', '.join(missing)}")
    for name in cells:
        cell = by_name[name]
        gate = "clock_gating_integrated_cell" in cell.attributes
        entries = found.setdefault(name, {})

        entries[("leakage", "cell")] = float(attribute(cell, "cell_leakage_power", "0"))
        for leakage in cell.children("leakage_power"):
            entries[("leakage", f"when {attribute(leakage, 'when', '-')}")] = float(attribute(leakage, "value"))

        for pin in cell.children("pin"):
            pin_name = pin.name()
            if attribute(pin, "direction") == "input":
                for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
                    if key in pin.attributes:
                        entries[("capacitance", f"{pin_name} {key}")] = float(attribute(pin, key))
                for key in ("rise_capacitance_range", "fall_capacitance_range"):
                    if key in pin.attributes:
                        low, high = (float(value) for value in attribute(pin, key))
                        entries[("capacitance min", f"{pin_name} {key}")] = low
                        entries[("capacitance max", f"{pin_name} {key}")] = high
            seen = {}
            for timing in pin.children("timing"):
                kind = attribute(timing, "timing_type", "combinational")
                arc = f"{pin_name}<-{attribute(timing, 'related_pin')} {kind}"
                sense = attribute(timing, "timing_sense")
                condition = attribute(timing, "when") or attribute(timing, "sdf_cond")
                arc += (f" {sense}" if sense else "") + (f" when {condition}" if condition else "")
                seen[arc] = seen.get(arc, 0) + 1
                if seen[arc] > 1:
                    arc += f" #{seen[arc]}"
                for table in timing.groups:
                    role = TABLES.get(table.kind)
                    if role is None:
                        continue
                    if role == "check":
                        check = re.match(r"(setup|hold|recovery|removal)_", kind)
                        if check is None:
                            continue
                        role = ("gate " if gate and check[1] in ("setup", "hold") else "") + check[1]
                    entries[(role, f"{arc} {table.kind}")] = Table(table, templates, f"{path}: {name} {arc} {table.kind}")
            for power in pin.children("internal_power"):
                arc = f"{pin_name}<-{attribute(power, 'related_pin', '-')}"
                condition = attribute(power, "when")
                arc += f" when {condition}" if condition else ""
                for table in power.groups:
                    if TABLES.get(table.kind) == "internal power":
                        entries[("internal power", f"{arc} {table.kind}")] = Table(table, templates, f"{path}: {name} {arc}")
    return found


def flatten(group, path, found):
    """Every attribute outside the tables, keyed by its place in the group tree."""
    for name, values in group.attributes.items():
        if name not in ("values", "index_1", "index_2"):
            found[f"{path}/{name}"] = values
    counts = {}
    for child in group.groups:
        key = f"{child.kind}({','.join(child.arguments)})"
        counts[key] = counts.get(key, 0) + 1
        flatten(child, f"{path}/{key}#{counts[key]}", found)
    return found


def attribute_changes(kit, platform, cells):
    """Attributes of the used cells that differ, by name, with one example each."""
    kit_cells = {cell.name(): cell for cell in kit.children("cell")}
    platform_cells = {cell.name(): cell for cell in platform.children("cell")}
    changes = {}
    for name in cells:
        before = flatten(kit_cells[name], name, {})
        after = flatten(platform_cells[name], name, {})
        for key in sorted(set(before) | set(after)):
            if before.get(key) != after.get(key):
                label = key.rsplit("/", 1)[1]
                example = f"{key}: {before.get(key, 'absent')} in the kit, {after.get(key, 'absent')} in the platform copy"
                changes.setdefault(label, [0, example])[0] += 1
    return changes


def compare(kit, platform):
    """Mean ratio kit/platform, mean difference kit - platform and which file is lower (-1 kit, 1 platform)."""
    if isinstance(kit, float):
        pairs = [(kit, platform)]
        largest = abs(platform)
    else:
        pairs = [(kit.at(point), platform.at(point)) for point in kit.points()]
        largest = platform.largest()
    ratios = [a / b for a, b in pairs if abs(b) > SMALL * largest and a * b > 0]
    difference = statistics.mean(a - b for a, b in pairs)
    lower = 0 if abs(difference) <= EQUAL * largest else (1 if difference > 0 else -1)
    return (statistics.mean(ratios) if ratios else None), difference, lower


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref",
                                                      "sg13g2_stdcell", "lib"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms",
                                                           "ihp-sg13g2", "lib"))
    parser.add_argument("--netlists", nargs="+", default=NETLISTS, help="netlists whose cells are compared")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--arcs", help="write every compared arc to this file")
    arguments = parser.parse_args()
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    try:
        corners = arguments.corners.split(",")
        if set(corners) - set(CORNERS):
            raise Failure(f"corners are {', '.join(CORNERS)}")
        cells = set()
        for path in arguments.netlists:
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
            with open(path) as handle:
                used = set(CELL.findall(handle.read()))
            if not used:
                raise Failure(f"{path} has no sg13g2 cells")
            cells |= used
        cells = sorted(cells)
        print(f"{len(cells)} cells in {len(arguments.netlists)} netlists")

        rows = []
        exceptions = []
        changes = []
        arcs = []
        for corner in corners:
            name = f"sg13g2_stdcell_{CORNERS[corner]}.lib"
            libraries = {}
            parsed = {}
            for source, folder in (("kit", arguments.kit), ("platform", arguments.platform)):
                path = os.path.join(folder, name)
                if not os.path.isfile(path):
                    raise Failure(f"missing {path}")
                library = parse(path)
                parsed[source] = library
                revision = re.sub(r"[$]|Revision: ", "", attribute(library, "revision", "none")).strip()
                print(f"{corner} {source}: {path} revision {revision}, {os.path.getsize(path)} bytes")
                libraries[source] = measures(library, cells, path)

            for label, (count, example) in sorted(attribute_changes(parsed["kit"], parsed["platform"], cells).items()):
                changes.append(f"{corner:4} {label:24} {count:5}  e.g. {example}")

            results = {kind: [] for kind in CLASSES}
            for cell in cells:
                kit, platform = libraries["kit"][cell], libraries["platform"][cell]
                unmatched = sorted(set(kit) ^ set(platform))
                if unmatched:
                    raise Failure(f"{corner} {cell}: {len(unmatched)} arcs in one file only, first {unmatched[0]}")
                for kind, arc in sorted(kit):
                    ratio, difference, lower = compare(kit[(kind, arc)], platform[(kind, arc)])
                    results[kind].append((cell, arc, ratio, difference, lower))
                    arcs.append(f"{corner}\t{kind}\t{cell}\t{arc}\t{'' if ratio is None else f'{ratio:.4f}'}\t{difference:.6g}")

            for kind in CLASSES:
                entries = results[kind]
                if not entries:
                    raise Failure(f"{corner}: no {kind} arcs in the used cells")
                ratios = [entry[2] for entry in entries if entry[2] is not None]
                kit_lower = [entry for entry in entries if entry[4] < 0]
                platform_lower = [entry for entry in entries if entry[4] > 0]
                rows.append([corner, kind, len(entries), f"{min(ratios):.3f}", f"{statistics.median(ratios):.3f}",
                             f"{max(ratios):.3f}", len(kit_lower), len(platform_lower),
                             len(entries) - len(kit_lower) - len(platform_lower)])
                minority = kit_lower if len(kit_lower) < len(platform_lower) else platform_lower
                lower = "kit" if minority is kit_lower else "platform"
                for cell, arc, ratio, difference, _ in minority:
                    shown = "-" if ratio is None else f"{ratio:.3f}"
                    exceptions.append(f"{corner:4} {kind:14} {cell:18} {arc}: {lower} lower, ratio {shown}, "
                                      f"difference {difference:+.4g}")
    except (Failure, OSError, ValueError) as failure:
        print(f"LIBERTY COMPARE FAIL: {failure}")
        return 1

    header = ["corner", "class", "arcs", "min", "median", "max", "kit lower", "platform lower", "equal"]
    table = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    print("\nratio kit/platform over the compared points of each arc")
    for row in table:
        print("  ".join(item.rjust(width) if column > 1 else item.ljust(width)
                        for column, (item, width) in enumerate(zip(row, widths))).rstrip())
    print("\nattributes of the used cells that differ, outside the tables")
    for line in changes:
        print(line)
    print(f"\n{len(exceptions)} arcs where the other file is the lower, against the majority of their class")
    for line in exceptions:
        print(line)
    if arguments.arcs:
        with open(arguments.arcs, "w") as handle:
            handle.write("corner\tclass\tcell\tarc\tratio\tdifference\n" + "\n".join(arcs) + "\n")
    print(f"LIBERTY COMPARE DONE: {len(cells)} cells at {len(corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
