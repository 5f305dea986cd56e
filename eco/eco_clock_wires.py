#!/usr/bin/env python3
"""Put the base's wires back on the standing clock nets

The ECO's route takes the clock tree's non-default rules off the nets that keep their
wires, and the router then writes those nets' wires back with the same segments in
another order, which extracts slightly differently. Each such net gets its wires from the
base database again, pin for pin.
"""
import argparse
import sys

import odb

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--base", required=True, help="the base's final database")
parser.add_argument("--routed", required=True, help="the ECO's routed database")
parser.add_argument("--changes", required=True, help="the ECO's list of new cells and changed nets")
parser.add_argument("--neighbours", required=True, help="the standing nets that were routed again")
parser.add_argument("--out", required=True, help="the database to write")
arguments = parser.parse_args()

routed_again = set()
for path in (arguments.changes, arguments.neighbours):
    for line in open(path):
        fields = line.split()
        if fields and fields[0] != "cell":
            routed_again.add(fields[1])

base = odb.dbDatabase.create()
odb.read_db(base, arguments.base)
eco = odb.dbDatabase.create()
odb.read_db(eco, arguments.routed)
base_block = base.getChip().getBlock()
eco_block = eco.getChip().getBlock()


def pins(net):
    return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())


def wire_pins(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    names = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return names
        if opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            names.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")


def shapes(wire):
    """Each segment end and via with its layer, and the count of patches, in no order"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return sorted(items)
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            items.append(("point", layer) + tuple(decoder.getPoint()[:2]))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            items.append(("via", decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            items.append(("via", decoder.getVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            items.append(("patch", layer))


restored = 0
for net in eco_block.getNets():
    if net.getNonDefaultRule() is None or net.getWire() is None or net.getName() in routed_again:
        continue
    base_net = base_block.findNet(net.getName())
    if base_net is None or base_net.getWire() is None:
        sys.exit(f"error: {net.getName()} has no wires in the base")
    if pins(base_net) != pins(net):
        sys.exit(f"error: {net.getName()} has other pins than in the base")
    source = base_net.getWire()
    if shapes(source) != shapes(net.getWire()):
        sys.exit(f"error: the router changed the wires of {net.getName()}, which kept its pins")
    odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    wire.append(source)
    if wire_pins(wire) != wire_pins(source) or wire.getLength() != source.getLength():
        sys.exit(f"error: {net.getName()}: the copied wires do not match the base's")
    restored += 1
print(f"[eco] base wires put back on {restored} standing clock nets with a non-default rule")
odb.write_db(eco, arguments.out)
