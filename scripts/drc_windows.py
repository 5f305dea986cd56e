#!/usr/bin/env python3
"""Die windows that sign-off's drc runs read

Each run of the drc check writes the windows it read as clipped GDS files. The
window is taken as the extent of the layers whose shapes stay inside about one
window (rails, straps and the outline span the die and are left out), and is
named by its column and row on the die's grid of windows.
"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
parser.add_argument("--die", type=float, default=234.36, help="die width and height in um")
parser.add_argument("--grid", type=int, default=24, help="windows along each side")
parser.add_argument("--notch", type=float, default=117.18, help="side of the north-east notch in um, which holds no layout")
arguments = parser.parse_args()

pitch = arguments.die / arguments.grid
seen = set()
failed = False
for folder in arguments.folders:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        print(f"error: {folder} holds no window GDS")
        failed = True
        continue
    windows = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            extent = region.bbox().to_dtype(layout.dbu)
            if extent.width() < 1.5 * pitch and extent.height() < 1.5 * pitch:
                box += extent
        if box.empty():
            print(f"error: {path}: no layer stays inside one window")
            failed = True
            continue
        centre = box.center()
        windows.add((math.floor(centre.x / pitch), math.floor(centre.y / pitch)))
    markers = 0
    violations = os.path.join(folder, "violations.txt")
    if os.path.exists(violations):
        markers = sum(1 for line in open(violations) if line.strip())
    else:
        print(f"error: {folder} has no violations.txt")
        failed = True
    new = windows - seen
    seen |= windows
    print(f"{folder}: {len(files)} windows read, {len(windows)} distinct, {len(new)} not read before, "
          f"{markers} marker lines (stock rules included); {len(seen)} of {arguments.grid ** 2} read so far")
notch_from = arguments.grid - round(arguments.notch / pitch)
in_notch = {(column, row) for column in range(notch_from, arguments.grid) for row in range(notch_from, arguments.grid)}
inside = {(column, row) for column in range(arguments.grid) for row in range(arguments.grid)} - in_notch
print(f"{len(seen)} of {arguments.grid ** 2} windows read by these runs; {len(seen & inside)} of the "
      f"{len(inside)} windows of the L, {len(seen & in_notch)} of the {len(in_notch)} in the notch")
unread = sorted(inside - seen)
if unread:
    print(f"windows of the L not read yet (column, row from the south-west): {unread[:40]}"
          f"{' and more' if len(unread) > 40 else ''}")
sys.exit(1 if failed else 0)
