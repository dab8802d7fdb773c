#!/usr/bin/env python3
"""Pack one level's hand-off views."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "scan_shift", "scan_capture", "mbist")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--level", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--supply", nargs=2, metavar=("LAYER", "PORTS"), required=True)
parser.add_argument("--runs", nargs="*", default=[])
args = parser.parse_args()
level = args.level


def fail(message):
    sys.exit(f"handoff_pack: {level}: FAIL: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# List the views and where each comes from
views_dir = os.path.join(args.build, "views")
database = os.path.join(args.build, f"{level}.odb")
views = [("GDS", f"{level}.gds", os.path.join(args.build, f"{level}.gds"), "gds"),
         ("LEF", f"{level}.lef", os.path.join(views_dir, f"{level}.lef"), "views"),
         ("Netlist", f"{level}.v", os.path.join(views_dir, f"{level}.v"), "views"),
         ("Netlist, physical", f"{level}_physical.v", os.path.join(args.out, f"{level}_physical.v"), "handoff")]
views += [("Liberty", f"{level}_{c}.lib", os.path.join(views_dir, f"{level}_{c}.lib"), "views") for c in CORNERS]
views += [("SPEF", f"{level}_{c}.spef", os.path.join(views_dir, f"{level}_{c}.spef"), "views") for c in CORNERS]
views += [("SDC", f"{level}_{m}.sdc", os.path.join(views_dir, f"{level}_{m}.sdc"), "views") for m in MODES]

# Refuse views older than the database they must come from
if not os.path.isfile(database):
    fail(f"no final database {database}")
database_time = os.path.getmtime(database)
for kind, name, source, target in views:
    if not os.path.isfile(source):
        fail(f"no {kind} view {source} (make {target})")
    if target == "views" and os.path.getmtime(source) < database_time:
        fail(f"{source} is older than {database}")
print(f"handoff_pack: {level}: {len(views)} views of {database}")


# Read the abstract into pins with their ports
def read_lef(path):
    pins = {}
    pin = None
    ports = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = {"direction": None, "use": None, "ports": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                ports = {"layers": set(), "rects": 0}
                pin["ports"].append(ports)
            elif ports is not None and words[0] == "LAYER":
                ports["layers"].add(words[1])
            elif ports is not None and words[0] == "RECT":
                ports["rects"] += 1
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
                ports = None
    return pins


os.makedirs(args.out, exist_ok=True)
lef_source = os.path.join(views_dir, f"{level}.lef")
pins = read_lef(lef_source)
if not pins:
    fail(f"{lef_source} has no pins")
for name, pin in pins.items():
    if not pin["ports"] or not all(port["rects"] for port in pin["ports"]):
        fail(f"pin {name} of {lef_source} has a port without a shape")

# Check the supply pins against the level's grid
layer, count = args.supply[0], int(args.supply[1])
for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = pins.get(rail)
    if pin is None or pin["use"] != use:
        fail(f"no {use} pin {rail} in {lef_source}")
    layers = set().union(*(port["layers"] for port in pin["ports"]))
    if layers != {layer}:
        fail(f"{rail} is on {sorted(layers)}, not on {layer}")
    if count and len(pin["ports"]) != count:
        fail(f"{rail} has {len(pin['ports'])} ports, not {count}")
    print(f"handoff_pack: {level}: {rail} has {len(pin['ports'])} ports on {layer}")

# Write the abstract with both supplies as INOUT, since the grid writes the top's taps as inputs
text = open(lef_source).read()
for rail in ("VDD", "VSS"):
    text, changed = re.subn(rf"(  PIN {rail}\n    DIRECTION )\w+ ;", r"\1INOUT ;", text)
    if changed != 1:
        fail(f"cannot set the direction of {rail}")
with open(os.path.join(args.out, f"{level}.lef"), "w") as handle:
    handle.write(text)

# Copy the other views
for kind, name, source, target in views:
    destination = os.path.join(args.out, name)
    if name.endswith(".lef") or os.path.abspath(source) == os.path.abspath(destination):
        continue
    shutil.copyfile(source, destination)
print(f"handoff_pack: {level}: copied into {args.out}")


# Find the run that judged the database, from the sign-off report that hashed it
database_hash = sha256(database)
runs = dict(item.split("=", 1) for item in args.runs)
report_path = os.path.join("build", "signoff", level, "report.json")
judged = None
if os.path.isfile(report_path):
    report = json.load(open(report_path))
    if report.get("inputs", {}).get(os.path.join("build", level, f"{level}.odb")) == database_hash:
        judged = report.get("verdict")
commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"],
                        capture_output=True, text=True).stdout.strip()
if not commit:
    fail("cannot read the commit")

manifest = {
    "level": level,
    "database": database,
    "database_sha256": database_hash,
    "database_time": datetime.datetime.fromtimestamp(database_time, datetime.timezone.utc).isoformat(timespec="seconds"),
    "run": runs.get(level),
    "signoff_verdict": judged,
    "commit": commit,
    "views": [],
}
for kind, name, source, target in views:
    path = os.path.join(args.out, name)
    manifest["views"].append({"kind": kind, "file": name, "target": target, "source": source,
                              "bytes": os.path.getsize(path), "sha256": sha256(path)})
with open(os.path.join(args.out, "manifest.json"), "w") as handle:
    json.dump(manifest, handle, indent=1)
print(f"handoff_pack: {level}: run {manifest['run']}, sign-off verdict {judged}, commit {commit}")
print(f"handoff_pack: {level}: wrote {os.path.join(args.out, 'manifest.json')}")
