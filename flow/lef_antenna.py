import os
import re
import sys

import odb


def fail(message):
    print(f"lef_antenna: {message}", file=sys.stderr)
    sys.exit(1)


def touches(a, b):
    return a.xMin() <= b.xMax() and b.xMin() <= a.xMax() and a.yMin() <= b.yMax() and b.yMin() <= a.yMax()


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def area_text(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


# a node is a piece of one net that is joined in itself: a wire segment, a via, a block pin
# or a cell pin; its level is the highest routing layer that it needs
class Node:
    def __init__(self, pieces, iterm=None):
        self.pieces = pieces
        self.level = max(level for level, _ in pieces)
        self.iterm = iterm


def net_nodes(net):
    wire = net.getWire()
    if wire is None:
        fail(f"net {net.getName()} has no routed wire")
    nodes = []
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                nodes.append(Node([(shape.getTechLayer().getRoutingLevel(), shape.getBox())]))
                continue
            via = shape.getTechVia() or shape.getVia()
            x, y = shape.getViaXY()
            pieces = []
            for box in via.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if level:
                    pieces.append((level, odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
            if len(pieces) < 2:
                fail(f"net {net.getName()}: via {via.getName()} joins fewer than two routing layers")
            nodes.append(Node(pieces))
    for iterm in net.getITerms():
        pieces = [(layer.getRoutingLevel(), rect) for layer, rect in iterm.getGeometries() if layer.getRoutingLevel()]
        if not pieces:
            fail(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no shape on a routing layer")
        nodes.append(Node(pieces, iterm))
    return nodes


# nodes joined through the wiring up to one routing layer, grouped by union-find
def reached_iterms(nodes, starts, level):
    kept = [index for index, node in enumerate(nodes) if node.level <= level]
    parent = {index: index for index in kept}

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for position, first in enumerate(kept):
        for second in kept[position + 1:]:
            if root(first) == root(second):
                continue
            if any(level_a == level_b and touches(rect_a, rect_b)
                   for level_a, rect_a in nodes[first].pieces
                   for level_b, rect_b in nodes[second].pieces):
                parent[root(first)] = root(second)
    roots = {root(index) for index in starts if index in parent}
    return [nodes[index].iterm for index in kept if nodes[index].iterm is not None and root(index) in roots]


def pin_areas(bterm, layer_names):
    net = bterm.getNet()
    if net is None:
        fail(f"pin {bterm.getName()} has no net")
    if len(net.getBTerms()) != 1:
        fail(f"net {net.getName()} joins more than one pin of the block")
    nodes = net_nodes(net)
    starts = []
    pin_level = None
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            level = box.getTechLayer().getRoutingLevel()
            if pin_level is not None and level != pin_level:
                fail(f"pin {bterm.getName()} has shapes on more than one layer")
            pin_level = level
            starts.append(len(nodes))
            nodes.append(Node([(level, odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))]))
    if pin_level is None:
        fail(f"pin {bterm.getName()} has no shape")
    top_level = max(node.level for node in nodes)

    # every cell pin of the net must be reached with all layers in place
    reached = {iterm.getId() for iterm in reached_iterms(nodes, starts, top_level)}
    for iterm in net.getITerms():
        if iterm.getId() not in reached:
            fail(f"pin {bterm.getName()} does not reach {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")

    layers = []
    for level in range(pin_level, top_level + 1):
        gate = 0.0
        diffusion = 0.0
        for iterm in reached_iterms(nodes, starts, level):
            mterm = iterm.getMTerm()
            gate_area = largest(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
            diffusion_area = largest(mterm.getDiffArea())
            if iterm.isInputSignal() and not gate_area and not diffusion_area:
                fail(f"{iterm.getInst().getName()}/{mterm.getName()} ({iterm.getInst().getMaster().getName()}) has no antenna area")
            gate += gate_area
            diffusion += diffusion_area
        layers.append((layer_names[level], gate, diffusion))
    if not layers[-1][1] and not layers[-1][2]:
        fail(f"pin {bterm.getName()} reaches no gate and no diffusion")
    return layers


# an entry on the pin layer, and one on each higher layer through which the pin reaches more
def growing(values):
    entries = []
    for layer, value in values:
        if value and (not entries or value > entries[-1][1]):
            entries.append((layer, value))
    return entries


def lef_lines(layers):
    lines = []
    for layer, diffusion in growing((layer, diffusion) for layer, _, diffusion in layers):
        lines.append(f"    ANTENNADIFFAREA {area_text(diffusion)} LAYER {layer} ;")
    gates = growing((layer, gate) for layer, gate, _ in layers)
    if gates:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        for layer, gate in gates:
            lines.append(f"      ANTENNAGATEAREA {area_text(gate)} LAYER {layer} ;")
    return lines


odb_file, lef_file = sys.argv[1:3]
for name in (odb_file, lef_file):
    if not os.path.isfile(name):
        fail(f"{name} not found")
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
layer_names = {layer.getRoutingLevel(): layer.getName() for layer in database.getTech().getLayers() if layer.getRoutingLevel()}

areas = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    areas[bterm.getName()] = pin_areas(bterm, layer_names)

# the antenna lines go ahead of each signal pin's first PORT
with open(lef_file) as handle:
    text = handle.read().splitlines()
written = []
pending = dict(areas)
pin = None
for line in text:
    match = re.match(r"^  PIN (\S+)$", line)
    if match:
        pin = match.group(1)
    elif pin in pending and line.strip() == "PORT":
        written.extend(lef_lines(pending.pop(pin)))
        pin = None
    written.append(line)
if pending:
    fail(f"{len(pending)} pins not found in {lef_file}: {' '.join(sorted(pending))}")
with open(lef_file, "w") as handle:
    handle.write("\n".join(written) + "\n")

higher = sorted(name for name, layers in areas.items() if layers[-1][1:] != layers[0][1:])
print(f"antenna areas on {len(areas)} pins, {len(higher)} reaching more above the pin layer: {' '.join(higher)}")
