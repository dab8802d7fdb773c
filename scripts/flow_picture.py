#!/usr/bin/env python3
"""Draw a placed layout from its DEF into a small PNG."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "800"))
shown = os.environ.get("PICTURE_LAYERS", "Metal1 Metal3 Metal5 TopMetal1 OUTLINE TopMetal1.LEFOBS").split()

# Read the DEF over the LEF views, drawing every cell from its LEF
technology = db.Technology()
technology.load(os.environ["KIT_LYT"])
options = technology.load_layout_options
config = options.lefdef_config
lefs = [os.environ["KIT_TECH_LEF"], os.environ["KIT_CELL_LEF"]]
lefs += os.environ.get("MACRO_LEFS", "").split() + os.environ.get("BLOCK_LEFS", "").split()
# Name every LEF absolutely, since the reader takes relative paths from the DEF's folder
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.map_file = os.path.join(os.environ["KIT_PLATFORM"], "sg13g2.map")

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.load_layer_props(os.path.join(os.environ["KIT_PLATFORM"], "sg13g2.lyp"))
view.add_missing_layers()

# Show only the layers that tell the floorplan
for layer in view.each_layer():
    label = (layer.name or "") + " " + layer.source
    obstruction = "LEFOBS" in label
    layer.visible = any(label.startswith(prefix) or f" {prefix}" in label for prefix in shown) \
        and "LABEL" not in label and "FILL" not in label \
        and (not obstruction or any(prefix.endswith("LEFOBS") and prefix in label for prefix in shown))
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("inst-visible", "false"), ("ghost-cells-visible", "false")):
    view.set_config(key, value)

# Keep the die's aspect in the picture
cell = view.active_cellview().layout().top_cell()
box = cell.dbbox()
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"picture {picture} {width} x {height}")
