#!/usr/bin/env python3
"""Cell count of a mapped netlist"""
import collections
import re
import sys

netlist = open(sys.argv[1]).read()
masters = re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", netlist, re.M)
masters = [m for m in masters if m not in ("module", "input", "output", "wire", "assign")]
counts = collections.Counter(masters)

# Group by kind and threshold voltage
macros = sum(n for m, n in counts.items() if m.startswith("fakeram"))
cells = sum(counts.values()) - macros
flops = sum(n for m, n in counts.items() if m.startswith(("DFF", "SDF")))
gates = sum(n for m, n in counts.items() if m.startswith("ICG"))
vt = collections.Counter()
for master, n in counts.items():
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if found:
        vt[found.group(1)] += n

print(f"cells {cells}")
print(f"flops {flops}")
print(f"clock_gates {gates}")
print(f"macros {macros}")
for tag, name in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")):
    print(f"{name} {vt[tag]} ({100.0 * vt[tag] / max(cells, 1):.1f}%)")
