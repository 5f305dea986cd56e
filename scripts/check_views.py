#!/usr/bin/env python3
"""Hand-off views against the final database"""
import argparse
import os
import re
import sys

import klayout.db as kdb
import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

VIEWS = ["gds", "lef", "netlist", "spef", "liberty", "sdc"]
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("database", help="final database the views were written from")
parser.add_argument("views", help="views folder")
parser.add_argument("--design", default="sealane_tmu")
parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--only", nargs="+", choices=VIEWS, default=VIEWS, help="views to check (default: all)")
parser.add_argument("--ports", nargs="*", default=[], help="ports whose arcs are printed")
parser.add_argument("--load", type=float, default=4.0, help="output load for printed delays, fF")
arguments = parser.parse_args()
design = arguments.design

results = []


def report(status, item, detail):
    results.append(status)
    print(f"{status} {item}: {detail}", flush=True)


def check(item, failures, detail):
    if failures:
        for failure in failures[:20]:
            report("FAIL", item, failure)
        if len(failures) > 20:
            report("FAIL", item, f"and {len(failures) - 20} more")
    else:
        report("PASS", item, detail)


def compare(found, expected, what):
    failures = [f"{name} is in the database, not in the {what}" for name in sorted(expected - found)]
    failures += [f"{name} is in the {what}, not in the database" for name in sorted(found - expected)]
    return failures


def directions(found, what):
    return [f"{name} is {found[name]} in the {what}, {ports[name]} in the database"
            for name in sorted(signals & set(found)) if found[name] != ports[name]]


# Find every view; one that is missing or empty fails the check
paths = {
    "gds": f"{arguments.views}/{design}.gds",
    "lef": f"{arguments.views}/{design}.lef",
    "netlist": f"{arguments.views}/{design}.v",
    "spef": f"{arguments.views}/{design}.spef",
}
for corner in arguments.corners:
    paths[f"liberty {corner}"] = f"{arguments.views}/{design}_{corner}.lib"
for mode in arguments.modes:
    paths[f"sdc {mode}"] = f"{arguments.views}/{design}_{mode}.sdc"
paths = {view: path for view, path in paths.items() if view.split()[0] in arguments.only}
missing = [f"{path} is missing or empty" for path in paths.values()
           if not os.path.isfile(path) or not os.path.getsize(path)]
check("files", missing, f"{len(paths)} views in {arguments.views}")
if missing:
    sys.exit(1)

# Read the database's outline and ports
print(f"reading {arguments.database}", flush=True)
db = odb.dbDatabase.create()
if odb.read_db(db, arguments.database) is None or db.getChip() is None:
    report("FAIL", "database", f"cannot read {arguments.database}")
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
origin = (die.xMin(), die.yMin())
outline = kdb.Region(kdb.Polygon([kdb.Point(p.getX() - origin[0], p.getY() - origin[1])
                                  for p in block.getDieAreaPolygon().getPoints()]))
ports = {}
supplies = set()
for bterm in block.getBTerms():
    if bterm.getNet() is not None and bterm.getNet().getSigType() in ("POWER", "GROUND"):
        supplies.add(bterm.getName())
    else:
        ports[bterm.getName()] = bterm.getIoType()
signals = set(ports)
print(f"database: die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {len(ports)} signal ports, "
      f"{len(supplies)} supply ports", flush=True)


def um(value):
    return f"{value / dbu:.3f}"


# Abstract: size, L-shaped obstructions and pins against the database
def check_lef(path):
    lef_db = odb.dbDatabase.create()
    odb.read_lef(lef_db, arguments.tech_lef)
    library = odb.read_lef(lef_db, path)
    master = library.findMaster(design) if library is not None else None
    if master is None:
        report("FAIL", "lef", f"{path} has no macro {design}")
        return
    scale = dbu / lef_db.getTech().getDbUnitsPerMicron()

    def box_of(box):
        return kdb.Box(round(box.xMin() * scale), round(box.yMin() * scale), round(box.xMax() * scale), round(box.yMax() * scale))

    size = (round(master.getWidth() * scale), round(master.getHeight() * scale))
    check("lef size", [] if size == (die.dx(), die.dy()) else
          [f"SIZE {um(size[0])} x {um(size[1])} um, die {um(die.dx())} x {um(die.dy())} um"],
          f"{um(die.dx())} x {um(die.dy())} um")

    obstructions = {}
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            obstructions.setdefault(box.getTechLayer().getName(), kdb.Region()).insert(box_of(box))
    used = {box.getTechLayer().getName() for net in block.getNets() for swire in net.getSWires()
            for box in swire.getWires() if box.getTechLayer() is not None}
    used |= {box.getTechLayer().getName() for bterm in block.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    failures = [f"{layer} carries the block's wires but is not blocked" for layer in sorted(used - set(obstructions))]
    for layer, region in sorted(obstructions.items()):
        if not (region - outline).is_empty():
            failures.append(f"{layer} is blocked outside the outline, over {(region - outline).area() / dbu / dbu:.1f} um2")
        if not (outline - region).is_empty():
            failures.append(f"{layer} leaves {(outline - region).area() / dbu / dbu:.1f} um2 of the outline free")
    check("lef outline", failures, f"{' '.join(sorted(obstructions))} blocked exactly over the outline, "
          f"{outline.area() / dbu / dbu:.1f} um2 of the {um(die.dx())} um box")

    # Compare each pin's shapes with the database's, and keep them on the outline's edge
    shapes = {}
    lef_directions = {}
    for mterm in master.getMTerms():
        shapes[mterm.getName()] = {(box.getTechLayer().getName(), box_of(box))
                                   for mpin in mterm.getMPins() for box in mpin.getGeometry()}
        lef_directions[mterm.getName()] = mterm.getIoType()
    failures = compare(set(shapes), signals | supplies, "LEF")
    failures += directions(lef_directions, "LEF")
    edges = outline.edges()
    for name in sorted(signals & set(shapes)):
        placed = {(box.getTechLayer().getName(), kdb.Box(box.xMin() - origin[0], box.yMin() - origin[1],
                                                          box.xMax() - origin[0], box.yMax() - origin[1]))
                  for bpin in block.findBTerm(name).getBPins() for box in bpin.getBoxes()}
        if placed != shapes[name]:
            failures.append(f"{name} has other shapes in the LEF than in the database")
        for layer, box in shapes[name]:
            region = kdb.Region(box)
            if not (region - outline).is_empty() or region.interacting(edges).is_empty():
                failures.append(f"{name} on {layer} is not inside the outline at its edge")
    check("lef pins", failures, f"{len(shapes)} pins ({len(supplies)} supplies), names, directions and shapes "
          "as in the database")


# Netlist: ports, directions, and no fill or taps
def check_netlist(path):
    netlist = Netlist(path)
    found = {bit: netlist.directions[name].upper() for name in netlist.ports for bit in netlist.bits(name)}
    failures = [] if netlist.name == design else [f"module {netlist.name}, not {design}"]
    failures += compare(set(found), signals, "netlist")
    failures += directions(found, "netlist")
    failures += [f"{cell} is in the netlist" for cell in sorted({i.cell for i in netlist.instances if PHYSICAL.match(i.cell)})]
    placed = sum(1 for inst in block.getInsts() if not PHYSICAL.match(inst.getMaster().getName()))
    if len(netlist.instances) != placed:
        failures.append(f"{len(netlist.instances)} instances, the database has {placed} without fill and taps")
    check("netlist", failures, f"{len(found)} ports and {len(netlist.instances)} instances as in the database")


# Read Liberty groups line by line, as write_timing_model writes them
def read_liberty(path):
    root = {"kind": "library", "name": "", "attributes": {}, "children": []}
    stack = [root]
    for line in open(path):
        group = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        simple = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;?\s*$", line)
        table = re.match(r"\s*(\w+)\s*\(\s*\"([^\"]*)\"\s*\)", line)
        if group:
            child = {"kind": group.group(1), "name": group.group(2), "attributes": {}, "children": []}
            stack[-1]["children"].append(child)
            stack.append(child)
        elif line.strip() == "}":
            stack.pop()
        elif simple:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip()
        elif table:
            stack[-1]["attributes"][table.group(1)] = [float(value) for value in table.group(2).split(",")]
    return root


def pins_of(group, inherited=None):
    for child in group["children"]:
        if child["kind"] == "bus":
            yield from pins_of(child, child["attributes"].get("direction"))
        elif child["kind"] == "pin":
            yield child, child["attributes"].get("direction", inherited)


def value_at(table, load):
    index = table["attributes"].get("index_1")
    values = table["attributes"]["values"]
    if not index:
        return values[0]
    i = 0
    while i < len(index) - 2 and load > index[i + 1]:
        i += 1
    return values[i] + (values[i + 1] - values[i]) * (load - index[i]) / (index[i + 1] - index[i])


# Liberty: read by the timer, then cell, pins and directions at each corner, and the same arcs
# at every corner
def check_liberty():
    views = {}
    timer = openroad.Tech()
    for corner in arguments.corners:
        timer.readLiberty(paths[f"liberty {corner}"])
        libraries = read_liberty(paths[f"liberty {corner}"])["children"]
        cells = [child for library in libraries for child in library["children"] if child["kind"] == "cell"]
        failures = [] if [cell["name"] for cell in cells] == [design] else \
            [f"cells {[cell['name'] for cell in cells]}, not {design} alone"]
        arcs = {}
        found = {}
        clocks = []
        for cell in cells:
            for pin, direction in pins_of(cell):
                found[pin["name"]] = (direction or "").upper()
                if pin["attributes"].get("clock") == "true":
                    clocks.append(pin["name"])
                for timing in (child for child in pin["children"] if child["kind"] == "timing"):
                    key = (pin["name"], timing["attributes"].get("related_pin", ""), timing["attributes"].get("timing_type", ""))
                    arcs[key] = {table["kind"]: table for table in timing["children"]}
        failures += compare(set(found), signals, f"{corner} Liberty")
        failures += directions(found, f"{corner} Liberty")
        pg_pins = {child["name"] for cell in cells for child in cell["children"] if child["kind"] == "pg_pin"}
        failures += [f"{name} is no pg_pin in the {corner} Liberty" for name in sorted(supplies - pg_pins)]
        if not clocks:
            failures.append("no clock pin")
        area = sum(float(cell["attributes"].get("area", 0)) for cell in cells)
        if abs(area - outline.area() / dbu / dbu) > 0.001:
            failures.append(f"area {area:.3f} um2, the outline has {outline.area() / dbu / dbu:.3f} um2")
        kinds = {}
        for _, _, kind in arcs:
            kinds[kind] = kinds.get(kind, 0) + 1
        check(f"liberty {corner}", failures, f"{area:.1f} um2, {len(found)} pins, {len(pg_pins)} pg_pins, clock {' '.join(clocks)}, {len(arcs)} arcs "
              f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
        views[corner] = arcs

        # Print the clock insertion and the arcs of the named ports
        for (pin, related, kind), tables in sorted(arcs.items()):
            if kind.endswith("clock_tree_path"):
                print(f"[views] {corner} {pin} {kind}: rise {value_at(tables['cell_rise'], 0):.1f} ps, "
                      f"fall {value_at(tables['cell_fall'], 0):.1f} ps")
        for port in arguments.ports:
            for (pin, related, kind), tables in sorted(arcs.items()):
                if pin != port:
                    continue
                if kind.startswith(("setup", "hold")):
                    print(f"[views] {corner} {pin} {kind} to {related}: rise {value_at(tables['rise_constraint'], 0):.1f} ps, "
                          f"fall {value_at(tables['fall_constraint'], 0):.1f} ps")
                elif "cell_rise" in tables:
                    print(f"[views] {corner} {pin} {kind} from {related} at {arguments.load:g} fF: "
                          f"rise {value_at(tables['cell_rise'], arguments.load):.1f} ps, "
                          f"fall {value_at(tables['cell_fall'], arguments.load):.1f} ps")

    first = arguments.corners[0]
    failures = [] if views[first] else ["no arcs"]
    for corner in arguments.corners[1:]:
        for one, other in ((first, corner), (corner, first)):
            failures += [f"{pin} {kind} to {related} is in the {one} view only"
                         for pin, related, kind in sorted(set(views[one]) - set(views[other]))]
    check("liberty corners", failures, f"{len(views[first])} arcs alike in {' and '.join(arguments.corners)}")


# Parasitics: design, ports and nets
def check_spef(path):
    names = {}
    found = {}
    spef_design = None
    section = None
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
            elif nets or not line.strip():
                continue
            elif line.startswith("*DESIGN "):
                spef_design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "names" and re.match(r"\*\d+\s", line):
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif section == "ports" and (not line.startswith("*") or line.split()[0] in names):
                name, direction = line.split()[:2]
                found[names.get(name, name).replace("\\", "")] = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}[direction]
            elif line.startswith("*"):
                section = None
    signal_nets = sum(1 for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
    failures = [] if spef_design == design else [f"design {spef_design}, not {design}"]
    failures += compare(set(found), signals, "SPEF")
    failures += directions(found, "SPEF")
    if not nets:
        failures.append("no nets")
    check("spef", failures, f"{len(found)} ports, {nets} nets of the database's {signal_nets} signal nets")


# Layout: one top cell, its outline on the die-area layer
def check_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        check("gds", [f"top cells {tops}, not {design} alone"], "")
        return
    top = layout.cell(design)
    to_database = kdb.ICplxTrans(layout.dbu * dbu, 0, False, -origin[0], -origin[1])
    drawn = kdb.Region(top.shapes(layout.layer(235, 0))).merged().transformed(to_database)
    failures = []
    if not (drawn ^ outline).is_empty():
        failures.append(f"the die-area layer 235/0 differs from the database's outline over "
                        f"{(drawn ^ outline).area() / dbu / dbu:.1f} um2")
    box = top.bbox().transformed(to_database)
    if (box.width(), box.height()) != (die.dx(), die.dy()):
        failures.append(f"bounding box {um(box.width())} x {um(box.height())} um")
    check("gds", failures, f"top cell {design}, {len(list(layout.each_cell()))} cells, outline on 235/0 as in the database")


# Constraints: every port pattern matches a pin
def check_sdc():
    failures = []
    for mode in arguments.modes:
        text = open(paths[f"sdc {mode}"]).read()
        patterns = []
        for match in re.finditer(r"get_ports\s+(\{[^}]*\}|[^\]\s]+)", text):
            patterns += match.group(1).strip("{}").split()
        for pattern in patterns:
            expression = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")
            if not any(expression.match(name) for name in signals):
                failures.append(f"{mode}: get_ports {pattern} matches no pin")
    check("sdc", failures, f"every get_ports pattern of {' and '.join(arguments.modes)} matches a pin")


for view in VIEWS:
    if view not in arguments.only:
        continue
    print(f"checking {view}", flush=True)
    if view == "lef":
        check_lef(paths["lef"])
    elif view == "netlist":
        check_netlist(paths["netlist"])
    elif view == "liberty":
        check_liberty()
    elif view == "spef":
        check_spef(paths["spef"])
    elif view == "gds":
        check_gds(paths["gds"])
    elif view == "sdc":
        check_sdc()

failed = results.count("FAIL")
print(f"check_views: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
