#!/usr/bin/env python3
"""Nets whose extracted parasitics differ between the base and the ECO

Reads the final SPEF of both revisions and writes one line a net, class and name, for the
fan-out walk of eco/eco_slack.tcl:

  new       a net only in the ECO
  rewired   a net of both whose resistance differs: its wires are new
  coupled   a net of both with the same resistance but another capacitance: its own wires
            stand, and new wires beside them changed its coupling, which the extraction
            folds into the capacitance to ground

Names are written as the database spells them (brackets escaped, dots not).
"""
import argparse
import sys


def read_spef(path):
    """Return {net: [total cap, sum of resistances]} and {port: direction}; the ports only
    show that the file was read whole."""
    names = {}
    nets = {}
    ports = {}
    section = None
    net = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("*NAME_MAP"):
                section = "map"
                continue
            if text.startswith("*PORTS"):
                section = "ports"
                continue
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) != 3:
                    sys.exit(f"error: {path}:{number}: D_NET line not understood: {text}")
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), 0.0]
                section = "net"
                continue
            if section == "map":
                fields = text.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                    continue
                section = None
            if section == "ports":
                fields = text.split()
                if len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    ports[names.get(fields[0], fields[0])] = fields[1]
                    continue
                section = None
            if section in ("net", "res") and net is not None:
                if text.startswith("*RES"):
                    section = "res"
                elif text.startswith("*END"):
                    net = None
                    section = None
                elif text.startswith("*"):
                    section = "net"
                elif section == "res":
                    fields = text.split()
                    if len(fields) != 4:
                        sys.exit(f"error: {path}:{number}: resistor line not understood: {text}")
                    nets[net][1] += float(fields[3])
    if not nets:
        sys.exit(f"error: {path} holds no net")
    if not ports:
        sys.exit(f"error: {path} holds no port")
    return nets, ports


def database_name(name):
    return name.replace("\\.", ".").replace("\\/", "/")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("base", help="final SPEF of the base")
parser.add_argument("eco", help="final SPEF of the ECO")
parser.add_argument("out", help="list of nets with their class")
parser.add_argument("--cap", type=float, default=1e-4, help="relative capacitance change that counts")
parser.add_argument("--res", type=float, default=1e-4, help="relative resistance change that counts")
arguments = parser.parse_args()

base, _ = read_spef(arguments.base)
eco, _ = read_spef(arguments.eco)
classes = {}
for name in eco.keys() - base.keys():
    classes[name] = "new"
changes = []
for name in eco.keys() & base.keys():
    (base_cap, base_res), (eco_cap, eco_res) = base[name], eco[name]
    if abs(eco_res - base_res) > arguments.res * max(base_res, 1e-6):
        classes[name] = "rewired"
    elif abs(eco_cap - base_cap) > arguments.cap * max(base_cap, 1e-12):
        classes[name] = "coupled"
        changes.append(abs(eco_cap - base_cap) * 1e3)
with open(arguments.out, "w") as file:
    for name in sorted(classes):
        file.write(f"{classes[name]} {database_name(name)}\n")
count = {kind: sum(1 for value in classes.values() if value == kind) for kind in ("new", "rewired", "coupled")}
print(f"[spef] {len(base)} nets in the base, {len(eco)} in the ECO, {len(base.keys() - eco.keys())} only in the base")
print(f"[spef] {count['new']} new, {count['rewired']} rewired, {count['coupled']} coupled nets written to {arguments.out}")
if changes:
    changes.sort()
    print(f"[spef] coupled nets' capacitance change: median {changes[len(changes) // 2]:.4f} fF, "
          f"largest {changes[-1]:.4f} fF, {sum(1 for value in changes if value > 0.1)} over 0.1 fF, "
          f"{sum(1 for value in changes if value > 1)} over 1 fF, "
          f"{sum(1 for name, kind in classes.items() if kind == 'coupled' and name.startswith('clknet'))} clock nets")
