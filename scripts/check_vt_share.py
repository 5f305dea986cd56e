#!/usr/bin/env python3
"""SLVT share of the standard cells"""
import argparse
import collections
import os
import re
import sys
import time

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/flow/6_final.odb")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent (the specification's)")
arguments = parser.parse_args()

started = time.time()
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def say(message):
    print(f"[vt {time.time() - started:5.1f} s] {message}", flush=True)


def finish(failed, summary):
    print(f"{'FAIL' if failed else 'PASS'} check_vt_share: {summary}", flush=True)
    sys.exit(1 if failed else 0)


# Read the database
say(f"reading {arguments.database}")
if not os.path.isfile(arguments.database):
    finish(True, f"{arguments.database} does not exist")
db = odb.dbDatabase.create()
try:
    chip = odb.read_db(db, arguments.database)
except Exception as error:  # a missing or broken file must fail the check
    finish(True, f"cannot read {arguments.database}: {error}")
if chip is None or db.getChip() is None or db.getChip().getBlock() is None:
    finish(True, f"cannot read {arguments.database}")
block = db.getChip().getBlock()

# Count cells with signal pins by flavor; macros, taps, fillers and decaps have none and are left out
counts = collections.Counter()
areas = collections.Counter()
other = collections.Counter()
left_out = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if not any(mterm.getSigType() in ("SIGNAL", "CLOCK") for mterm in master.getMTerms()):
        left_out += 1
        continue
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
    flavor = FLAVORS[found.group(1)] if found else "other"
    if not found:
        other[master.getName()] += 1
    counts[flavor] += 1
    areas[flavor] += master.getWidth() * master.getHeight()

total = sum(counts.values())
if total == 0:
    finish(True, f"no standard cells in {arguments.database}")
area = sum(areas.values())
say(f"{total} standard cells, {left_out} taps, fillers and decaps left out")
for flavor in ("LVT", "SLVT", "RVT", "other"):
    if counts[flavor]:
        say(f"{flavor:5} {counts[flavor]:7} cells ({100.0 * counts[flavor] / total:5.1f}%), "
            f"{100.0 * areas[flavor] / area:5.1f}% of the area")
for name, count in other.most_common(5):
    say(f"no flavor in the name of {name} ({count} cells)")

share = 100.0 * counts["SLVT"] / total
finish(share > arguments.limit, f"SLVT {share:.1f}% of {total} cells, limit {arguments.limit:g}% ({arguments.database})")
