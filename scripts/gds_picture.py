#!/usr/bin/env python3
"""Draw a stream, with every merged block, into a small PNG."""

import os
import sys

import klayout.lay as lay

stream, picture = sys.argv[1], sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "800"))
# GDS layer and datatype of Metal3, Metal5, TopMetal1 and TopMetal2 drawing
shown = {(30, 0), (67, 0), (126, 0), (134, 0)}

view = lay.LayoutView()
view.load_layout(stream, True)
view.max_hier()
view.load_layer_props(os.path.join(os.environ["KIT_PLATFORM"], "sg13g2.lyp"))
view.add_missing_layers()

# Show the upper metals, which draw the blocks, the SRAMs and the grid
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
    view.set_config(key, value)

# Keep the die's aspect in the picture
box = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"picture {picture} {width} x {height}")
