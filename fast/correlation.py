#!/usr/bin/env python3
"""Routed against global-route setup slack"""

import sys


def read(path):
    slacks = {}
    with open(path) as f:
        for line in f:
            name, slack = line.split()
            slacks[name] = float(slack)
    if not slacks:
        sys.exit(f"correlation: {path} holds no slack")
    return slacks


def summary(label, deltas):
    if not deltas:
        sys.exit(f"correlation: no pin in the group {label}")
    deltas = sorted(deltas)
    shares = "  ".join(f"{100.0 * sum(1 for d in deltas if d >= -m) / len(deltas):5.1f}%"
                       for m in (10, 20, 30, 40))
    print(f"{label:24s} {len(deltas):6d}  {shares}  {deltas[0]:8.1f}  {deltas[len(deltas) // 2]:7.1f}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: correlation.py GLOBAL_ROUTE_SLACKS.txt ROUTED_SLACKS.txt")
    estimate = read(sys.argv[1])
    routed = read(sys.argv[2])
    common = [name for name in estimate if name in routed]
    print(f"[correlation] {len(common)} pins in both, of {len(estimate)} and {len(routed)}")
    crossbar = {name for name in common if name.startswith(("sample_data", "sample_crossbar"))}
    print(f"{'pins':24s} {'count':>6s}  {'loss <= 10, 20, 30, 40 ps':>31s}  {'worst':>8s}  {'median':>7s}")
    summary("all", [routed[n] - estimate[n] for n in common])
    summary("crossbar registers", [routed[n] - estimate[n] for n in crossbar])
    summary("other", [routed[n] - estimate[n] for n in common if n not in crossbar])
    print("worst routed pins: name, global route, routed")
    for name in sorted(common, key=lambda n: routed[n])[:10]:
        print(f"  {name:56s} {estimate[name]:8.1f} {routed[name]:8.1f}")


if __name__ == "__main__":
    main()
