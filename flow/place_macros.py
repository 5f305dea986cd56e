#!/usr/bin/env python3
"""Macro placement"""
import os
import re
import sys

import odb

out = os.environ["FLOW_OUT"]
halo_um = float(os.environ["FLOW_MACRO_HALO"])
min_row_um = float(os.environ["FLOW_MIN_ROW"])

db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/2_1_outline.odb")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def natural(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]


# Find the L-shaped core: its box and the inner corner of the notch
core = block.getCoreArea()
points = [(p.getX(), p.getY()) for p in block.getCoreAreaPolygon().getPoints()]
left, bottom, right, top = core.xMin(), core.yMin(), core.xMax(), core.yMax()
inner_x = max(x for x, y in points if y == top)
inner_y = max(y for x, y in points if x == right)
print(f"[floorplan] core box ({left / dbu}, {bottom / dbu}) to ({right / dbu}, {top / dbu}), "
      f"inner corner ({inner_x / dbu}, {inner_y / dbu})")

# Find the macros by their masters, in index order
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.setdefault(inst.getMaster().getName(), []).append(inst)
for insts in macros.values():
    insts.sort(key=natural)
tags = macros.get("fakeram7_128x64", [])
banks = macros.get("fakeram_256x64", [])
returns = macros.get("fakeram7_64x256", [])
if len(tags) != 1 or len(banks) != 8 or len(returns) != 4:
    sys.exit(f"expected 1 tag, 8 bank and 4 return SRAMs, found {len(tags)}, {len(banks)}, {len(returns)}")

# M4 carries every SRAM pin, so pins must land on M4 tracks
m4_origin, _, m4_step = block.findTrackGrid(tech.findLayer("M4")).getGridPatternY(0)


def place(inst, orient, x, y):
    """Place with the lower left corner at (x, y), then nudge onto the M4 track grid, inward"""
    inst.setOrient(orient)
    inst.setLocation(x, y)
    pin = inst.findITerm("clk").getBBox()
    offset = ((pin.yMin() + pin.yMax()) // 2 - m4_origin) % m4_step
    inst.setLocation(x, y - offset if y - offset >= bottom else y + m4_step - offset)
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)


def site(value):
    """Round down to the placement site grid"""
    step = um(0.054)
    return left + (value - left) // step * step


bank_width = banks[0].getMaster().getWidth()
bank_height = banks[0].getMaster().getHeight()
tag_width = tags[0].getMaster().getWidth()
tag_height = tags[0].getMaster().getHeight()
return_width = returns[0].getMaster().getWidth()
return_height = returns[0].getMaster().getHeight()

# Mask cache, north-west quarter: banks in mirrored pairs whose pin edges face a channel.
# Banks 0-3 form the lower row and 4-7 the upper, next to their fill pins on the notch edge.
# The upper row is flipped so that every address pin faces the band that holds the tag SRAM.
# Each channel is just wide enough for rows of the minimum width between the halos, with
# their end taps and half a micron to spare; the rest of the quarter lies between the banks
# and the notch edge.
step = um(0.054)
bank_channel = -(-um(min_row_um + 2 * halo_um + 0.5) // step) * step

# The tag SRAM hangs from the upper row, halo to halo, so that no thin strip of rows lies
# above it. The rows below it are at least one M8 pitch (8 um) tall, so that their M5
# straps reach both nets' mesh straps.
halo = um(halo_um)
tag_strip = um(8.64)
pair_x = [left, left + 2 * bank_width + bank_channel]
upper_y = top - bank_height
band = tag_height + 4 * halo + tag_strip
lower_y = upper_y - band - bank_height
for row, (y, orients) in enumerate(((lower_y, ("MY", "R0")), (upper_y, ("R180", "MX")))):
    for pair in range(2):
        x = site(pair_x[pair])
        place(banks[4 * row + 2 * pair], orients[0], x, y)
        place(banks[4 * row + 2 * pair + 1], orients[1], site(x + bank_width + bank_channel), y)

# Tag SRAM at the centre of the four pairs, in the band that holds the bank control
tag_x = site(pair_x[1] - tag_width // 2)
place(tags[0], "R0", tag_x, upper_y - 2 * halo - tag_height)

# Return buffer, south-east quarter: a 2x2 block around a vertical channel, the left column
# mirrored. The lower row is flipped so that all read ports face the middle of the channel.
# The rows abut, which leaves a strip along the south edge for the sample output registers,
# unless that strip would be too narrow for rows.
return_channel = um(28.08)
right_x = right - return_width
left_x = site(right_x - return_channel - return_width)
place(returns[0], "MY", left_x, inner_y - return_height)
place(returns[1], "R0", right_x, inner_y - return_height)
lower_return_y = min(inst.getBBox().yMin() for inst in returns[:2]) - return_height
if lower_return_y - bottom < um(min_row_um):
    lower_return_y = bottom
place(returns[2], "R180", left_x, lower_return_y)
place(returns[3], "MX", right_x, lower_return_y)

# Check that every macro is inside the core, on the grid, and clear of the others
grid = tech.getManufacturingGrid()
boxes = []
for inst in tags + banks + returns:
    bbox = inst.getBBox()
    box = odb.Rect(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    corners = [(box.xMin(), box.yMin()), (box.xMax(), box.yMax())]
    inside = all(left <= x <= right and bottom <= y <= top for x, y in corners)
    in_notch = box.xMax() > inner_x and box.yMax() > inner_y
    if not inside or in_notch:
        sys.exit(f"{inst.getName()} lies outside the L-shaped core")
    if box.xMin() % grid or box.yMin() % grid:
        sys.exit(f"{inst.getName()} is off the manufacturing grid")
    for other, other_box in boxes:
        if min(box.xMax(), other_box.xMax()) > max(box.xMin(), other_box.xMin()) \
                and min(box.yMax(), other_box.yMax()) > max(box.yMin(), other_box.yMin()):
            sys.exit(f"{inst.getName()} overlaps {other}")
    boxes.append((inst.getName(), box))
    print(f"[floorplan] {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
          f"at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")

# Keep cells out of each halo, for the global placer too, which reads no halo
for _, box in boxes:
    odb.dbBlockage_create(block, max(left, box.xMin() - halo), max(bottom, box.yMin() - halo),
                          min(right, box.xMax() + halo), min(top, box.yMax() + halo))

# Block row pieces under the minimum row width beside macros, which no tap can serve.
# Scan each row height of the core, subtract macros with their halos, keep the short gaps.
row_height = um(0.27)
short = {}
for y in range(bottom, top, row_height):
    row_right = right if y + row_height <= inner_y else inner_x
    cuts = sorted((box.xMin() - halo, box.xMax() + halo) for _, box in boxes
                  if box.yMin() - halo < y + row_height and box.yMax() + halo > y)
    x = left
    for cut_left, cut_right in cuts + [(row_right, row_right)]:
        if cut_left > x and cut_left - x < um(min_row_um):
            short.setdefault((x, min(cut_left, row_right)), []).append(y)
        x = max(x, cut_right)

blockages = 0
for (x1, x2), ys in sorted(short.items()):
    start = ys[0]
    for index, y in enumerate(ys):
        last = index + 1 == len(ys) or ys[index + 1] != y + row_height
        if last:
            odb.dbBlockage_create(block, x1, start, x2, y + row_height)
            blockages += 1
            if index + 1 < len(ys):
                start = ys[index + 1]
print(f"[floorplan] {blockages} placement blockages over row pieces narrower than {min_row_um} um")

odb.write_db(db, f"{out}/2_2_macros.odb")
