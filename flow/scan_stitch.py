#!/usr/bin/env python3
"""Scan chain stitching"""
import os
import sys

import odb

out = os.environ["FLOW_OUT"]
chains = int(os.environ["FLOW_SCAN_CHAINS"])

db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/4_2_place.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def through_buffers(net, upstream):
    """Follow a net through single buffers, toward its driver or toward its one load"""
    while net is not None:
        iterms = [iterm for iterm in net.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        ends = [iterm for iterm in iterms if (iterm.isOutputSignal() if upstream else iterm.isInputSignal())]
        if len(ends) != 1 or not ends[0].getInst().getMaster().getName().startswith("BUF"):
            return net
        net = ends[0].getInst().findITerm("A" if upstream else "Y").getNet()
    return net


# Find the scan flops and each chain's ports
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if len(flops) < chains:
    sys.exit(f"{len(flops)} scan flops for {chains} chains")
heads = []
tails = []
for index in range(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
        sys.exit(f"chain {index} has no scan_in or scan_out port")
    head = through_buffers(scan_in.getNet(), upstream=False)
    if head.getId() == scan_in.getNet().getId():
        sys.exit(f"scan_in[{index}] has no port buffer")
    drivers = [iterm for iterm in scan_out.getNet().getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
        sys.exit(f"scan_out[{index}] is not driven by a buffer")
    heads.append(head)
    tails.append(drivers[0].getInst().findITerm("A"))

# The first register behind rst_n must not end a chain: its QN would then feed a port
reset_net = through_buffers(block.findBTerm("rst_n").getNet(), upstream=False)
reset_stage = {iterm.getInst().getName() for iterm in reset_net.getITerms()
               if iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().getName().startswith("SDFH")}

# Cut the flops into horizontal bands of equal count, south to north. The west pins hold
# scan_in[0] northmost, so chain 0 takes the northern band. Each band is a loop that starts
# and ends at the west edge, near the scan ports: east along its lower half, west along
# its upper half.
flops.sort(key=lambda inst: (centre(inst)[1], centre(inst)[0]))
order = []
for band in range(chains):
    members = flops[band * len(flops) // chains:(band + 1) * len(flops) // chains]
    half = len(members) // 2
    outward = sorted(members[:half], key=lambda inst: centre(inst)[0])
    back = sorted(members[half:], key=lambda inst: -centre(inst)[0])
    chain = outward + back
    if chain[-1].getName() in reset_stage:
        chain[-2], chain[-1] = chain[-1], chain[-2]
    order.append(chain)
order.reverse()

# Stitch: the port buffer to the first SI, each QN to the next SI, the last QN to the
# scan_out buffer. SDFH has only QN, so the shifted value inverts at every flop.
length_um = 0.0
for index, chain in enumerate(order):
    previous_net = heads[index]
    previous_point = None
    for inst in chain:
        si = inst.findITerm("SI")
        si.disconnect()
        si.connect(previous_net)
        point = centre(inst)
        if previous_point is not None:
            length_um += (abs(point[0] - previous_point[0]) + abs(point[1] - previous_point[1])) / dbu
        previous_point = point
        previous_net = inst.findITerm("QN").getNet()
    tie = tails[index].getNet()
    tails[index].disconnect()
    tails[index].connect(previous_net)
    if tie is not None and not any(iterm.isInputSignal() for iterm in tie.getITerms()):
        for iterm in list(tie.getITerms()):
            odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(tie)

# Write the chains, scan_in side first, for the shift simulation
with open(f"{out}/scan_chains.txt", "w") as listing:
    listing.write("# chain position instance; each QN feeds the next SI, so the value inverts at every flop\n")
    for index, chain in enumerate(order):
        for position, inst in enumerate(chain):
            listing.write(f"{index} {position} {inst.getName()}\n")

lengths = [len(chain) for chain in order]
print(f"[place] {len(flops)} scan flops stitched into {chains} chains of {min(lengths)} to {max(lengths)}, "
      f"{length_um:.0f} um flop to flop; order in {out}/scan_chains.txt")

odb.write_db(db, f"{out}/4_place.odb")
