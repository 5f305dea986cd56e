#!/usr/bin/env python3
"""Scan netlists with planted faults"""
import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/flow/6_final.v")
parser.add_argument("--chains", default="build/flow/scan_chains.txt")
parser.add_argument("--out", default="build/checks/faults")
arguments = parser.parse_args()

chains = {}
for line in open(arguments.chains):
    fields = line.split()
    if fields and not fields[0].startswith("#"):
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))
chains = {index: [name for _, name in sorted(members)] for index, members in chains.items()}
text = open(arguments.netlist).read()
os.makedirs(arguments.out, exist_ok=True)


def declaration(name):
    """Match of the scan flop instance called name, up to its closing parenthesis"""
    escaped = re.escape(name) if re.fullmatch(r"[A-Za-z_][\w$]*", name) else re.escape("\\" + name) + r"\s"
    found = list(re.finditer(r"(^\s*SDFH\w+\s+)(" + escaped + r")(\s*\()(.*?)(\)\s*;)", text, re.M | re.S))
    if len(found) != 1:
        raise SystemExit(f"scan_faults: {name} is declared {len(found)} times")
    return found[0]


def write(name, netlist):
    path = os.path.join(arguments.out, name)
    open(path, "w").write(netlist)
    print(f"scan_faults: wrote {path}")


# Cut chain 5 in the middle: the flop there takes a constant instead of its neighbour's output
victim = chains[5][len(chains[5]) // 2]
match = declaration(victim)
pins, count = re.subn(r"\.SI\s*\(.*?\)(\s*[,)])", r".SI(1'b0)\1", match.group(4) + ")", count=1, flags=re.S)
if count != 1:
    raise SystemExit(f"scan_faults: {victim} has no SI connection")
write("scan_cut.v", text[:match.start(4)] + pins[:-1] + text[match.end(4):])
print(f"scan_faults: chain 5 cut at {victim}")

# Exchange the names of two flops of chain 9, so that the netlist's order no longer matches the chain file
first, second = chains[9][100], chains[9][len(chains[9]) - 100]
one, other = declaration(first), declaration(second)
low, high = sorted((one, other), key=lambda found: found.start(2))
swapped = (text[:low.start(2)] + high.group(2) + text[low.end(2):high.start(2)] + low.group(2) + text[high.end(2):])
write("scan_swap.v", swapped)
print(f"scan_faults: chain 9 positions 100 and {len(chains[9]) - 100} exchanged ({first}, {second})")
