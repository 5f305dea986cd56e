"""Speed grade outline"""

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--width", type=float, required=True, help="the base's box in um")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, arguments.database) is None:
    sys.exit(f"FAIL outline: cannot read {arguments.database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# The base's L: the box with its north-east quarter notched out
width = round(arguments.width * dbu)
half = width // 2
expected = {(0, 0), (0, width), (half, width), (half, half), (width, half), (width, 0)}
points = {(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}
found = sorted((x / dbu, y / dbu) for x, y in points)
if points != expected:
    print(f"FAIL outline: die corners {found}, not the base's {arguments.width} um L with a {half / dbu} um notch")
    sys.exit(1)
print(f"PASS outline: the base's {arguments.width} um L with a {half / dbu} um notch ({arguments.database})")
