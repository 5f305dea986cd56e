#!/usr/bin/env python3
"""GDS stream-out"""
import glob
import os
import re
import sys

import klayout.db as kdb

platform = os.environ["FLOW_PLATFORM"]
out = os.environ["FLOW_OUT"]
design = os.environ["FLOW_DESIGN"]
definition = f"{out}/6_final.def"
stream = f"{out}/6_final.gds"

# Write the platform's technology with its LEFs named from the DEF's folder: KLayout
# resolves them there, and a LEF it cannot find costs the GDS its vias with a warning only
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef" for vt in os.environ["FLOW_VT"].split()]
lefs += [f"{platform}/lef/{macro}.lef" for macro in os.environ["FLOW_MACROS"].split()]
relative = [os.path.relpath(os.path.realpath(lef), os.path.realpath(out)) for lef in lefs]
template = open(f"{platform}/KLayout/asap7.lyt").read()
technology_file = f"{out}/klayout.lyt"
with open(technology_file, "w") as technology:
    technology.write(re.sub(r"<lef-files>.*?</lef-files>",
                            "".join(f"<lef-files>{lef}</lef-files>" for lef in relative), template))

technology = kdb.Technology()
technology.load(technology_file)
options = technology.load_layout_options

# Read the routed DEF; its cells are LEF abstracts, to be replaced by the kit's layouts
layout = kdb.Layout()
layout.read(definition, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
if not vias:
    sys.exit(f"{definition} came in without vias; the LEF paths in {technology_file} are wrong")

cell_streams = [f"{platform}/gds/asap7sc7p5t_28_{vt.replace('VT', '')}_220121a.gds" for vt in os.environ["FLOW_VT"].split()]
for name in cell_streams:
    layout.read(name)

# Keep the top cell's tree alone
final = kdb.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# Every cell needs its layout; the SRAMs are abstracts with none
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if cell.name.startswith("fakeram"):
            print(f"[final] {cell.name} has no layout, as the kit ships none")
        else:
            print(f"[final] ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[final] ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} cells without layout or parent")

final.write(stream)
print(f"[final] {stream}: {sum(1 for _ in final.each_cell())} cells, {vias} via cells from the DEF")
