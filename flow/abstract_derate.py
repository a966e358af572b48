#!/usr/bin/env python3
"""Move the lane's Liberty view from write_timing_model to the derated timing of the layout."""

import argparse
import re
import sys

STATES = ["derated", "nominal"]
EDGES = ["rise", "fall"]
SIDES = ["max", "min"]
KINDS = {"setup_rising": "max", "hold_rising": "min", "rising_edge": "delay"}
IGNORED = {"min_clock_tree_path", "max_clock_tree_path"}

# Every check of the view must differ from the nominal layout by one constant per side (the period
# less the setup uncertainty, or the hold uncertainty). A wider spread means that the view and the
# measurement see different paths, and no correction is made.
FRAME_TOLERANCE = 0.001

TABLE = re.compile(r'\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\([^)]*\)\s*\{[^{}]*?values\("([^"]*)"')


class Failure(Exception):
    pass


def number(text):
    value = float(text)
    return None if abs(value) > 1e20 else value


def read_measurement(path):
    """{state: {(port, edge, side): (direction, values)}}, values in ns, None where unconstrained."""
    found = {state: {} for state in STATES}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            try:
                state, direction, port, edge, side = fields[:5]
                values = [number(field) for field in fields[5:]]
            except ValueError:
                raise Failure(f"{path}: unread line {line.strip()}")
            width = {"input": 3, "output": 1}.get(direction)
            if state not in STATES or edge not in EDGES or side not in SIDES or len(values) != width:
                raise Failure(f"{path}: unread line {line.strip()}")
            found[state][port, edge, side] = (direction, values)
    if not found["nominal"] or found["derated"].keys() != found["nominal"].keys():
        raise Failure(f"{path}: the derated and nominal timing cover different ports")
    return found


def check_value(values, side, without_driver):
    """The check at the port up to the constant of its side.

    A setup check is the period less uncertainty, arrival and slack, a hold check the arrival less
    uncertainty and slack. Counted from the arrival at the port, the check contains the delay of
    the driving cell, and counted from the first load pin, it does not.
    """
    slack, start, load = values
    if slack is None:
        return None
    arrival = load if without_driver else start
    return -arrival - slack if side == "max" else arrival - slack


def corrections(measurement):
    """{(port, kind, edge): ns}, and the nominal check values that the view must agree with.

    The top derates the view's output arcs itself, but not its checks, and it drives every input
    with its own cell. So the checks take the derated layout without the lane's driving cell.
    """
    derated, nominal = measurement["derated"], measurement["nominal"]
    moves = {}
    references = {}
    for (port, edge, side), (direction, values) in nominal.items():
        if direction != "input":
            continue
        reference = check_value(values, side, without_driver=False)
        target = check_value(derated[port, edge, side][1], side, without_driver=True)
        if (reference is None) != (target is None):
            raise Failure(f"{port} {edge} {side} is timed only with or only without the derates")
        if reference is not None:
            references[port, side, edge] = reference
            moves[port, side, edge] = target - reference

    # one table serves both the early and the late arrival, so an early copy of each output arc
    # carries the shortest nominal path, and the top takes the lesser of the two for hold
    for (port, edge, side), (direction, values) in nominal.items():
        if direction == "output" and side == "min":
            early, late = values[0], nominal[port, edge, "max"][1][0]
            if early is None or late is None:
                raise Failure(f"output {port} has no {edge} arrival")
            moves[port, "delay", edge] = min(0.0, early - late)
    return moves, references


def groups(text, start):
    """Spans of the groups directly inside the group whose brace ends just before start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            if depth == 0:
                opened = index
            depth += 1
        elif text[index] == "}":
            if depth == 0:
                return
            depth -= 1
            if depth == 0:
                yield opened, index + 1


def shift_tables(body, moves, port, kind, used):
    pieces = []
    position = 0
    for table in TABLE.finditer(body):
        edge = "rise" if table[1] in ("rise_constraint", "cell_rise") else "fall"
        if (port, kind, edge) not in moves:
            raise Failure(f"{port} has a {kind} {edge} table but no measured path")
        values = [float(value) + moves[port, kind, edge] for value in table[2].split(",")]
        pieces += [body[position:table.start(2)], ",".join(f"{value:.5f}" for value in values)]
        position = table.end(2)
        used.add((port, kind, edge))
    return "".join(pieces) + body[position:]


def rewrite(text, moves, references):
    used = set()
    offsets = {"max": [], "min": []}
    pieces = []
    position = 0
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        port = pin[1]
        for start, end in groups(text, pin.end()):
            line_start = text.rfind("\n", 0, start) + 1
            if text[line_start:start].strip() != "timing()":
                continue
            body = text[start:end]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", body)
            if timing_type and timing_type[1] in IGNORED:
                continue
            if not timing_type or timing_type[1] not in KINDS or not related or related[1] != "clk" or "when" in body:
                raise Failure(f"{port}: an arc that has no correction")
            kind = KINDS[timing_type[1]]
            if kind != "delay":
                for table in TABLE.finditer(body):
                    edge = "rise" if table[1] == "rise_constraint" else "fall"
                    if (port, kind, edge) in references:
                        offsets[kind].append((float(table[2]) - references[port, kind, edge], port, edge))
                pieces += [text[position:start], shift_tables(body, moves, port, kind, used)]
            else:
                # OpenSTA folds two unconditional arcs between the same pins into one, and with case
                # analysis it drops an unconditional arc beside a conditional one. So both arcs get
                # a condition that always holds, written differently to keep them apart.
                indent = text[line_start:start - len("timing() ")]
                late = body.replace("{\n", f'{{\n{indent}  when : "1";\n', 1)
                early = shift_tables(body, moves, port, kind, used)
                early = early.replace("{\n", f'{{\n{indent}  when : "!0";\n', 1)
                pieces += [text[position:start], late, f"\n{indent}timing() ", early]
            position = end
    pieces.append(text[position:])

    missing = sorted(set(moves) - used)
    if missing:
        port, kind, edge = missing[0]
        raise Failure(f"{len(missing)} measured paths have no table in the view, such as {port} {kind} {edge}")
    for kind, found in offsets.items():
        if not found:
            raise Failure(f"the view has no {kind} check")
        low, high = min(found), max(found)
        if high[0] - low[0] > FRAME_TOLERANCE:
            raise Failure(f"{kind} checks of the view and the nominal layout differ by {low[0]:.4f} ns at "
                          f"{low[1]} {low[2]} and by {high[0]:.4f} ns at {high[1]} {high[2]}")
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="the Liberty file from write_timing_model")
    parser.add_argument("measurement", help="the boundary timing from flow/abstract.tcl")
    parser.add_argument("output", help="the Liberty file to write")
    arguments = parser.parse_args()
    try:
        with open(arguments.view) as handle:
            text = handle.read()
        moves, references = corrections(read_measurement(arguments.measurement))
        text = rewrite(text, moves, references)
        text, count = re.subn(r'(\n  comment\s*:\s*)"[^"]*";',
                              r'\1"generated by flow/abstract_derate.py from write_timing_model and the derated layout";',
                              text, count=1)
        if count != 1:
            raise Failure(f"{arguments.view} has no library comment")
    except (Failure, OSError, ValueError, KeyError) as failure:
        print(f"abstract_derate: {failure}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)

    for name, kinds in [("check", ("max", "min")), ("early output", ("delay",))]:
        values = [value for (port, kind, edge), value in moves.items() if kind in kinds]
        print(f"abstract_derate: {len(values)} {name} tables moved by {min(values):+.4f} to {max(values):+.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
