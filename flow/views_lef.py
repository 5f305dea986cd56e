#!/usr/bin/env python3
"""L-shaped abstract"""
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", help="final database")
parser.add_argument("bloated", help="write_abstract_lef -bloat_occupied_layers output")
parser.add_argument("output", help="abstract LEF")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, arguments.database) is None:
    sys.exit(f"cannot read {arguments.database}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


# Cut a rectilinear outline into rectangles, band by band from the bottom
def rectangles(points):
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    upright = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0] and a[1] != b[1]]
    levels = sorted({y for _, low, high in upright for y in (low, high)})
    bands = []
    for bottom, top in zip(levels, levels[1:]):
        crossings = sorted(x for x, low, high in upright if low <= bottom and high >= top)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if bands and bands[-1][1] == bottom and bands[-1][2] == spans:
            bands[-1][1] = top
        else:
            bands.append([bottom, top, spans])
    return [(left, bottom, right, top) for bottom, top, spans in bands for left, right in spans]


points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
if points[0] == points[-1]:
    points.pop()
outline = rectangles(points)
die = block.getDieArea()
bounding = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
area = sum((right - left) * (top - bottom) for left, bottom, right, top in outline)
print(f"[views] outline of {len(points)} corners, {len(outline)} rectangles, "
      f"{area / dbu / dbu:.1f} um2 of a {(bounding[2] - bounding[0]) / dbu:.2f} um box")

# Block the routing layers up to the top of the grid, and leave the implants, wells and the
# pad layer free, since the block draws nothing on them at the chip's level
top_level = max(swire_box.getTechLayer().getRoutingLevel()
                for net in block.getNets() for swire in net.getSWires() for swire_box in swire.getWires()
                if swire_box.getTechLayer() is not None)
blocked = {layer.getName() for layer in tech.getLayers()
           if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() <= top_level}

# Rewrite the obstructions: every layer over the L in place of the bounding box
text = open(arguments.bloated).read()
match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not match:
    sys.exit(f"{arguments.bloated} has no obstructions")
bloated = re.findall(r"^    LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", match.group(1), re.M)
expected = " ".join(f"{value / dbu:g}" for value in bounding)
layers = []
for name, shapes in bloated:
    found = [" ".join(f"{float(value):g}" for value in line.split()[1:5]) for line in shapes.strip().split("\n")]
    if found != [expected]:
        sys.exit(f"{arguments.bloated}: layer {name} is not blocked over the bounding box alone ({found[:2]})")
    if name in blocked:
        layers.append(name)
missing = blocked - set(layers)
if missing:
    sys.exit(f"{arguments.bloated}: no obstruction on {sorted(missing)}")

obstructions = "  OBS\n"
for name in layers:
    obstructions += f"    LAYER {name} ;\n"
    for left, bottom, right, top in outline:
        obstructions += f"     RECT  {left / dbu:g} {bottom / dbu:g} {right / dbu:g} {top / dbu:g} ;\n"
obstructions += "  END\n"

with open(arguments.output, "w") as output:
    output.write(text[:match.start()] + obstructions + text[match.end():])
print(f"[views] {arguments.output}: {text.count(chr(10) + '  PIN ')} pins, obstructions on {' '.join(layers)}")
