#!/usr/bin/env python3
"""Print the RTL files of a design description, with its patterns expanded."""

import glob
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
files = []
for pattern in design.get("files") or []:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"{sys.argv[1]}: no file matches {pattern}")
    files += matches
if not files:
    sys.exit(f"{sys.argv[1]}: no RTL files listed")
print(" ".join(files))
