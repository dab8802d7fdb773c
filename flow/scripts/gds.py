#!/usr/bin/env python3
"""Stream a routed DEF out to GDS with the kit's cell layouts."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--map", dest="map_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with every LEF named by its absolute path, because the kit's technology file
# finds LEFs relative to the DEF's folder and would drop the vias with only a warning
print(f"gds: reading {args.def_file}")
technology = db.Technology()
technology.load(os.path.abspath(args.lyt))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(args.map_file)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Empty the abstract cells, keep the vias, and load the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
drawn = set()
for path in args.gds:
    print(f"gds: merging {path}")
    layout.read(path)
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}

# Copy the design's tree alone into the stream
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(args.top)
stream_top.copy_tree(top)

# Fail on a cell that no library draws or a cell outside the tree. Some kit cells are empty
# in the kit's own GDS, and those pass.
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name not in drawn:
        print(f"gds: error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: error: cell {cell.name} is not placed in {args.top}")
        errors += 1

# Check that every port has a pin shape and a label
pin_layers = {}
label_layers = {}
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.datatype == 2:
        pin_layers[info.layer] = index
    if info.datatype == 25:
        label_layers[info.layer] = index
labels = set()
for layer, index in label_layers.items():
    for shape in stream_top.shapes(index).each():
        if shape.is_text():
            labels.add(shape.text_string)
pins = sum(1 for index in pin_layers.values() for shape in stream_top.shapes(index).each() if not shape.is_text())
with open(args.def_file) as handle:
    text = handle.read()
section = text.partition("\nPINS ")[2].partition("\nEND PINS")[0]
ports = {line.split()[1].replace("\\", "") for line in section.splitlines() if line.strip().startswith("- ")}
missing = sorted(port for port in ports if port not in labels)
print(f"gds: {len(ports)} ports, {pins} pin shapes, {len(labels)} labels at the top")
if not ports or pins < len(ports) or missing:
    print(f"gds: error: {len(missing)} ports have no label, for example {missing[:5]}")
    errors += 1

if errors:
    sys.exit(f"gds: {errors} errors, {args.out} not written")
# Write no dates into the library and cell headers, so that the same DEF always gives the same bytes
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
stream.write(args.out, options)
print(f"gds: wrote {args.out}")
