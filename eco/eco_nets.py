#!/usr/bin/env python3
"""ECO nets against the base

Reads the NETS sections of two DEF files and sorts every signal net of the ECO into
new, changed (other pins), rerouted (same pins, other wires) or standing. Removed
nets are listed too. With --report, the names go to a file.
"""
import argparse
import sys


def read_nets(path):
    nets = {}
    with open(path) as file:
        lines = iter(file)
        for line in lines:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"error: {path} has no NETS section")
        name = None
        pins = []
        wires = []
        in_route = False
        for line in lines:
            text = line.strip()
            if text.startswith("END NETS"):
                return nets
            if name is None:
                if not text.startswith("- "):
                    continue
                fields = text.split()
                name = fields[1]
                pins = []
                wires = []
                in_route = False
                text = " ".join(fields[2:])
            if text.startswith("+ ROUTED") or text.startswith("+ FIXED") or text.startswith("+ COVER"):
                in_route = True
            if in_route:
                wires.append(text)
            else:
                pins.extend(part.strip() for part in text.split(")") if part.strip().startswith("("))
            if text.endswith(";"):
                nets[name] = (tuple(sorted(pins)), tuple(wires))
                name = None
    sys.exit(f"error: {path}: NETS section does not end")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("base", help="the base revision's DEF")
parser.add_argument("eco", help="the ECO revision's DEF")
parser.add_argument("--report", help="file for the names of each class")
arguments = parser.parse_args()

base = read_nets(arguments.base)
eco = read_nets(arguments.eco)
classes = {"new": [], "changed": [], "rerouted": [], "standing": [], "removed": []}
for name, (pins, wires) in eco.items():
    if name not in base:
        classes["new"].append(name)
    elif base[name][0] != pins:
        classes["changed"].append(name)
    elif base[name][1] != wires:
        classes["rerouted"].append(name)
    else:
        classes["standing"].append(name)
classes["removed"] = [name for name in base if name not in eco]

print(f"[nets] {len(base)} nets in the base, {len(eco)} in the ECO")
for kind, names in classes.items():
    print(f"[nets] {kind}: {len(names)}")
routed_again = len(classes["new"]) + len(classes["changed"]) + len(classes["rerouted"])
print(f"[nets] routed again: {routed_again} (new, changed and rerouted)")
for name in sorted(classes["rerouted"]):
    print(f"[nets] rerouted with the same pins: {name}")
if arguments.report:
    with open(arguments.report, "w") as file:
        for kind, names in classes.items():
            if kind == "standing":
                continue
            for name in sorted(names):
                file.write(f"{kind} {name}\n")
