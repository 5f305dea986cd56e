#!/usr/bin/env python3
"""Classes of the die windows that no drc draw has read

Runs scripts/drc_windows.py on the given drc folders (its own lines are printed
as they are), takes the windows of the L that it found unread, and classes each
by the SRAMs under it, placed as in the DEF with their LEF sizes: half or more of
the window over an SRAM, partly over one, or over none. Windows over none are
split into those within two windows of the die's or the notch's edge and the
rest. Fails when a folder, the DEF or a macro's LEF can't be read.
"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
parser.add_argument("--lef", action="append", required=True, help="a LEF file of the macros; repeat for each")
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, the first draw first")
arguments = parser.parse_args()

# Window grid and the read windows, as scripts/drc_windows.py finds them
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "drc_windows.py")
found = {"__name__": "drc_windows", "__file__": script}
saved = sys.argv
sys.argv = [script] + arguments.folders
status = 0
try:
    exec(compile(open(script).read(), script, "exec"), found)
except SystemExit as stop:
    status = stop.code or 0
sys.argv = saved
if status != 0:
    print("error: scripts/drc_windows.py failed on these folders")
    sys.exit(1)
for name in ("seen", "inside", "pitch", "notch_from", "arguments"):
    if name not in found:
        print(f"error: scripts/drc_windows.py left no {name}")
        sys.exit(1)
pitch = found["pitch"]
grid = found["arguments"].grid
notch_from = found["notch_from"]
unread = sorted(found["inside"] - found["seen"])

# Macro sizes from the LEF files
sizes = {}
for path in arguments.lef:
    text = open(path).read()
    for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
        if size:
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
# Macro boxes from the DEF's components
text = open(arguments.def_file).read()
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
if not units:
    print(f"error: {arguments.def_file} has no UNITS line")
    sys.exit(1)
dbu = float(units.group(1))
boxes = []
for name, master, x, y, orient in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
    if not master.startswith("fakeram"):
        continue
    if master not in sizes:
        print(f"error: no LEF size for {master} ({name})")
        sys.exit(1)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / dbu, int(y) / dbu
    boxes.append((left, bottom, left + width, bottom + height))
if not boxes:
    print(f"error: {arguments.def_file} places no SRAM")
    sys.exit(1)
print(f"[classes] {len(boxes)} SRAMs from {arguments.def_file}")


def covered(column, row):
    """Share of a window's area over SRAMs, which don't overlap each other"""
    x0, y0 = column * pitch, row * pitch
    area = 0.0
    for left, bottom, right, top in boxes:
        width = min(right, x0 + pitch) - max(left, x0)
        height = min(top, y0 + pitch) - max(bottom, y0)
        if width > 0 and height > 0:
            area += width * height
    return area / (pitch * pitch)


def near_edge(column, row):
    """Within two windows of the die's edge or of the notch's edge"""
    if min(column, row) < 2 or max(column, row) >= grid - 2:
        return True
    if row >= notch_from and notch_from - 2 <= column < notch_from:
        return True
    return column >= notch_from and notch_from - 2 <= row < notch_from


classes = {"half or more over an SRAM": [], "partly over an SRAM": [],
           "no SRAM, within two windows of the die's or the notch's edge": [], "no SRAM, elsewhere": []}
over = {(column, row) for column in range(grid) for row in range(grid)
        if (column, row) in found["inside"] and covered(column, row) >= 0.5}
for window in unread:
    share = covered(*window)
    if share >= 0.5:
        classes["half or more over an SRAM"].append(window)
    elif share > 0:
        classes["partly over an SRAM"].append(window)
    elif near_edge(*window):
        classes["no SRAM, within two windows of the die's or the notch's edge"].append(window)
    else:
        classes["no SRAM, elsewhere"].append(window)
print(f"[classes] {len(unread)} windows of the L's {len(found['inside'])} not read; "
      f"{len(over & found['seen'])} of the L's {len(over)} windows half or more over an SRAM were read")
for name, windows in classes.items():
    print(f"[classes] {len(windows):4d}  {name}: {windows}")
