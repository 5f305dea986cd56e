#!/usr/bin/env python3
"""Power of two sign-off runs"""

import csv
import json
import sys

FIGURES = [
    ("total", "power_mw"),
    ("clock tree", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("logic", "combinational_power_mw"),
    ("SRAMs (estimates)", "macro_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("workload energy (nJ)", "workload_energy_nj"),
    ("workload time (ns)", "workload_ns"),
]


def threshold(cell):
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if cell.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if cell.endswith("_ASAP7_75t_L"):
        return "LVT"
    if cell.endswith("_ASAP7_75t_R"):
        return "RVT"
    if cell.startswith("fakeram"):
        return "SRAM"
    sys.exit(f"power_compare: no threshold voltage for {cell}")


def read_run(folder):
    with open(f"{folder}/report.json") as f:
        report = json.load(f)
    figures = report["figures"]
    values = {}
    for label, key in FIGURES:
        if key not in figures:
            sys.exit(f"power_compare: {folder}/report.json has no {key}")
        values[label] = float(figures[key])
    groups = ["LVT", "SLVT", "RVT", "SRAM", "fill and taps"]
    leakage = dict.fromkeys(groups, 0.0)
    cells = dict.fromkeys(groups, 0)
    rows = 0
    with open(f"{folder}/power/instances.tsv") as f:
        for row in csv.DictReader(f, delimiter="\t"):
            group = threshold(row["cell"])
            leakage[group] += float(row["leakage_w"]) * 1e3
            cells[group] += 1
            rows += 1
    if rows == 0:
        sys.exit(f"power_compare: {folder}/power/instances.tsv has no instance")
    for group in leakage:
        values[f"leakage {group} (mW)"] = leakage[group]
        values[f"cells {group}"] = cells[group]
    if "period_ns" not in figures:
        sys.exit(f"power_compare: {folder}/report.json has no period_ns")
    values["period (ns)"] = float(figures["period_ns"])
    return values


def main():
    runs = []
    for argument in sys.argv[1:]:
        name, _, folder = argument.partition("=")
        if not folder:
            sys.exit("usage: power_compare.py NAME=SIGNOFF_FOLDER NAME=SIGNOFF_FOLDER")
        print(f"[power] reading {folder}")
        runs.append((name, read_run(folder)))
    if len(runs) != 2:
        sys.exit("usage: power_compare.py NAME=SIGNOFF_FOLDER NAME=SIGNOFF_FOLDER")
    (first, a), (second, b) = runs
    print(f"{'figure (mW unless noted)':32s} {first:>12s} {second:>12s} {'ratio':>8s}")
    for label in a:
        ratio = f"{b[label] / a[label]:8.3f}" if a[label] else f"{'':8s}"
        print(f"{label:32s} {a[label]:12.3f} {b[label]:12.3f} {ratio}")


if __name__ == "__main__":
    main()
