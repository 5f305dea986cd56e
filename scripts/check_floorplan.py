#!/usr/bin/env python3
"""Floorplan and scan targets"""
import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("placed", help="placed database")
parser.add_argument("--floorplan", help="database at the floorplan, for utilization (default: the placed one)")
arguments = parser.parse_args()

results = []


def report(status, item, detail):
    results.append(status)
    print(f"{status} {item}: {detail}", flush=True)


def check(item, failures, detail):
    if failures:
        for failure in failures[:20]:
            report("FAIL", item, failure)
        if len(failures) > 20:
            report("FAIL", item, f"and {len(failures) - 20} more")
    else:
        report("PASS", item, detail)


# Read the flow's settings; a setting that is missing fails the check
settings = {}
for name in ("FLOW_UTILIZATION", "FLOW_MACRO_HALO", "FLOW_MIN_ROW", "FLOW_BANK_DENSITY",
             "FLOW_SIGNAL_LAYERS", "FLOW_CLOCK_LAYERS"):
    if name not in os.environ:
        report("FAIL", "settings", f"{name} is not set; run through make")
        sys.exit(1)
    settings[name] = os.environ[name]


def load(path):
    print(f"reading {path}", flush=True)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        report("FAIL", "database", f"cannot read {path}")
        sys.exit(1)
    return db


db = load(arguments.placed)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and \
        min(first[3], second[3]) > max(first[1], second[1])


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def corners(points):
    """Drop repeated points and the collinear ones that the floorplan adds along each row"""
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    kept = []
    for index, (x, y) in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        if (x - before[0]) * (after[1] - y) != (y - before[1]) * (after[0] - x):
            kept.append((x, y))
    return kept


# 1 outline: a near-square box with its north-east quarter notched out, die and core alike
die_points = corners([(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()])
core_points = corners([(p.getX(), p.getY()) for p in block.getCoreAreaPolygon().getPoints()])
die = block.getDieArea()
core = block.getCoreArea()
die_right, die_top = die.xMax(), die.yMax()
failures = []
for name, points, box in (("die", die_points, die), ("core", core_points, core)):
    if len(points) != 6:
        failures.append(f"the {name} has {len(points)} corners, not the six of an L")
        continue
    notch_x = max(x for x, y in points if y == box.yMax())
    notch_y = max(y for x, y in points if x == box.xMax())
    width, height = box.dx(), box.dy()
    if abs(width - height) > 0.05 * width:
        failures.append(f"the {name} box {um(width):.2f} x {um(height):.2f} um is not near square")
    if abs(box.xMax() - notch_x - width / 2) > 0.02 * width or abs(box.yMax() - notch_y - height / 2) > 0.02 * height:
        failures.append(f"the {name} notch {um(box.xMax() - notch_x):.2f} x {um(box.yMax() - notch_y):.2f} um "
                        f"is not the north-east quarter")
notch_x = max(x for x, y in die_points if y == die_top)
notch_y = max(y for x, y in die_points if x == die_right)
core_area = polygon_area(core_points) / dbu ** 2
check("outline", failures, f"box {um(die.dx()):.2f} x {um(die.dy()):.2f} um, notch {um(die_right - notch_x):.2f} x "
      f"{um(die_top - notch_y):.2f} um, L-shaped core {core_area:.0f} um2")

# 2 utilization at the floorplan: cells, taps and macros over the L core, each flop as its scan twin
floorplan_db = load(arguments.floorplan) if arguments.floorplan else db
floorplan = floorplan_db.getChip().getBlock()
area = 0
scan_twins = 0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master.getName())
    if twin != master.getName():
        master = floorplan_db.findMaster(twin)
        scan_twins += 1
    area += master.getWidth() * master.getHeight()
floorplan_core = corners([(p.getX(), p.getY()) for p in floorplan.getCoreAreaPolygon().getPoints()])
utilization = 100.0 * area / polygon_area(floorplan_core)
target = 100.0 * float(settings["FLOW_UTILIZATION"])
failures = []
if abs(utilization - target) > 1.0:
    failures.append(f"{utilization:.2f}% against the target {target:.0f}% within a point")
counted = f", {scan_twins} flops counted as scan flops" if scan_twins else ""
check("utilization", failures, f"{utilization:.2f}% at the floorplan{counted}")
if arguments.floorplan:
    # The same measure on the database given, fill left out, for the record
    final_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                     if inst.getMaster().getType() != "CORE_SPACER")
    final_core = corners([(p.getX(), p.getY()) for p in block.getCoreAreaPolygon().getPoints()])
    print(f"utilization of {arguments.placed}: {100.0 * final_area / polygon_area(final_core):.2f}% "
          f"of the L-shaped core, fill left out", flush=True)

# 3 macros: inside the core, on the grid, apart, with clear keep-outs
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda i: natural(i.getName()))
halo = round(float(settings["FLOW_MACRO_HALO"]) * dbu)
grid = tech.getManufacturingGrid()
core_left, core_bottom, core_right, core_top = rect(core)
core_notch_x = max(x for x, y in core_points if y == core_top) if len(core_points) == 6 else core_right
core_notch_y = max(y for x, y in core_points if x == core_right) if len(core_points) == 6 else core_top
failures = []
for inst in macros:
    box = rect(inst.getBBox())
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        failures.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    if box[0] < core_left or box[1] < core_bottom or box[2] > core_right or box[3] > core_top \
            or (box[2] > core_notch_x and box[3] > core_notch_y):
        failures.append(f"{inst.getName()} lies outside the L-shaped core")
    if box[0] % grid or box[1] % grid:
        failures.append(f"{inst.getName()} is off the manufacturing grid")
    for other in macros:
        if other.getName() < inst.getName() and overlap(box, rect(other.getBBox())):
            failures.append(f"{inst.getName()} overlaps {other.getName()}")
keepouts = [(inst.getName(), (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))
            for inst, b in ((inst, rect(inst.getBBox())) for inst in macros)]
for row in block.getRows():
    box = rect(row.getBBox())
    for name, keepout in keepouts:
        if overlap(box, keepout):
            failures.append(f"row {row.getName()} runs into the keep-out of {name}")
    if box[2] - box[0] < float(settings["FLOW_MIN_ROW"]) * dbu:
        failures.append(f"row {row.getName()} is {um(box[2] - box[0]):.2f} um long, under the minimum")
blocked = [rect(blockage.getBBox()) for blockage in block.getBlockages()
           if not blockage.isSoft() and blockage.getMaxDensity() in (0, 100)]
for name, keepout in keepouts:
    if not any(b[0] <= max(keepout[0], core_left) and b[1] <= max(keepout[1], core_bottom)
               and b[2] >= min(keepout[2], core_right) and b[3] >= min(keepout[3], core_top) for b in blocked):
        failures.append(f"no placement blockage covers the keep-out of {name}")
check("macro keep-outs", failures, f"{len(macros)} macros fixed inside the core, on the grid, apart, with "
      f"{um(halo):.2f} um keep-outs blocked and free of rows, and no row under {settings['FLOW_MIN_ROW']} um")

# Cells stay out of the keep-outs once they are legalized; a global placement is not yet
rows = {}
for row in block.getRows():
    rows.setdefault(row.getOrigin()[1], []).append(row)
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
legal = all(inst.getLocation()[1] in rows for inst in cells)
if not legal:
    report("NOT CHECKED", "cells in keep-outs", "the placement is not legalized yet; rows and blockages hold "
           "the keep-outs")
else:
    failures = []
    for inst in cells:
        box = rect(inst.getBBox())
        for name, keepout in keepouts:
            if overlap(box, keepout):
                failures.append(f"{inst.getName()} lies in the keep-out of {name}")
    check("cells in keep-outs", failures, f"{len(cells)} legalized cells, none in a macro keep-out")

# 4 macro orientation and position class
by_master = {}
for inst in macros:
    by_master.setdefault(inst.getMaster().getName(), []).append(inst)
tags = by_master.get("fakeram7_128x64", [])
banks = by_master.get("fakeram_256x64", [])
returns = by_master.get("fakeram7_64x256", [])
failures = []
if len(tags) != 1 or len(banks) != 8 or len(returns) != 4 or len(macros) != 13:
    failures.append(f"{len(tags)} tag, {len(banks)} bank and {len(returns)} return SRAMs among {len(macros)} macros, "
                    f"not 1, 8 and 4")
# Fakeram pins lie on the left edge: mirrored about y they face east
faces_east = {"MY": True, "R180": True, "R0": False, "MX": False}
for inst in macros:
    if inst.getOrient() not in faces_east:
        failures.append(f"{inst.getName()} is turned ({inst.getOrient()}), so its pins leave M4's direction")


def centre(inst):
    box = rect(inst.getBBox())
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def quarter(inst):
    x, y = centre(inst)
    return ("north" if y > notch_y else "south") + ("east" if x > notch_x else "west")


for inst in tags + banks:
    if quarter(inst) != "northwest" and centre(inst)[1] < notch_y - 0.1 * die.dy():
        failures.append(f"{inst.getName()} lies in the {quarter(inst)} quarter, not with the mask cache")
for inst in returns:
    if quarter(inst) != "southeast":
        failures.append(f"{inst.getName()} lies in the {quarter(inst)} quarter, not with the return buffer")
# Each bank's pin edge faces one partner's across a channel with no macro in it
for inst in banks:
    if inst.getOrient() not in faces_east:
        continue
    box = rect(inst.getBBox())
    partners = []
    for other in banks:
        other_box = rect(other.getBBox())
        if other is inst or other.getOrient() not in faces_east or other_box[1] != box[1]:
            continue
        if faces_east[inst.getOrient()] and not faces_east[other.getOrient()] and other_box[0] > box[2]:
            partners.append((other_box[0] - box[2], other))
        if not faces_east[inst.getOrient()] and faces_east[other.getOrient()] and other_box[2] < box[0]:
            partners.append((box[0] - other_box[2], other))
    if not partners:
        failures.append(f"{inst.getName()} has no mirrored partner facing its pin edge")
        continue
    gap, partner = min(partners, key=lambda pair: pair[0])
    channel = (min(box[2], rect(partner.getBBox())[2]), box[1], max(box[0], rect(partner.getBBox())[0]), box[3])
    if any(overlap(channel, rect(m.getBBox())) for m in macros if m not in (inst, partner)):
        failures.append(f"the channel between {inst.getName()} and {partner.getName()} holds another macro")
if tags and banks:
    bank_boxes = [rect(b.getBBox()) for b in banks]
    middle = ((min(b[0] for b in bank_boxes) + max(b[2] for b in bank_boxes)) / 2,
              (min(b[1] for b in bank_boxes) + max(b[3] for b in bank_boxes)) / 2)
    x, y = centre(tags[0])
    if abs(x - middle[0]) > 10 * dbu or abs(y - middle[1]) > 10 * dbu:
        failures.append(f"the tag SRAM's centre ({um(x):.1f}, {um(y):.1f}) is not at the banks' centre "
                        f"({um(middle[0]):.1f}, {um(middle[1]):.1f})")
    tag_pins = [rect(iterm.getBBox()) for iterm in tags[0].getITerms() if iterm.getMTerm().getName().startswith("rd_out")]
    for bank in banks:
        for iterm in bank.getITerms():
            if iterm.getMTerm().getName().startswith("addr_in"):
                pin = rect(iterm.getBBox())
                nearest = min(((pin[0] - t[0]) ** 2 + (pin[1] - t[1]) ** 2) ** 0.5 for t in tag_pins)
                if nearest > 60 * dbu:
                    failures.append(f"{bank.getName()}/{iterm.getMTerm().getName()} is {um(nearest):.0f} um from "
                                    f"the tag outputs, over 60 um")
                    break
# The return buffer is a 2x2 block: left column faces east, right column west, across one channel
if len(returns) == 4:
    columns = sorted({rect(r.getBBox())[0] for r in returns})
    if len(columns) != 2:
        failures.append(f"the return SRAMs stand in {len(columns)} columns, not 2")
    else:
        for inst in returns:
            left_column = rect(inst.getBBox())[0] == columns[0]
            if inst.getOrient() in faces_east and faces_east[inst.getOrient()] != left_column:
                failures.append(f"{inst.getName()} faces away from the crossbar channel")
check("macro orientation and position", failures, "banks in mirrored pairs across shared channels with the tag "
      "SRAM at their centre in the north-west quarter; return SRAMs in a 2x2 block about a vertical channel "
      "in the south-east quarter, left column mirrored; no macro turned")

# 5 pins: each port on its plan edge and layers, in the plan's order
plan = [
    ("west", ("M4", "M6"), ("clk", "rst_n", "scan_", "req_")),
    ("south", ("M5", "M7"), ("sample_",)),
    ("notch vertical", ("M4", "M6"), ("fill_req_", "fill_rsp_")),
    ("notch horizontal", ("M5", "M7"), ("color_req_", "color_rsp_")),
]


def edge(box):
    if box[0] == 0:
        return "west"
    if box[1] == 0:
        return "south"
    if box[2] == notch_x and box[1] >= notch_y:
        return "notch vertical"
    if box[3] == notch_y and box[0] >= notch_x:
        return "notch horizontal"
    if box[2] == die_right:
        return "east"
    if box[3] == die_top:
        return "north"
    return "inside"


failures = []
placed = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = [(e, layers) for e, layers, prefixes in plan if name.startswith(prefixes)]
    if not wanted:
        failures.append(f"{name} belongs to no interface of the plan")
        continue
    pins = list(bterm.getBPins())
    if len(pins) != 1 or not pins[0].getBoxes():
        failures.append(f"{name} has {len(pins)} pins")
        continue
    box = pins[0].getBoxes()[0]
    layer = box.getTechLayer().getName()
    where = edge(rect(box))
    if where != wanted[0][0]:
        failures.append(f"{name} is on the {where} edge, not the {wanted[0][0]}")
    if layer not in wanted[0][1]:
        failures.append(f"{name} is on {layer}, not {' or '.join(wanted[0][1])}")
    placed[name] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def order(names, axis, descending, label):
    """The named pins must run along the edge in the listed order"""
    present = [n for n in names if n in placed]
    positions = [placed[n][axis] for n in present]
    steps = list(zip(positions, positions[1:]))
    if any((b >= a) if descending else (b <= a) for a, b in steps):
        failures.append(f"{label} are out of order")


def bus(prefix, width):
    return [f"{prefix}[{bit}]" for bit in range(width)]


order(["clk", "rst_n", "scan_en"] + bus("scan_in", 16) + bus("scan_out", 16) + ["req_valid", "req_ready"]
      + bus("req_data", 128), 1, True, "west pins (clk, rst_n, test, request, north to south)")
order(["sample_valid", "sample_ready"] + bus("sample_data", 512), 0, False, "sample pins (bit-major)")
order(["fill_req_valid", "fill_req_ready"] + bus("fill_req_data", 64) + ["fill_rsp_valid", "fill_rsp_ready"]
      + bus("fill_rsp_data", 512), 1, False, "fill pins (request at the inner corner, return in bank order)")
order(["color_req_valid", "color_req_ready"] + bus("color_req_lanes", 4) + bus("color_req_addr", 192)
      + ["color_rsp_valid"] + bus("color_rsp_data", 256), 0, False,
      "color pins (request at the inner corner, return bit-major)")
if returns and placed:
    channel_left = min(rect(r.getBBox())[2] for r in returns)
    channel_right = max(rect(r.getBBox())[0] for r in returns)
    spread = [placed[n][0] for n in bus("color_rsp_data", 256) if n in placed]
    if not spread or min(spread) > channel_right or max(spread) < channel_left:
        failures.append("the color return pins do not lie over the crossbar channel")
check("pins", failures, f"{len(placed)} pins on their plan edges and layers, in the plan's order")

# 6 bank control density below the limit, beside the banks and the tag SRAM
failures = []
if banks:
    cluster = (min(rect(b.getBBox())[0] for b in banks), min(rect(b.getBBox())[1] for b in banks),
               max(rect(b.getBBox())[2] for b in banks), max(rect(b.getBBox())[3] for b in banks))
    blocked = 0
    for name, keepout in keepouts:
        clipped = (max(keepout[0], cluster[0]), max(keepout[1], cluster[1]),
                   min(keepout[2], cluster[2]), min(keepout[3], cluster[3]))
        if clipped[2] > clipped[0] and clipped[3] > clipped[1]:
            blocked += (clipped[2] - clipped[0]) * (clipped[3] - clipped[1])
    free = (cluster[2] - cluster[0]) * (cluster[3] - cluster[1]) - blocked
    used = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced() or inst.getMaster().getType() == "CORE_SPACER":
            continue
        box = rect(inst.getBBox())
        width = min(box[2], cluster[2]) - max(box[0], cluster[0])
        height = min(box[3], cluster[3]) - max(box[1], cluster[1])
        if width > 0 and height > 0:
            used += width * height
    density = 100.0 * used / free if free > 0 else 100.0
    limit = 100.0 * float(settings["FLOW_BANK_DENSITY"])
    if density >= limit:
        failures.append(f"{density:.1f}% among the banks, not below {limit:.0f}%")
    check("bank control density", failures, f"{density:.1f}% of the free area among the banks, below {limit:.0f}%")

# 7 scan chains, once scan flops exist
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDFH", "DFFHQN"))]
scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
if not scan:
    report("NOT CHECKED", "scan chains", f"no scan flops yet ({len(flops)} plain flops); chains come after scan "
           "insertion")
else:
    failures = []
    if len(scan) != len(flops):
        failures.append(f"{len(flops) - len(scan)} flops are not scan flops")
    lengths = []
    for index in range(16):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        length = 0
        seen = set()
        while net is not None:
            # The next flop's SI, on this net or behind buffers, inverters and delay cells
            # (hold cells on a scan hop sit beside the flop's functional loads)
            step = None
            frontier = [net]
            visited = set()
            for _ in range(8):
                following = []
                for hop in frontier:
                    visited.add(hop.getName())
                    for iterm in hop.getITerms():
                        if not iterm.isInputSignal():
                            continue
                        master = iterm.getInst().getMaster().getName()
                        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                            step = iterm.getInst().findITerm("QN")
                            break
                        if master.startswith(("BUF", "INV", "HB")):
                            output = iterm.getInst().findITerm("Y")
                            if output and output.getNet() and output.getNet().getName() not in visited:
                                following.append(output.getNet())
                    if step is not None:
                        break
                if step is not None or not following:
                    break
                frontier = following
            if step is None or step.getInst().getName() in seen:
                break
            length += 1
            seen.add(step.getInst().getName())
            net = step.getNet()
            if net and any(b.getName() == f"scan_out[{index}]" for b in net.getBTerms()):
                break
        lengths.append(length)
    if sum(lengths) != len(scan):
        failures.append(f"the chains hold {sum(lengths)} of {len(scan)} scan flops")
    if max(lengths) > 1.1 * len(scan) / 16 + 1:
        failures.append(f"the longest chain holds {max(lengths)} flops, over 10% above the mean")
    check("scan chains", failures, f"16 chains of {min(lengths)} to {max(lengths)} flops")

# 8 routing layers: signals on M1 to M7, settings and database alike
failures = []
order_of = {f"M{n}": n for n in range(1, 10)}
top_signal = 7
for name in ("FLOW_SIGNAL_LAYERS", "FLOW_CLOCK_LAYERS"):
    low, high = settings[name].split("-")
    if order_of.get(low, 0) < 1 or order_of.get(high, 99) > top_signal:
        failures.append(f"{name} is {settings[name]}, not within M1-M7")
if block.getMaxRoutingLayer() > top_signal or block.getMinRoutingLayer() < 1:
    failures.append(f"the database routes signals on layers {block.getMinRoutingLayer()} to "
                    f"{block.getMaxRoutingLayer()}, not within M1-M7")
check("routing layers", failures, f"signals {settings['FLOW_SIGNAL_LAYERS']}, clocks {settings['FLOW_CLOCK_LAYERS']}, "
      f"database layers {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}")

# 9 routed wires: every wire segment and via of every signal and clock net, decoded from the
# database, stays on M1 to M7
failures = []
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layers = set()
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif operation == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())
        elif operation == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        operation = decoder.next()
    above = sorted(layer for layer in layers if order_of.get(layer, 99) > top_signal)
    if above:
        failures.append(f"{net.getName()} is routed on {', '.join(above)}")
if routed:
    check("routed wires", failures, f"{routed} routed nets read, none above M7")
else:
    report("NOT CHECKED", "routed wires", "no net has wires yet; they come with routing")

passed = results.count("PASS")
failed = results.count("FAIL")
unchecked = results.count("NOT CHECKED")
print(f"check_floorplan: {passed} passed, {failed} failed, {unchecked} not checked")
sys.exit(1 if failed else 0)
