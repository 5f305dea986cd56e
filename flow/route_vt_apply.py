#!/usr/bin/env python3
"""Make the threshold-voltage swaps listed by flow/route_vt.tcl on a fresh copy of the routed
database, so that the router's patches stay on the wires"""
import os
import re
import sys

import odb

out = os.environ["FLOW_OUT"]
source = f"{out}/{os.environ['FLOW_VT_INPUT']}.odb"
output = os.environ["FLOW_VT_OUTPUT"]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

swaps = 0
for line in open(f"{out}/{output}_swaps.txt"):
    name, master_name = line.split()
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"{name} is not in {source}")
    old = inst.getMaster()
    new = db.findMaster(master_name)
    if new is None:
        sys.exit(f"no master {master_name}")
    strip = lambda text: re.sub(r"_ASAP7_75t_[A-Z]+$", "", text)
    if (strip(old.getName()) != strip(new.getName()) or old.getWidth() != new.getWidth()
            or old.getHeight() != new.getHeight()):
        sys.exit(f"{name}: {old.getName()} to {master_name} is no threshold-voltage swap")
    if not inst.swapMaster(new):
        sys.exit(f"{name}: swap to {master_name} failed")
    swaps += 1

odb.write_db(db, f"{out}/{output}.odb")
print(f"[vt] {swaps} swaps made on a fresh copy of {source}")
