#!/usr/bin/env python3
"""Power of one level's sign-off run by RTL unit, in the sign-off's own groups."""

import argparse
import ast
import csv
import glob
import hashlib
import json
import os
import re
import sys

from cell_classes import CLOCK_GATES, CLOCK_NAMES, first_match

LEVELS = {"lane": "prach_lane", "top": "prach_top"}
LEVEL_RTL = {"lane": "rtl/lane/prach_lane.sv", "top": "rtl/top/prach_top.sv"}
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GROUPS = [
    ("registers", "sequential_power_mw"),
    ("clock", "clock_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
]
TOLERANCE_MW = 0.001

# units one level below these are rows of their own
EXPANDED = {"lane": {"u_engine"}}
COLLAR = "u_collar"

FLOP = re.compile(r"sg13g2_(s?dfr\w+|sdfbbp_\d+|dl[hl]\w+)$")
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
HARD_BLOCK = "prach_lane"
DATA_PINS = {"Q", "Q_N"}
CELL_LIB = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                        "sg13g2_stdcell_typ_1p20V_25C.lib")

SHARED_CLOCK = "clock tree, shared"
SHARED_LOGIC = "logic, shared"

HELP = """
A unit is an RTL instance one level below the level's top, and in the lane also
one level below u_engine and each memory wrapper's u_collar. Clock gate wrappers
count with their parent, and the level's own flops form the first row. Every
leaf instance of power/instances.tsv is given to one row. A named instance
(u_engine.u_multiplier.a_q[0]_reg) belongs to its unit by name. A register that
synthesis named after a net of the level's top module (in_data[37]_reg) belongs
to the instance whose output port drives that bit of the net, as the top
module's named connections and the instantiated modules' port directions in
--source give it, and a plain assign passes the driver on. The parsed RTL files
must be those of the run's report.json, and the script fails on RTL that it
cannot parse or on a net bit that outputs of two instances drive. Clock tree cells
are given to the unit whose registers and macros they drive, or to the nearest
unit that holds them all, else to the shared clock row. Cells that synthesis
renamed (_12345_, place*, hold*) are given the same way by the registers, macros,
clock gate enables and output ports in their fan-out cone up to the next
register, else to the shared logic row. Fill cells and cells without outputs
count with the level. The four groups are those of the sign-off's figures, and
the rows must add up to each of them and to power_mw within 0.001 mW. At the top
each lane is one instance that the sign-off counts with the power_mw of the
lane's own run, among the macros, and its row adds the top's cells that serve it.

The load columns come from the sign-off's own activity (activity/activity.tcl)
and need no simulation of their own. For each flop, the toggle rate of its Q pin
divided by the frequency of its root clock is the fraction of cycles in which the
flop took a new value. A load of the value already held shows no toggle, so this
counts changes, not enabled loads. "load mean" is that fraction averaged over the
unit's flops, and "load max" is the most active flop's. The fraction of cycles in
which any register of the unit changes lies between load max and the sum over
the flops, and is not given, since it needs a cycle trace of the workload.
"clocked" is the mean fraction of cycles in which the unit's flops see a clock
edge at all (below 1 behind a clock gate), an upper bound on every flop's load
fraction.
"""


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    return path


def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    keys = ["power_mw"] + [key for _, key in GROUPS]
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)}")
    return {key: float(figures[key]) for key in keys}


KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "assign", "begin", "case", "default", "else", "end",
    "endcase", "endfunction", "endmodule", "endtask", "for", "function", "if", "import", "initial", "input",
    "localparam", "logic", "output", "parameter", "priority", "reg", "return", "task", "typedef", "unique", "wire",
}
IDENTIFIER = r"[A-Za-z_]\w*"
REFERENCE = re.compile(rf"({IDENTIFIER})((?:\s*\[[^\[\]]+\])*)$")


def without_comments(text):
    return re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)


def closing(text, start):
    """Index just past the bracket that closes the one at text[start]."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for index in range(start, len(text)):
        if text[index] in pairs:
            stack.append(pairs[text[index]])
        elif stack and text[index] == stack[-1]:
            stack.pop()
            if not stack:
                return index + 1
        elif text[index] in ")]}":
            break
    raise Failure(f"unbalanced {text[start]} in {text[start:start + 60]!r}")


def split_top(text, separator=","):
    """Split at separators outside brackets."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts]


def evaluate(expression, constants, where):
    """An integer constant expression of literals, parameters and + - * / %."""
    expression = re.sub(rf"{IDENTIFIER}::", "", expression.strip())

    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in constants:
            return constants[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -value(node.operand)
        if isinstance(node, ast.BinOp):
            left, right = value(node.left), value(node.right)
            operations = {ast.Add: lambda: left + right, ast.Sub: lambda: left - right,
                          ast.Mult: lambda: left * right, ast.Div: lambda: left // right,
                          ast.FloorDiv: lambda: left // right, ast.Mod: lambda: left % right}
            if type(node.op) in operations:
                return operations[type(node.op)]()
        raise ValueError

    try:
        return value(ast.parse(expression, mode="eval").body)
    except (SyntaxError, ValueError, ZeroDivisionError):
        raise Failure(f"{where}: unparsed constant {expression!r}") from None


def packed_dims(text, constants, where):
    dims = []
    for select in re.findall(r"\[([^\[\]]+)\]", text):
        if ":" not in select:
            raise Failure(f"{where}: unparsed range [{select}]")
        high, low = select.split(":", 1)
        high, low = evaluate(high, constants, where), evaluate(low, constants, where)
        if high < low:
            raise Failure(f"{where}: ascending range [{select}] is not supported")
        dims.append((high, low))
    return dims


def package_constants(source):
    constants = {}
    for path in sorted(glob.glob(os.path.join(source, "rtl", "**", "*_pkg.sv"), recursive=True)):
        with open(path) as handle:
            text = without_comments(handle.read())
        for name, expression in re.findall(rf"localparam\s+(?:int\s+)?({IDENTIFIER})\s*=\s*([^;]+);", text):
            constants[name] = evaluate(expression, constants, path)
    return constants


def instance_statement(statement):
    """Module, instance name and connection list of an instantiation, else None."""
    found = re.match(rf"({IDENTIFIER})\s*", statement)
    if not found or found.group(1) in KEYWORDS:
        return None
    position = found.end()
    if statement[position:position + 1] == "#":
        start = statement.find("(", position)
        if start < 0:
            return None
        position = closing(statement, start)
    name = re.compile(rf"\s*({IDENTIFIER})\s*\(").match(statement, position)
    if not name:
        return None
    start = name.end() - 1
    if closing(statement, start) != len(statement):
        return None
    return found.group(1), name.group(1), statement[start + 1:-1]


def read_module(path, constants, ports_only=False):
    """Parameters, ports with direction and packed dims, nets, instances and plain assigns of one module."""
    with open(need(path)) as handle:
        text = without_comments(handle.read())
    found = re.search(rf"\bmodule\s+({IDENTIFIER})\s*", text)
    if not found:
        raise Failure(f"{path}: no module")
    module = {"name": found.group(1), "ports": {}, "nets": {}, "instances": [], "aliases": []}
    constants = dict(constants)
    position = found.end()

    # parameters with their defaults
    if text[position] == "#":
        start = text.index("(", position)
        end = closing(text, start)
        for item in split_top(text[start + 1:end - 1]):
            parameter = re.match(rf"(?:parameter\s+)?(?:int\s+|integer\s+)?({IDENTIFIER})\s*=\s*(.+)$", item, re.S)
            if not parameter:
                raise Failure(f"{path}: unparsed parameter {item!r}")
            constants[parameter.group(1)] = evaluate(parameter.group(2), constants, path)
        position = end
    header_import = re.compile(rf"\s*import\s+{IDENTIFIER}::(?:\*|{IDENTIFIER})\s*;")
    while header_import.match(text, position):
        position = header_import.match(text, position).end()
    while text[position].isspace():
        position += 1
    if text[position] != "(":
        raise Failure(f"{path}: no port list")
    end = closing(text, position)

    # ANSI ports, a direction carrying over to the names after it
    direction = None
    dims = []
    for item in split_top(text[position + 1:end - 1]):
        port = re.match(rf"(?:(input|output|inout)\s+)?(?:(?:var\s+)?(?:logic|wire|reg)\s+)?(?:signed\s+)?"
                        rf"((?:\[[^\[\]]+\]\s*)*)({IDENTIFIER})$", item)
        if not port or not (port.group(1) or direction):
            raise Failure(f"{path}: unparsed port {item!r}")
        if port.group(1):
            direction = port.group(1)
            dims = packed_dims(port.group(2), constants, path)
        elif port.group(2):
            dims = packed_dims(port.group(2), constants, path)
        module["ports"][port.group(3)] = direction
        module["nets"][port.group(3)] = dims
    if ports_only:
        return module
    body = text[text.index(";", end) + 1:]
    if re.search(r"\b(generate|genvar)\b", body):
        raise Failure(f"{path}: generate blocks are not supported")

    for statement in split_top(body, ";"):
        statement = " ".join(statement.split())

        # a block's closing words carry no semicolon, so they lead the next statement
        statement = re.sub(r"^(?:(?:end|endcase|endfunction|endtask)\b(?:\s*:\s*\w+)?\s*)+", "", statement)
        constant = re.match(rf"localparam\s+(?:int\s+|integer\s+)?({IDENTIFIER})\s*=\s*(.+)$", statement)
        if constant:
            constants[constant.group(1)] = evaluate(constant.group(2), constants, path)
            continue
        declaration = re.match(rf"(?:var\s+)?(?:logic|wire|reg)\s+(?:signed\s+)?((?:\[[^\[\]]+\]\s*)*)"
                               rf"({IDENTIFIER}(?:\s*,\s*{IDENTIFIER})*)$", statement)
        if declaration:
            for name in re.split(r"\s*,\s*", declaration.group(2)):
                module["nets"][name] = packed_dims(declaration.group(1), constants, path)
            continue
        alias = re.match(rf"assign ({IDENTIFIER}) = ({IDENTIFIER}(?:\s*\[[^\[\]]+\])*)$", statement)
        if alias:
            module["aliases"].append((alias.group(1), alias.group(2)))
            continue
        instance = instance_statement(statement)
        if not instance:
            continue
        module_name, name, connections = instance
        pins = {}
        for item in split_top(connections):
            pin = re.match(rf"\.({IDENTIFIER})\s*(?:\((.*)\))?$", item)
            if not pin:
                raise Failure(f"{path}: {name} has a connection that is not named: {item!r}")
            pins[pin.group(1)] = (pin.group(2) if pin.group(2) is not None else pin.group(1)).strip()
        module["instances"].append((module_name, name, pins))
    module["constants"] = constants
    return module


def reference_bits(text, nets, constants, where):
    """Flat bit indices of a net reference, as yosys numbers a packed array."""
    found = REFERENCE.match(text.strip())
    if not found or found.group(1) not in nets:
        raise Failure(f"{where}: unparsed net {text!r}")
    name = found.group(1)
    dims = nets[name]
    width = 1
    for high, low in dims:
        width *= high - low + 1
    first, last = 0, width - 1
    selects = re.findall(r"\[([^\[\]]+)\]", found.group(2))
    if len(selects) > len(dims):
        raise Failure(f"{where}: {text!r} has more selects than {name} has dimensions")
    for depth, select in enumerate(selects):
        high, low = dims[depth]
        inner = 1
        for inner_high, inner_low in dims[depth + 1:]:
            inner *= inner_high - inner_low + 1
        if ":" in select:
            if depth != len(selects) - 1:
                raise Failure(f"{where}: unparsed select in {text!r}")
            top, bottom = (evaluate(part, constants, where) for part in select.split(":", 1))
        else:
            top = bottom = evaluate(select, constants, where)
        if not low <= bottom <= top <= high:
            raise Failure(f"{where}: {text!r} is outside {name}")
        first, last = first + (bottom - low) * inner, first + (top - low + 1) * inner - 1
    return name, list(range(first, last + 1))


def read_drivers(level, source, run_inputs):
    """Instance that drives each bit of the level's nets, from its top module and its instances' ports."""
    constants = package_constants(source)
    path = os.path.join(source, LEVEL_RTL[level])
    top = read_module(path, constants)
    if not top["instances"]:
        raise Failure(f"{path}: no instances")
    parsed = [path] + sorted(glob.glob(os.path.join(source, "rtl", "**", "*_pkg.sv"), recursive=True))
    nets = top["nets"]
    drivers = {}
    for module_name, instance, pins in top["instances"]:
        files = glob.glob(os.path.join(source, "rtl", "**", f"{module_name}.sv"), recursive=True)
        if len(files) != 1:
            raise Failure(f"{path}: {len(files)} RTL files for {module_name} of {instance}")
        parsed.append(files[0])
        ports = read_module(files[0], constants, ports_only=True)["ports"]
        for pin, connection in pins.items():
            if pin not in ports:
                raise Failure(f"{path}: {instance} connects {pin}, which {module_name} does not have")
            if ports[pin] != "output" or not connection:
                continue
            parts = split_top(connection[1:-1]) if connection.startswith("{") else [connection]
            for part in parts:
                name, bits = reference_bits(part, nets, top["constants"], f"{path}: {instance}.{pin}")
                for bit in bits:
                    drivers.setdefault((name, bit), set()).add(instance)
    for (name, bit), instances in sorted(drivers.items()):
        if len(instances) > 1:
            raise Failure(f"{path}: bit {bit} of {name} matches outputs of {' and '.join(sorted(instances))}")

    # a plain assign passes its right side's drivers to the left
    for left, right in top["aliases"]:
        if left not in nets:
            raise Failure(f"{path}: assign to undeclared {left}")
        name, bits = reference_bits(right, nets, top["constants"], f"{path}: assign {left}")
        left_bits = reference_bits(left, nets, top["constants"], path)[1]
        if len(bits) != len(left_bits):
            raise Failure(f"{path}: assign {left} = {right} joins nets of different widths")
        for left_bit, bit in zip(left_bits, bits):
            if (name, bit) in drivers:
                drivers.setdefault((left, left_bit), set()).update(drivers[(name, bit)])

    # the map is only as good as its match to the run's own RTL
    for file in parsed:
        key = os.path.relpath(file, source)
        with open(file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if key not in run_inputs:
            raise Failure(f"the run does not record {key} among its inputs")
        if run_inputs[key] != digest:
            raise Failure(f"{file} is not the RTL of the run (give --source a checkout of the run's commit)")
    return drivers, nets


def read_inputs(folder):
    path = need(os.path.join(folder, "report.json"))
    with open(path) as handle:
        inputs = json.load(handle).get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise Failure(f"{path}: no inputs")
    return inputs


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != header:
                    raise Failure(f"{path}: header is {fields}, not {header}")
                continue
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: unparsed line {line!r}")
            try:
                parts = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line!r}") from None
            if abs(sum(parts[:3]) - parts[3]) > 1e-9 + 1e-6 * abs(parts[3]):
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in instances:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            instances[fields[0]] = {"cell": fields[1], "mw": parts[3] * 1e3}
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_activity(folder):
    """Toggle rate (per second) and high fraction of each pin, keyed by instance.PIN or port."""
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applier = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if applier:
                applier.append(line)
                continue
            found = entry.match(line)
            if found:
                try:
                    activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line {line!r}") from None
            elif line.startswith("foreach "):
                applier.append(line)
            else:
                raise Failure(f"{path}:{number}: unparsed line {line!r}")

    # the closing loop applies the table to pins and ports and is read only to be sure that it is all there is
    if len(applier) > 8 or not any("set_power_pin_activity" in line for line in applier):
        raise Failure(f"{path}: the lines after the table are not the expected loop")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_directions(paths):
    """Pin directions by cell, from Liberty files."""
    directions = {}
    cell = None
    pin = None
    for path in paths:
        with open(need(path), errors="replace") as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = directions.setdefault(found.group(1), {})
                    pin = None
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found and cell is not None:
                    pin = re.sub(r"\[\d+\]$", "", found.group(2))
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if found and cell is not None and pin is not None:
                    cell.setdefault(pin, found.group(1))
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise Failure(f"unparsed concatenation {text!r}")
        return [net_name(part) for part in text[1:-1].split(",") if part.strip()]
    return [net_name(text)]


def read_netlist(folder):
    """Ports with direction, instances with their pins' nets, and assign aliases."""
    layout = os.path.join(folder, "layout")
    path = need(os.path.join(layout, "final.v"))
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)

    # escaped names end at white space, so statements split cleanly at semicolons
    ports = {}
    vectors = {}
    instances = {}
    aliases = []
    pin = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for number, statement in enumerate(text.split(";"), 1):
        statement = " ".join(statement.split())
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith("module "):
            continue
        found = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$", statement)
        if found:
            name = net_name(found.group(5))
            if found.group(2):
                vectors[name] = (int(found.group(3)), int(found.group(4)))
            if found.group(1) != "wire":
                ports[name] = found.group(1)
            continue
        found = re.match(r"assign\s+(\S+(?: \])?)\s*=\s*(\S+(?: \])?)$", statement)
        if found:
            aliases.append((net_name(found.group(1)), net_name(found.group(2))))
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement)
        if found:
            body = found.group(3)
            pins = {}
            for name, connection in pin.findall(body):
                pins[name] = split_connection(connection)
            if pin.sub("", body).replace(",", "").strip():
                raise Failure(f"{path}: unparsed connections in {statement[:120]!r}")
            instances[net_name(found.group(2))] = {"cell": found.group(1), "pins": pins}
            continue
        raise Failure(f"{path}: unparsed statement {number}: {statement[:120]!r}")

    def bits(name):
        if name in vectors:
            high, low = vectors[name]
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)]
        return [name]

    for instance in instances.values():
        for name, nets in instance["pins"].items():
            instance["pins"][name] = [bit for net in nets for bit in bits(net) if not re.match(r"\d+'[bh]", bit)]
    port_bits = {}
    for name, direction in ports.items():
        for bit in bits(name):
            port_bits[bit] = direction
    return port_bits, instances, aliases


def unit_path(name, level):
    """The unit of a named instance, or None where synthesis renamed it."""
    parts = re.split(r"[./]", name)
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    unit = parts[0]
    if level == "lane" and len(parts) > 2 and parts[1].startswith("u_") \
            and (unit in EXPANDED[level] or parts[1] == COLLAR):
        unit = f"{unit}.{parts[1]}"
    return unit


def common_unit(units, own):
    """One unit for a set of units: itself, their common parent unit, or None."""
    if len(units) == 1:
        return next(iter(units))
    parents = {unit.split(".")[0] for unit in units if unit != own}
    if own not in units and len(parents) == 1:
        return parents.pop()
    return None


class Level:
    def __init__(self, level, folder, lane_folder, source):
        self.level = level
        self.design = LEVELS[level]
        self.folder = folder
        self.report = read_report(folder)
        self.instances = read_instances(folder)
        self.drivers, self.nets = read_drivers(level, source, read_inputs(folder))
        self.driven = self.driven_registers()
        self.activity = read_activity(folder)
        self.ports, self.netlist, aliases = read_netlist(folder)
        libraries = [CELL_LIB] + sorted(
            os.path.join(folder, "power", name) for name in os.listdir(os.path.join(folder, "power"))
            if name.endswith(".lib"))
        self.directions = read_directions(libraries)
        self.lane = None
        if level == "top":
            lane_report = read_report(lane_folder)
            lane_instances = read_instances(lane_folder)
            self.lane = {
                "mw": lane_report["power_mw"],
                "flops": sum(1 for item in lane_instances.values() if FLOP.match(item["cell"])),
            }
        self.connect(aliases)

    def connect(self, aliases):
        # fill cells are left out of the netlist
        missing = sorted(set(self.netlist) - set(self.instances))
        missing += sorted(name for name in set(self.instances) - set(self.netlist)
                          if not FILL.match(self.instances[name]["cell"]))
        if missing:
            raise Failure(f"instances.tsv and layout/final.v differ in {len(missing)} instances, first {missing[0]}")
        self.drivers = {}
        self.sinks = {}
        for name, instance in self.netlist.items():
            pins = self.directions.get(instance["cell"])
            if pins is None:
                raise Failure(f"no Liberty for {instance['cell']} ({name})")
            for pin, nets in instance["pins"].items():
                direction = pins.get(pin)
                if direction is None:
                    raise Failure(f"{instance['cell']} has no pin {pin} in its Liberty ({name})")
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.sinks.setdefault(net, []).append((name, pin))

        # an assign joins two nets, the right side driving the left
        for left, right in aliases:
            self.sinks.setdefault(right, []).append((None, left))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            else:
                self.sinks.setdefault(port, []).append((None, port))

    def driven_registers(self):
        """Unit of each register that synthesis named after a net that an instance output drives."""
        driven = {}
        self.unclaimed = 0
        for name, item in self.instances.items():
            if not FLOP.match(item["cell"]) or unit_path(name, self.level) is not None:
                continue
            found = re.match(r"([A-Za-z_]\w*)(?:\[(\d+)\])?_reg$", name)
            if not found or found.group(1) not in self.nets:
                self.unclaimed += 1
                continue
            width = 1
            for high, low in self.nets[found.group(1)]:
                width *= high - low + 1
            if found.group(2) is None and width != 1 or found.group(2) is not None and int(found.group(2)) >= width:
                raise Failure(f"register {name} does not fit the {width} bits of {found.group(1)}")
            instances = self.drivers.get((found.group(1), int(found.group(2) or 0)), set())
            if instances:
                driven[name] = next(iter(instances))
            else:
                self.unclaimed += 1
        return driven

    def unit(self, name):
        return unit_path(name, self.level) or self.driven.get(name)

    def kind(self, name):
        cell = self.instances[name]["cell"]
        if MACRO.match(cell) or cell == HARD_BLOCK:
            return "macros"
        if first_match(CLOCK_NAMES, name) or re.match(CLOCK_GATES, cell):
            return "clock"
        if FLOP.match(cell):
            return "registers"
        return "combinational"

    def outputs(self, name):
        pins = self.directions[self.netlist[name]["cell"]]
        return [net for pin, nets in self.netlist[name]["pins"].items() if pins.get(pin) == "output" for net in nets]

    def endpoints(self, net, through, memo):
        """Units of the sinks of a net, followed through instances of the kinds in 'through'."""
        if net in memo:
            return memo[net]
        memo[net] = set()
        found = set()
        for name, pin in self.sinks.get(net, []):
            if name is None:
                if pin in self.ports:
                    found.add(self.design)
                else:
                    found |= self.endpoints(pin, through, memo)
            elif self.kind(name) in through and self.unit(name) is None:
                for output in self.outputs(name):
                    found |= self.endpoints(output, through, memo)
            elif self.instances[name]["cell"] == HARD_BLOCK:
                found.add(name)
            else:
                found.add(self.unit(name) or self.design)
        memo[net] = found
        return found

    def assign(self):
        """Unit of every instance."""
        units = {}
        clock_memo = {}
        logic_memo = {}
        for name in self.instances:
            kind = self.kind(name)
            unit = self.unit(name)
            if self.instances[name]["cell"] == HARD_BLOCK:
                unit = name
            if unit is None and (name not in self.netlist or not self.outputs(name)):
                unit = self.design
            elif unit is None and kind == "clock":
                reached = set()
                for output in self.outputs(name):
                    reached |= self.endpoints(output, {"clock"}, clock_memo)
                unit = common_unit(reached, self.design) or SHARED_CLOCK
            elif unit is None and kind != "registers":
                reached = set()
                for output in self.outputs(name):
                    reached |= self.endpoints(output, {"combinational"}, logic_memo)
                unit = common_unit(reached, self.design) if reached else self.design
                unit = unit or SHARED_LOGIC
            elif unit is None:
                unit = self.design
            units[name] = unit

        # a clock gate wrapper folds into its parent, with the enable logic that was given to it
        gates_only = {}
        for name in self.instances:
            unit = unit_path(name, self.level)
            if unit:
                is_gate = bool(re.match(CLOCK_GATES, self.instances[name]["cell"]))
                gates_only[unit] = gates_only.get(unit, True) and is_gate
        for name, unit in units.items():
            if "." in unit and gates_only.get(unit):
                units[name] = unit.rsplit(".", 1)[0]
        return units

    def root_clock(self, net, seen=None):
        """Port of the clock that reaches a clock pin through the tree."""
        seen = seen or set()
        while net not in seen:
            seen.add(net)
            name, pin = self.drivers.get(net, (None, None))
            if name is None:
                if pin is None:
                    raise Failure(f"clock net {net} has no driver")
                return pin
            inputs = [nets for input_pin, nets in self.netlist[name]["pins"].items()
                      if input_pin in ("A", "CLK")]
            if self.kind(name) != "clock" or len(inputs) != 1 or len(inputs[0]) != 1:
                raise Failure(f"clock net {net} is driven by {name}, which is no clock tree cell")
            net = inputs[0][0]
        raise Failure(f"clock net {net} is in a loop")

    def load(self, name):
        """Fraction of cycles in which a flop takes a new value, and in which it sees a clock edge."""
        pins = self.netlist[name]["pins"]
        clock = pins.get("CLK") or pins.get("GATE")
        if not clock or len(clock) != 1:
            raise Failure(f"flop {name} has no single clock pin")
        root = self.root_clock(clock[0])
        root_rate = self.activity.get(root, (0.0, 0.0))[0]
        if root_rate <= 0:
            raise Failure(f"clock {root} of {name} has no activity")
        outputs = [pin for pin in pins if pin in DATA_PINS]
        if not outputs:
            raise Failure(f"flop {name} has no Q pin")
        rates = []
        for pin in outputs + ["CLK" if "CLK" in pins else "GATE"]:
            key = f"{name}.{pin}"
            if key not in self.activity:
                raise Failure(f"no activity for {key}")
            rates.append(self.activity[key][0])

        # a clock toggles twice in a cycle, a flop output once for every new value
        cycles = root_rate / 2
        return max(rates[:-1]) / cycles, rates[-1] / root_rate

    def table(self):
        units = self.assign()
        rows = {}

        def row(unit):
            return rows.setdefault(unit, {"mw": {label: 0.0 for label, _ in GROUPS}, "flops": 0,
                                          "loads": [], "clocked": []})

        for name, item in self.instances.items():
            kind = self.kind(name)
            entry = row(units[name])
            entry["mw"][kind] += item["mw"]
            if item["cell"] == HARD_BLOCK:
                entry["mw"][kind] += self.lane["mw"]
                entry["flops"] += self.lane["flops"]
                entry["inside"] = True
            elif kind == "registers":
                entry["flops"] += 1
                loaded, clocked = self.load(name)
                entry["loads"].append(loaded)
                entry["clocked"].append(clocked)

        totals = {label: sum(entry["mw"][label] for entry in rows.values()) for label, _ in GROUPS}
        problems = [f"{label} {totals[label]:.4f} mW against {key} {self.report[key]:.4f}"
                    for label, key in GROUPS if abs(totals[label] - self.report[key]) > TOLERANCE_MW]
        grand = sum(totals.values())
        if abs(grand - self.report["power_mw"]) > TOLERANCE_MW:
            problems.append(f"total {grand:.4f} mW against power_mw {self.report['power_mw']:.4f}")
        if problems:
            raise Failure("the rows do not add up to the sign-off's figures: " + "; ".join(problems))
        return rows, totals


def order(rows, design):
    shared = [SHARED_CLOCK, SHARED_LOGIC]
    units = sorted(unit for unit in rows if unit not in shared and unit != design)
    return [design] + units + [unit for unit in shared if unit in rows]


def cells(entry):
    mw = entry["mw"]
    loads = entry["loads"]
    values = [f"{mw[label]:.3f}" for label, _ in GROUPS] + [f"{sum(mw.values()):.3f}", str(entry["flops"])]
    if loads:
        values += [f"{sum(loads) / len(loads):.4f}", f"{max(loads):.4f}",
                   f"{sum(entry['clocked']) / len(entry['clocked']):.4f}"]
    else:
        values += ["", "", ""]
    return values


COLUMNS = ["unit"] + [f"{label} mW" for label, _ in GROUPS] + ["total mW", "flops", "load mean", "load max", "clocked"]


def write_text(stream, design, folder, rows, totals):
    stream.write(f"{design} power by unit, {folder}\n\n")
    widths = [26] + [18] * (len(COLUMNS) - 1)
    stream.write("".join(f"{name:<{width}}" if index == 0 else f"{name:>{width}}"
                         for index, (name, width) in enumerate(zip(COLUMNS, widths))) + "\n")
    for unit in order(rows, design):
        values = [unit] + cells(rows[unit])
        stream.write("".join(f"{value:<{width}}" if index == 0 else f"{value:>{width}}"
                             for index, (value, width) in enumerate(zip(values, widths))) + "\n")
    total = [f"{totals[label]:.3f}" for label, _ in GROUPS] + [f"{sum(totals.values()):.3f}"]
    flops = sum(entry["flops"] for entry in rows.values())
    stream.write(f"{'total':<26}" + "".join(f"{value:>18}" for value in total) + f"{flops:>18}\n")


def write_csv(stream, level, rows, totals, design):
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(["level"] + [name.replace(" mW", "_mw").replace(" ", "_") for name in COLUMNS])
    for unit in order(rows, design):
        writer.writerow([level, unit] + cells(rows[unit]))
    flops = sum(entry["flops"] for entry in rows.values())
    writer.writerow([level, "total"] + [f"{totals[label]:.3f}" for label, _ in GROUPS]
                    + [f"{sum(totals.values()):.3f}", flops, "", "", ""])


def write_rst(stream, design, rows, totals):
    stream.write(f".. list-table:: {design} power by unit\n   :header-rows: 1\n\n")
    stream.write("".join(f"   {'*' if index == 0 else ' '} - {name}\n" for index, name in enumerate(COLUMNS)))
    flops = sum(entry["flops"] for entry in rows.values())
    lines = [[f"``{unit}``" if unit.startswith(("u_", "prach_")) else unit] + cells(rows[unit])
             for unit in order(rows, design)]
    lines.append(["total"] + [f"{totals[label]:.3f}" for label, _ in GROUPS]
                 + [f"{sum(totals.values()):.3f}", str(flops), "", "", ""])
    for values in lines:
        stream.write("".join(f"   {'*' if index == 0 else ' '} - {value}\n".replace(" - \n", " -\n")
                             for index, value in enumerate(values)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--signoff", required=True, metavar="DIR", help="the level's sign-off run folder")
    parser.add_argument("--lane", metavar="DIR",
                        help="the lane's sign-off run, for the top (by default prach_lane beside DIR)")
    parser.add_argument("--source", metavar="DIR", default=REPOSITORY,
                        help="checkout whose rtl/ the run was built from (by default this one)")
    parser.add_argument("--csv", metavar="FILE", help="also write the table as CSV")
    parser.add_argument("--rst", metavar="FILE", help="also write the table as reStructuredText")
    arguments = parser.parse_args()
    lane_folder = arguments.lane or os.path.join(os.path.dirname(os.path.normpath(arguments.signoff)), "prach_lane")

    try:
        level = Level(arguments.level, arguments.signoff, lane_folder, arguments.source)
        rows, totals = level.table()
    except (Failure, OSError, json.JSONDecodeError) as error:
        print(f"power_by_unit: {error}", file=sys.stderr)
        print("FAIL")
        sys.exit(1)

    write_text(sys.stdout, level.design, arguments.signoff, rows, totals)
    if arguments.csv:
        with open(arguments.csv, "w") as handle:
            write_csv(handle, arguments.level, rows, totals, level.design)
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            write_rst(handle, level.design, rows, totals)
    print("PASS")


if __name__ == "__main__":
    main()
