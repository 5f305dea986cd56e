#!/usr/bin/env python3
"""Pin placement"""
import os
import re
import sys

import odb

out = os.environ["FLOW_OUT"]

db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/2_3_tapcell.odb")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


# Find the L-shaped die: its box and the inner corner of the notch
die = block.getDieArea()
points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
die_right, die_top = die.xMax(), die.yMax()
notch_x = max(x for x, y in points if y == die_top)
notch_y = max(y for x, y in points if x == die_right)
lowest_macro = min(inst.getBBox().yMin() for inst in block.getInsts()
                   if inst.getMaster().isBlock() and inst.getBBox().xMin() < notch_x)

# Find the ports by interface, each bus in bit order
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    found = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", bterm.getName())
    ports.setdefault(found.group(1), []).append((int(found.group(2) or 0), bterm))


def group(*names):
    listed = []
    for name in names:
        if name not in ports:
            sys.exit(f"no port {name}")
        listed += [bterm for _, bterm in sorted(ports.pop(name), key=lambda pair: pair[0])]
    return listed


# Each edge: its ports in order, the line it lies on, where the row of pins starts and
# ends, and its two layers. Vertical edges take the horizontal layers M4 and M6.
margin = um(1.0)
edges = [
    # West: clock, reset and test, then the request, north to south below the mask cache
    ("west", group("clk", "rst_n", "scan_en", "scan_in", "scan_out", "req_valid", "req_ready", "req_data"),
     "x", 0, lowest_macro - margin, margin, ("M4", "M6")),
    # South: the sample output, bit-major, west to east
    ("south", group("sample_valid", "sample_ready", "sample_data"),
     "y", 0, margin, die_right - margin, ("M5", "M7")),
    # Notch, vertical edge: the fill request next to the inner corner, then the fill return
    # in bank order, upward
    ("notch_vertical", group("fill_req_valid", "fill_req_ready", "fill_req_data",
                             "fill_rsp_valid", "fill_rsp_ready", "fill_rsp_data"),
     "x", notch_x, notch_y + margin, die_top - margin, ("M4", "M6")),
    # Notch, horizontal edge: the color request next to the inner corner, then the color
    # return, bit-major, eastward over the crossbar channel
    ("notch_horizontal", group("color_req_valid", "color_req_ready", "color_req_lanes", "color_req_addr",
                               "color_rsp_valid", "color_rsp_data"),
     "y", notch_y, notch_x + margin, die_right - margin, ("M5", "M7")),
]
if ports:
    sys.exit(f"ports on no edge: {sorted(ports)}")


def tracks(layer, axis):
    """Track positions across the pins' direction: y for pins on a vertical edge"""
    grid = block.findTrackGrid(layer)
    origin, count, step = grid.getGridPatternY(0) if axis == "x" else grid.getGridPatternX(0)
    return origin, step


pin_length = um(0.2)
for name, bterms, axis, line, start, end, layers in edges:
    pitch = (end - start) / len(bterms)
    for index, bterm in enumerate(bterms):
        layer = tech.findLayer(layers[index % 2])
        origin, step = tracks(layer, axis)
        along = int(start + (index + 0.5) * pitch)
        along = origin + round((along - origin) / step) * step
        half_width = layer.getWidth() // 2
        inward = pin_length if line == 0 else -pin_length
        for bpin in list(bterm.getBPins()):
            odb.dbBPin_destroy(bpin)
        bpin = odb.dbBPin_create(bterm)
        if axis == "x":
            odb.dbBox_create(bpin, layer, min(line, line + inward), along - half_width,
                             max(line, line + inward), along + half_width)
        else:
            odb.dbBox_create(bpin, layer, along - half_width, min(line, line + inward),
                             along + half_width, max(line, line + inward))
        bpin.setPlacementStatus("FIRM")
    print(f"[floorplan] {name}: {len(bterms)} pins from {start / dbu:.2f} to {end / dbu:.2f} um "
          f"on {layers[0]} and {layers[1]}, {abs(pitch) / dbu:.3f} um a pin")

odb.write_db(db, f"{out}/2_4_pins.odb")
