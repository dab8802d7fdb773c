#!/usr/bin/env python3
# MBIST activity twenty times the recorded one

import json
import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for name in ("windows.json", "workload.saif"):
    if not os.path.isfile(os.path.join(source, name)):
        sys.exit(f"power_mbist_heavy: no {name} in {source}, run make check-power first")
    shutil.copy(os.path.join(source, name), os.path.join(target, name))

# Multiply every toggle count of the MBIST run
pattern = re.compile(r"\(TC (\d+)\)")
with open(os.path.join(source, "mbist.saif")) as reader, open(os.path.join(target, "mbist.saif"), "w") as writer:
    for line in reader:
        writer.write(pattern.sub(lambda match: f"(TC {20 * int(match.group(1))})", line))
json.load(open(os.path.join(target, "windows.json")))
print(f"power_mbist_heavy: MBIST toggles multiplied by 20 in {target}/mbist.saif")
