#!/usr/bin/env python3
"""Layout picture"""
import glob
import os
import sys

import klayout.db as kdb
import klayout.lay as lay

platform = os.environ["FLOW_PLATFORM"]
definition, picture = sys.argv[1], sys.argv[2]

# Read the DEF with the kit's LEFs
options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [
    f"{platform}/lef/{macro}.lef" for macro in os.environ["FLOW_MACROS"].split()]
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef
view = lay.LayoutView()
view.load_layout(definition, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Fill the macros on a layer of their own
macro_layer = layout.layer(100, 0, "MACRO")
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        top.shapes(macro_layer).insert(instance.bbox())

# Show macros, cell outlines, grid straps and pins
view.clear_layers()
for source, color, pattern in (
        ("31/0", 0x9a9a9a, 1),
        ("100/0", 0x3060c0, 0),
        ("20/0", 0xd08030, 1),
        ("26/0", 0x40a040, 9),
        ("28/0", 0xc04040, 9),
        ("18/2", 0x000000, 0), ("20/2", 0x000000, 0), ("22/2", 0x000000, 0), ("24/2", 0x000000, 0)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1600)
print(f"[place] layout picture {picture}")
