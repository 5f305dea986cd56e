#!/usr/bin/env python3
"""Standing nets whose wires meet a new cell

A new cell lands where the base had fill, under the base's wires. Its M1 and M2 shapes
(pins and obstructions) can then short or crowd a standing wire, which the router cannot
move while that net keeps its wires. Each such net is listed as a neighbour, with the
cell and layer that it meets, so that its wires are taken up and it is routed again on
the base's guides.
"""
import argparse
import os
import re

import odb

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("database", help="the placed ECO database, changed nets without wires")
parser.add_argument("changes", help="the list of new cells and changed nets")
parser.add_argument("--out", required=True, help="file for the neighbour list")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
tech = db.getTech()

cells = []
routed = set()
for line in open(arguments.changes):
    match = re.match(r"^(\S+) (.*)$", line.rstrip("\n"))
    if not match:
        raise SystemExit(f"error: {arguments.changes}: line not understood: {line.strip()}")
    kind, name = match.groups()
    if kind == "cell":
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"error: new cell {name} is not in {arguments.database}")
        cells.append(inst)
    else:
        routed.add(name)

# Shapes of the new cells on M1 and M2, grown by each layer's spacing
layers = {"M1", "M2"}
keepouts = []
def placed(inst, box):
    x, y = inst.getLocation()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    elif orient not in ("R0", "MX"):
        raise SystemExit(f"error: {inst.getName()} has orientation {orient}")
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    return x + x1, y + y1, x + x2, y + y2


for inst in cells:
    boxes = list(inst.getMaster().getObstructions())
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            boxes.extend(mpin.getGeometry())
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in layers:
            continue
        rect = placed(inst, box)
        spacing = layer.getSpacing()
        rect = (rect[0] - spacing, rect[1] - spacing, rect[2] + spacing, rect[3] + spacing)
        keepouts.append((inst.getName(), layer.getName(), rect))
if not keepouts:
    raise SystemExit("error: the new cells have no M1 or M2 shapes")
area = (min(rect[0] for _, _, rect in keepouts), min(rect[1] for _, _, rect in keepouts),
        max(rect[2] for _, _, rect in keepouts), max(rect[3] for _, _, rect in keepouts))


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def wire_boxes(wire):
    """Boxes of a wire's segments and vias, each with its layer; the router's small patches
    at segment ends are left out"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None and layer is not None:
                half = layer.getWidth() // 2
                yield layer.getName(), (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                        max(last[0], point[0]) + half, max(last[1], point[1]) + half)
            last = point
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            if last is not None:
                for box in via.getBoxes():
                    box_layer = box.getTechLayer()
                    if box_layer is not None and box_layer.getType() == "ROUTING":
                        yield box_layer.getName(), (last[0] + box.xMin(), last[1] + box.yMin(),
                                                    last[0] + box.xMax(), last[1] + box.yMax())
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            if last is not None:
                for box in via.getBoxes():
                    box_layer = box.getTechLayer()
                    if box_layer is not None and box_layer.getType() == "ROUTING":
                        yield box_layer.getName(), (last[0] + box.xMin(), last[1] + box.yMin(),
                                                    last[0] + box.xMax(), last[1] + box.yMax())
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()


neighbours = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getName() in routed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    for layer, box in wire_boxes(wire):
        if layer not in layers or not overlaps(area, box):
            continue
        for cell, keepout_layer, keepout in keepouts:
            if layer == keepout_layer and overlaps(keepout, box):
                neighbours.setdefault(net.getName(), (cell, layer))
                break
        if net.getName() in neighbours:
            break

with open(arguments.out, "w") as file:
    for name, (cell, layer) in sorted(neighbours.items()):
        file.write(f"neighbour {name} {layer} {cell}\n")
        print(f"[eco] neighbour {name}: its {layer} wire meets new cell {cell}")
print(f"[eco] {len(cells)} new cells, {len(keepouts)} M1 and M2 shapes; {len(neighbours)} standing nets meet them")
