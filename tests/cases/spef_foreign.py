#!/usr/bin/env python3
# SPEF of another database: one net of the channel's parasitics renamed

import os
import re
import sys

inputs, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
listing = dict(line.rstrip("\n").split(" ", 1) for line in open(inputs) if " " in line.rstrip("\n"))
for corner in ("slow", "fast", "typ"):
    spef = listing.get(f"spef_{corner}", "")
    if not spef:
        continue
    copy = os.path.join(target, f"foreign_{corner}.spef")
    renamed = None
    with open(spef) as reader, open(copy, "w") as writer:
        in_map = False
        for line in reader:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and renamed is None:
                match = re.match(r"^(\*\d+) (\S+)$", line.rstrip("\n"))
                if match:
                    renamed = match.group(2)
                    line = f"{match.group(1)} {renamed}_elsewhere\n"
            writer.write(line)
    if renamed is None:
        sys.exit(f"spef_foreign: no name map in {spef}")
    listing[f"spef_{corner}"] = copy
    print(f"spef_foreign: {renamed} renamed in {copy}")
if not any(listing.get(f"spef_{corner}") for corner in ("slow", "fast")):
    sys.exit(f"spef_foreign: {inputs} lists no SPEF")
with open(os.path.join(target, "inputs.txt"), "w") as writer:
    for key, value in listing.items():
        writer.write(f"{key} {value}\n")
