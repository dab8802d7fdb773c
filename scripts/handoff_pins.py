#!/usr/bin/env python3
"""Abstract pins against the stream's pin shapes."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", dest="map_file", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"handoff_pins: {args.top}: FAIL: {message}")


# Read the pin and label layers of the kit's map
pin_layers = {}
label_layers = {}
try:
    with open(args.map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[1] == "PIN,LEFPIN":
                pin_layers[words[0]] = (int(words[2]), int(words[3]))
            elif len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
                label_layers[words[1][:-4]] = (int(words[2]), int(words[3]))
except OSError as error:
    fail(f"cannot read {args.map_file}: {error}")
if not pin_layers or not label_layers:
    fail(f"no pin layers in {args.map_file}")

# Read the abstract's pin shapes in database units
dbu = 0.001
size = None
pins = {}
try:
    lines = open(args.lef).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.lef}: {error}")
pin = None
layer = None
in_obs = False
for number, line in enumerate(lines, 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (round(float(words[1]) / dbu), round(float(words[3]) / dbu))
    elif words[0] == "PIN":
        pin = words[1]
        pins[pin] = []
    elif words[0] == "OBS":
        in_obs = True
    elif words[0] == "LAYER" and pin is not None:
        layer = words[1]
    elif words[0] == "RECT" and pin is not None and not in_obs:
        try:
            box = db.Box(*(round(float(value) / dbu) for value in words[1:5]))
        except (ValueError, TypeError):
            fail(f"{args.lef}:{number}: cannot read '{line.strip()}'")
        pins[pin].append((layer, box))
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None
        layer = None
    elif words[0] == "END" and len(words) == 1 and in_obs:
        in_obs = False
if not pins or size is None:
    fail(f"no pins or no size in {args.lef}")

# Read the stream's top cell
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")
print(f"handoff_pins: {args.top}: {len(pins)} pins in {args.lef}, stream {args.gds}")
bounds = top.bbox()
if bounds.width() < size[0] or bounds.height() < size[1]:
    fail(f"stream is {bounds.width() * dbu} x {bounds.height() * dbu} um, the abstract {size[0] * dbu} x {size[1] * dbu} um")


# Collect the pin shapes and labels of the top cell on each layer
def shapes_on(layer_pair, texts):
    index = layout.find_layer(*layer_pair)
    if index is None:
        return []
    found = []
    for shape in top.shapes(index).each():
        if texts and shape.is_text():
            found.append((shape.text_string, shape.text.trans.disp))
        elif not texts and not shape.is_text():
            found.append(shape.bbox())
    return found


stream_pins = {name: shapes_on(pair, False) for name, pair in pin_layers.items()}
stream_labels = {name: shapes_on(pair, True) for name, pair in label_layers.items()}

# Each abstract shape must be a stream pin shape on its layer, with the pin's label inside it
errors = 0
matched = 0
for name, shapes in sorted(pins.items()):
    if not shapes:
        print(f"handoff_pins: error: pin {name} has no shape")
        errors += 1
    for layer, box in shapes:
        if layer not in pin_layers:
            print(f"handoff_pins: error: pin {name} is on {layer}, which has no pin layer")
            errors += 1
            continue
        if not any(shape == box or shape.contains(box.p1) and shape.contains(box.p2) for shape in stream_pins[layer]):
            print(f"handoff_pins: error: pin {name} on {layer} at {box.to_dtype(dbu)} has no pin shape in the stream")
            errors += 1
            continue
        matched += 1
    labelled = [(layer, point) for layer, box in shapes for text, point in stream_labels.get(layer, [])
                if text == name and box.contains(point)]
    if shapes and not labelled:
        print(f"handoff_pins: error: pin {name} has no label on its shapes")
        errors += 1

# Every label in the stream must name a pin of the abstract
for layer, labels in stream_labels.items():
    for text, point in labels:
        if text not in pins:
            print(f"handoff_pins: error: stream label {text} on {layer} is no pin of the abstract")
            errors += 1

print(f"handoff_pins: {args.top}: {matched} abstract shapes found in the stream, {errors} errors")
if errors:
    fail(f"{errors} errors")
print(f"handoff_pins: {args.top}: PASS")
