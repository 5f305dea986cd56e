#!/usr/bin/env python3
"""Database with most cells swapped to SLVT"""
import argparse
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/flow/6_final.odb")
parser.add_argument("--out", default="build/checks/faults/vt_slvt.odb")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()

# Swap two cells of every three that have an SLVT twin
masters = {master.getName(): master for library in db.getLibs() for master in library.getMasters()}
swapped = 0
candidates = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    twin = masters.get(re.sub(r"_ASAP7_75t_(L|R)$", "_ASAP7_75t_SL", name))
    if twin is None or twin.getName() == name:
        continue
    candidates += 1
    if candidates % 3 and inst.swapMaster(twin):
        swapped += 1

odb.write_db(db, arguments.out)
print(f"vt_share_fault: {swapped} of {candidates} cells swapped to SLVT, wrote {arguments.out}")
