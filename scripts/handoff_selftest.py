#!/usr/bin/env python3
"""Read-back checks on bad and missing views."""

import os
import re
import shutil
import subprocess
import sys

handoff = os.environ.get("HANDOFF", "build/handoff")
make = os.environ.get("MAKE", "make").split()
work = os.path.join(handoff, "selftest")
levels = ("pat_channel", "vortex_pat")


# Make a copy of the packed views, linking every file but the one to be spoiled
def prepare(case, spoil=None, remove=None):
    folder = os.path.join(work, case)
    shutil.rmtree(folder, ignore_errors=True)
    for level in levels:
        os.makedirs(os.path.join(folder, level))
        for name in os.listdir(os.path.join(handoff, level)):
            source = os.path.abspath(os.path.join(handoff, level, name))
            target = os.path.join(folder, level, name)
            relative = f"{level}/{name}"
            if relative == remove:
                continue
            if spoil and relative == spoil[0]:
                text = open(source).read()
                spoiled, count = re.subn(spoil[1], spoil[2], text, count=1)
                if count != 1:
                    sys.exit(f"handoff_selftest: FAIL: {case}: the pattern to spoil is not in {relative}")
                with open(target, "w") as handle:
                    handle.write(spoiled)
            else:
                os.symlink(source, target)
    return folder


# Run one check and require it to fail for the expected reason
def expect_failure(case, target, folder, reason, extra=()):
    print(f"handoff_selftest: {case}: make {target}")
    result = subprocess.run(make + ["--no-print-directory", target, f"HANDOFF={folder}", *extra],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "check.log"), "w") as handle:
        handle.write(output)
    if result.returncode == 0:
        print(f"handoff_selftest: error: {case}: the check passed")
        return 1
    if not re.search(reason, output):
        print(f"handoff_selftest: error: {case}: the check failed without '{reason}'")
        return 1
    line = next(line for line in output.splitlines() if re.search(reason, line))
    print(f"handoff_selftest: {case}: failed as expected: {line.strip()}")
    return 0


for level in levels:
    if not os.path.isdir(os.path.join(handoff, level)):
        sys.exit(f"handoff_selftest: FAIL: no packed views in {handoff}/{level} (make handoff)")
errors = 0

# Link: a channel pin renamed in the abstract, and a missing netlist
folder = prepare("link_pin", ("pat_channel/pat_channel.lef", r"(?s)PIN obs_valid\n(.*?)END obs_valid",
                              r"PIN obs_valid_renamed\n\1END obs_valid_renamed"))
errors += expect_failure("link_pin", "handoff-check-link", folder, r"handoff_link: FAIL")
folder = prepare("link_missing", remove="vortex_pat/vortex_pat.v")
errors += expect_failure("link_missing", "handoff-check-link", folder, r"handoff_link: FAIL: no file")

# Pins: one pin of the channel moved by 1 um in the abstract, and a missing stream
folder = prepare("pins_moved", ("pat_channel/pat_channel.lef",
                                r"(PIN core_clk\n(?:.*\n)*?\s+RECT\s+)0 ", r"\g<1>1 "))
errors += expect_failure("pins_moved", "handoff-check-pins", folder, r"core_clk .*has no pin shape")
folder = prepare("pins_missing", remove="pat_channel/pat_channel.gds")
errors += expect_failure("pins_missing", "handoff-check-pins", folder, r"handoff_pins: .*FAIL: cannot read")

# Liberty: one input's setup constraints made 20 ps smaller at the slow corner, which makes the model
# 20 ps optimistic at that port, and a missing sign-off folder
folder = prepare("liberty_setup", ("pat_channel/pat_channel_slow.lib",
                                   r'(pin\("code_chip"\)(?:.*\n)*?\s+timing_type : setup_rising;\n\s+rise_constraint\(scalar\) \{\n\s+values\(")(-?[0-9.]+)("\);\n\s+\}\n\s+fall_constraint\(scalar\) \{\n\s+values\(")(-?[0-9.]+)',
                                   lambda match: f"{match.group(1)}{float(match.group(2)) - 0.020:.5f}{match.group(3)}"
                                                 f"{float(match.group(4)) - 0.020:.5f}"))
errors += expect_failure("liberty_setup", "handoff-check-liberty", folder, r"code_chip.*optimistic by more than|optimistic by more than.*code_chip")
folder = prepare("liberty_missing")
errors += expect_failure("liberty_missing", "handoff-check-liberty", folder, r"handoff_liberty: FAIL: cannot read",
                         (f"HANDOFF_SIGNOFF_CHANNEL={os.path.join(folder, 'none')}",))

if errors:
    sys.exit(f"handoff_selftest: FAIL: {errors} checks did not fail as expected")
print("handoff_selftest: PASS, every check failed on its bad input")
