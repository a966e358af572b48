#!/usr/bin/env python3
"""Boundary timing of the lane's Liberty model against the lane's own netlist and parasitics."""

import argparse
import os
import re
import shutil
import subprocess
import sys

DESIGN = "prach_lane"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "mbist", "shift"]
KINDS = ["setup", "hold"]

# the sign-off reads the combined library alone, and the top's flow reads the pair with -max and -min,
# so the late library gives the pair's setup side and the early library its hold side
LIBRARIES = {"combined": {"setup": "combined", "hold": "combined"}, "pair": {"setup": "late", "hold": "early"}}

SESSION_SECONDS = 1800

# The model comes from the same netlist, parasitics and constraints, so only its scalar check
# values, its rounding and the reference register's distance from the mean may move it, by a few
# ps at most. A model more optimistic than this has lost a path or a derate, and the top would be
# timed against a better lane than the one it gets. Pessimism is allowed.
OPTIMISM_LIMIT = 0.005


class Failure(Exception):
    pass


def read_ports(library):
    """Ports of the model cell: {name: (direction, bit indices or None)}."""
    with open(library) as handle:
        text = handle.read()
    ports = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text):
        name, direction = match[1], match[2]
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if bit:
            ports.setdefault(bit[1], (direction, []))[1].append(int(bit[2]))
        else:
            ports[name] = (direction, None)
    if "clk" not in ports:
        raise Failure(f"{library} has no clk pin")
    return ports


def write_wrapper(ports, path):
    lines = [f"module {DESIGN}_wrapper ({', '.join(ports)});"]
    for name, (direction, indices) in ports.items():
        width = f" [{max(indices)}:{min(indices)}]" if indices else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines += ["", f"  {DESIGN} u_lane (\n    {connections}\n  );", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def session(side, corner, mode, arguments, wrapper=""):
    name = f"{side}_{mode}_{corner}"
    result = os.path.join(arguments.out, f"{name}.txt")
    log = os.path.join(arguments.out, f"{name}.log")
    environment = dict(os.environ, LEVEL="lane", QT_QPA_PLATFORM="offscreen",
                       COMPARE_SIDE=side, COMPARE_CORNER=corner, COMPARE_MODE=mode,
                       COMPARE_LANE_DIR=arguments.lane, COMPARE_MODEL_DIR=arguments.model,
                       COMPARE_WRAPPER=wrapper, COMPARE_RESULT=result)
    try:
        with open(log, "w") as handle:
            run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4",
                                  "scripts/compare_lane_model.tcl"],
                                 stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"{name} timed out, see {log}")
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith(("Error", "[ERROR"))]
    if run.returncode != 0 or errors or not os.path.isfile(result):
        raise Failure(f"{name} failed ({errors[0] if errors else f'exit {run.returncode}'}), see {log}")
    return read_result(result)


def slack(text):
    value = float(text)
    return None if abs(value) > 1e20 else value


def read_result(path):
    reference = None
    ports = {}
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "reference" and len(fields) == 4:
                reference = (fields[1], float(fields[2]), float(fields[3]))
            elif fields[0] == "port" and len(fields) == 5:
                ports[fields[1].strip("{}")] = (fields[2], slack(fields[3]), slack(fields[4]))
            elif fields == ["done"]:
                finished = True
            else:
                raise Failure(f"{path}: unread line {line.strip()}")
    if reference is None or not ports or not finished:
        raise Failure(f"{path} is incomplete")
    return reference, ports


def shift(model, early, late):
    """The wrapper's slacks counted from the layout's reference register instead of the clock port.

    The layout's port delays start at that register's clock pin, the wrapper's at the clock port,
    where the model's arcs start too. OpenSTA takes the reference pin's late arrival for setup and
    its early arrival for hold, at inputs and outputs alike.
    """
    offsets = {"input": (-late, early), "output": (late, -early)}
    moved = {}
    for port, (direction, setup, hold) in model.items():
        if direction in offsets:
            setup_offset, hold_offset = offsets[direction]
            moved[port] = (direction, None if setup is None else setup + setup_offset,
                           None if hold is None else hold + hold_offset)
    return moved


def compare(layout, model):
    """Arcs seen on both sides as (port, kind, model slack, layout slack), checks the model lacks, and its extra arcs."""
    arcs = []
    missing = []
    extra = []
    for port in sorted(set(layout) | set(model)):
        if port not in model or port not in layout:
            missing.append(f"{port} is a signal port of only one side")
            continue
        for index, kind in enumerate(KINDS, start=1):
            ours, theirs = model[port][index], layout[port][index]
            if ours is None and theirs is not None:
                missing.append(f"{port} {kind}: {theirs:.3f} ns in the layout, no arc in the model")
            elif ours is not None and theirs is None:
                extra.append(f"{port} {kind}")
            elif ours is not None:
                arcs.append((port, kind, ours, theirs))
    return arcs, missing, extra


def judge(side, mode, corner, layout, model, out):
    """Rows of the summary and the problems of one side of the model against the layout."""
    libraries = LIBRARIES[side]
    arcs, missing, extra = compare(layout, model)
    with open(os.path.join(out, f"arcs_{side}_{mode}_{corner}.txt"), "w") as handle:
        handle.write("port check library model layout difference\n")
        for port, kind, ours, theirs in arcs:
            handle.write(f"{port} {kind} {libraries[kind]} {ours:.4f} {theirs:.4f} {ours - theirs:+.4f}\n")

    if not arcs:
        missing.append("no arc seen on both sides")
    problems = [f"{mode} {corner} {side}: {item}" for item in missing]
    if extra:
        print(f"{mode} {corner} {side}: {len(extra)} model arcs without a layout path, such as {extra[0]}")
    rows = []
    for kind in KINDS:
        timed = [arc for arc in arcs if arc[1] == kind]
        if not timed:
            continue
        worst = min(timed, key=lambda arc: arc[2])
        optimistic = max(timed, key=lambda arc: arc[2] - arc[3])
        pessimistic = min(timed, key=lambda arc: arc[2] - arc[3])
        rows.append((mode, corner, libraries[kind], kind, len(timed), worst, optimistic, pessimistic))
        if optimistic[2] - optimistic[3] > OPTIMISM_LIMIT:
            problems.append(f"{mode} {corner}: {kind} of the {libraries[kind]} library at {optimistic[0]} is "
                            f"{optimistic[2]:.3f} ns in the model, {optimistic[3]:.3f} ns in the layout")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default="build/lane", help="the lane's final folder (6_final.odb and SPEF)")
    parser.add_argument("--model", help=f"the folder of {DESIGN}.lef, {DESIGN}_CORNER.lib and its late and early "
                                        "libraries (default --lane)")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--out", default="build/checks/lane_model")
    arguments = parser.parse_args()
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    arguments.model = arguments.model or arguments.lane

    corners = arguments.corners.split(",")
    modes = arguments.modes.split(",")
    problems = []
    rows = []
    try:
        if set(corners) - set(CORNERS) or set(modes) - set(MODES):
            raise Failure(f"corners are {CORNERS}, modes {MODES}")
        if shutil.which("openroad") is None:
            raise Failure("openroad not found")
        inputs = [os.path.join(arguments.lane, "6_final.odb"), os.path.join(arguments.model, f"{DESIGN}.lef")]
        for corner in corners:
            for suffix in ("", "_late", "_early"):
                inputs.append(os.path.join(arguments.model, f"{DESIGN}_{corner}{suffix}.lib"))
            inputs.append(os.path.join(arguments.lane, f"6_final{'' if corner == 'typ' else '_' + corner}.spef"))
        for path in inputs:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise Failure(f"missing or empty {path}")
        shutil.rmtree(arguments.out, ignore_errors=True)
        os.makedirs(arguments.out)

        for corner in corners:
            wrapper = os.path.join(arguments.out, f"wrapper_{corner}.v")
            write_wrapper(read_ports(os.path.join(arguments.model, f"{DESIGN}_{corner}.lib")), wrapper)
            for mode in modes:
                (pin, early, late), layout = session("layout", corner, mode, arguments)
                print(f"{mode} {corner}: port delays count from {pin}, {early:.3f} ns early, {late:.3f} ns late")

                supplies = {port for port, row in layout.items() if row[0] not in ("input", "output")}
                layout = {port: row for port, row in layout.items() if port not in supplies}
                for side in LIBRARIES:
                    _, model = session(side, corner, mode, arguments, wrapper)
                    model = {port: row for port, row in model.items() if port not in supplies}
                    found, failed = judge(side, mode, corner, layout, shift(model, early, late), arguments.out)
                    rows += found
                    problems += failed
    except (Failure, OSError, ValueError, subprocess.SubprocessError) as failure:
        print(f"LANE MODEL FAIL: {failure}")
        return 1

    print(f"{'mode':6} {'corner':6} {'library':8} {'check':6} {'arcs':>5}  {'worst arc':16} {'model':>7} {'layout':>7} "
          f"{'diff':>7}  {'most optimistic':16} {'diff':>7}  {'most pessimistic':16} {'diff':>7}")
    for mode, corner, library, kind, count, worst, optimistic, pessimistic in rows:
        print(f"{mode:6} {corner:6} {library:8} {kind:6} {count:>5}  {worst[0]:16} {worst[2]:>7.3f} {worst[3]:>7.3f} "
              f"{worst[2] - worst[3]:>+7.3f}  {optimistic[0]:16} {optimistic[2] - optimistic[3]:>+7.3f}  "
              f"{pessimistic[0]:16} {pessimistic[2] - pessimistic[3]:>+7.3f}")
    for kind in KINDS:
        differences = [optimistic[2] - optimistic[3] for _, _, _, check, _, _, optimistic, _ in rows if check == kind]
        if differences:
            print(f"FIGURE lane_model_{kind}_optimism_ns {max(differences):.3f}")
    for problem in problems:
        print(problem)
    if problems:
        print(f"LANE MODEL FAIL: {len(problems)} problems (optimism limit {OPTIMISM_LIMIT * 1000:.0f} ps)")
        return 1
    print(f"LANE MODEL PASS: no arc more than {OPTIMISM_LIMIT * 1000:.0f} ps optimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
