#!/usr/bin/env python3
"""Port buffers"""
import os
import re
import sys

import odb

out = os.environ["FLOW_OUT"]
tag = os.environ["FLOW_PRIMARY_TAG"]

db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/2_4_pins.odb")
block = db.getChip().getBlock()
buffer = db.findMaster(f"BUFx2_ASAP7_75t_{tag}")
if buffer is None:
    sys.exit(f"no BUFx2_ASAP7_75t_{tag}")


def buffer_like(iterm):
    """A single-input buffer or inverter of the kit"""
    return re.match(r"(BUF|INV|HB|CKINV)", iterm.getInst().getMaster().getName()) is not None


def whole_word(name):
    return re.sub(r"\W+", "_", name).strip("_")


# Put a buffer between each data port and the logic, so that no port meets a gate or a
# flop directly. Reserved request bits drive nothing and get none. A scan input has no
# load until the chains are stitched, and its buffer waits for the chain's first flop.
inputs = outputs = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND", "CLOCK") or bterm.getName() == "clk":
        continue
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, whole_word(bterm.getName()))
        bterm.connect(net)
    iterms = [iterm for iterm in net.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    port = bterm.getName()
    if bterm.getIoType() == "INPUT":
        if iterms and all(iterm.isInputSignal() and buffer_like(iterm) for iterm in iterms):
            continue
        if not iterms and not port.startswith("scan_in"):
            continue
        inst = odb.dbInst_create(block, buffer, f"input_buffer_{whole_word(port)}")
        inner = odb.dbNet_create(block, f"{whole_word(port)}_buffered")
        if inst is None or inner is None:
            sys.exit(f"the buffer of {port} or its net exists already")
        for iterm in iterms:
            iterm.disconnect()
            iterm.connect(inner)
        inst.findITerm("A").connect(net)
        inst.findITerm("Y").connect(inner)
        inputs += 1
    elif bterm.getIoType() == "OUTPUT":
        drivers = [iterm for iterm in iterms if iterm.isOutputSignal()]
        if len(drivers) != 1:
            sys.exit(f"output {port} has {len(drivers)} drivers")
        if buffer_like(drivers[0]):
            continue
        inst = odb.dbInst_create(block, buffer, f"output_buffer_{whole_word(port)}")
        inner = odb.dbNet_create(block, f"{whole_word(port)}_unbuffered")
        if inst is None or inner is None:
            sys.exit(f"the buffer of {port} or its net exists already")
        for iterm in iterms:
            iterm.disconnect()
            iterm.connect(inner)
        inst.findITerm("A").connect(inner)
        inst.findITerm("Y").connect(net)
        outputs += 1
    else:
        sys.exit(f"port {port} is {bterm.getIoType()}")
print(f"[floorplan] {inputs} input and {outputs} output buffers added at the ports")

odb.write_db(db, f"{out}/2_5_ports.odb")
