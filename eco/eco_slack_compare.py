#!/usr/bin/env python3
"""Endpoint slack of the ECO against the base

Compares each endpoint's setup slack at SS and hold slack at FF, as eco/eco_slack.tcl wrote
them for both revisions, and places every endpoint that moved by more than the threshold
inside or outside the ECO's fan-out.
"""
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"error: {path}:{number}: line not understood: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"error: {path} holds no endpoint")
    return slacks


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--setup", nargs=2, required=True, metavar=("BASE", "ECO"), help="setup slacks at SS")
parser.add_argument("--hold", nargs=2, required=True, metavar=("BASE", "ECO"), help="hold slacks at FF")
parser.add_argument("--cone", required=True, help="endpoints in the ECO's fan-out")
parser.add_argument("--threshold", type=float, default=1.0, help="ps")
arguments = parser.parse_args()

with open(arguments.cone) as file:
    cone = {line.strip() for line in file if line.strip()}
outside_total = 0
for kind, (base_path, eco_path) in (("setup at SS", arguments.setup), ("hold at FF", arguments.hold)):
    base = read_slacks(base_path)
    eco = read_slacks(eco_path)
    common = base.keys() & eco.keys()
    moved = {pin: eco[pin] - base[pin] for pin in common if abs(eco[pin] - base[pin]) > arguments.threshold}
    inside = [pin for pin in moved if pin in cone]
    outside = sorted(pin for pin in moved if pin not in cone)
    outside_total += len(outside)
    print(f"[slack] {kind}: {len(common)} endpoints in both, {len(eco.keys() - base.keys())} only in the ECO, "
          f"{len(base.keys() - eco.keys())} only in the base")
    print(f"[slack] {kind}: worst {min(base.values()):.1f} ps in the base, {min(eco.values()):.1f} ps in the ECO")
    print(f"[slack] {kind}: {len(moved)} endpoints moved by more than {arguments.threshold} ps, "
          f"{len(inside)} in the ECO's fan-out, {len(outside)} outside it")
    for pin in sorted(moved, key=lambda name: moved[name])[:10]:
        print(f"[slack] {kind}: {pin} {base[pin]:.1f} -> {eco[pin]:.1f} ps{'' if pin in cone else ' (outside)'}")
    for pin in outside:
        print(f"[slack] {kind}: outside the fan-out: {pin} {base[pin]:.1f} -> {eco[pin]:.1f} ps")
sys.exit(1 if outside_total else 0)
