#!/usr/bin/env python3
"""Scan flop swap"""
import os
import re
import sys

import odb

out = os.environ["FLOW_OUT"]

db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/2_5_ports.odb")
block = db.getChip().getBlock()

# Find the scan enable behind its port buffer
scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("no scan_en port, or it drives nothing")
loads = [iterm for iterm in scan_enable.getNet().getITerms() if iterm.isInputSignal()]
if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
    sys.exit("scan_en has no port buffer")
enable_net = loads[0].getInst().findITerm("Y").getNet()

# Find the plain flops; each has a scan twin of the same drive and threshold voltage
flops = []
for inst in block.getInsts():
    found = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if found:
        flops.append((inst, f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"))
if not flops:
    sys.exit("no DFFHQN flops to swap")

# Replace each flop by its twin under the same name. swapMaster needs equal pin lists, so
# the instance is made again. SE goes to scan_en. SI takes the flop's own QN until
# placement has put the flops down and the chains are stitched by location.
for inst, twin_name in flops:
    twin = db.findMaster(twin_name)
    if twin is None:
        sys.exit(f"no scan twin {twin_name}")
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")}
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, twin, name)
    for pin in ("CLK", "D", "QN"):
        if pin in nets:
            scan.findITerm(pin).connect(nets[pin])
    if "QN" not in nets:
        sys.exit(f"{name} drives nothing")
    scan.findITerm("SE").connect(enable_net)
    scan.findITerm("SI").connect(nets["QN"])

left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
if left:
    sys.exit(f"{len(left)} flops were not swapped, first {left[0]}")
gates = sum(1 for iterm in enable_net.getITerms() if iterm.getInst().getMaster().getName().startswith("ICG"))
print(f"[floorplan] {len(flops)} flops swapped for scan flops; scan_en drives "
      f"{len(enable_net.getITerms())} pins, {gates} of them clock gates")

odb.write_db(db, f"{out}/2_floorplan.odb")
