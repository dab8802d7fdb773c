#!/usr/bin/env python3
"""Channel ports timed from its Liberty against its sign-off."""

import argparse
import bisect
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "scan_shift", "scan_capture", "mbist")

# The Liberty leaves out the sign-off's 5% OCV and its port drivers. A port path is at most a
# core period long and its clock tree at most the model's largest latency, so the two may differ
# by 5% of both together, and by 0.08 ns more for the driver's delay and slew.
OCV = 0.05
CORE_PERIOD = 7.1428
DRIVER = 0.08

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--signoff", required=True, help="the sign-off's timing folder")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"handoff_liberty: FAIL: {message}")


# Read the port arcs of one Liberty: setup and hold constraints of inputs, and the delay
# tables of outputs against their load
def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not re.search(rf"cell\s*\(\s*\"?{re.escape(args.cell)}\"?\s*\)", text):
        fail(f"no cell {args.cell} in {path}")
    arcs = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind:
                continue
            kind = kind.group(1)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", group, re.S):
                label, template, content = table.groups()
                values = re.search(r'values\("([^"]+)"\)', content)
                index = re.search(r'index_1\("([^"]+)"\)', content)
                if not values:
                    fail(f"{path}: pin {name}: table {label} has no values")
                tables[label] = ([float(v) for v in index.group(1).split(",")] if index else None,
                                 [float(v) for v in values.group(1).split(",")])
            arcs.setdefault(name, {})[kind] = tables
    if not arcs:
        fail(f"no timing arcs in {path}")
    latency = arcs.get("core_clk", {}).get("max_clock_tree_path")
    if not latency:
        fail(f"{path}: no clock latency of core_clk")
    arcs["latency"] = max(values[0] for index, values in latency.values())
    return arcs


def lookup(table, load):
    index, values = table
    if index is None:
        return values[0]
    if load <= index[0]:
        position = 1
    elif load >= index[-1]:
        position = len(index) - 1
    else:
        position = bisect.bisect_right(index, load)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# Read the sign-off's constraints and port slacks for one mode and corner
def read_signoff(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    facts = {"input": {}, "output": {}, "load": {}, "slack": {}}
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        try:
            if words[0] == "sdc" and words[1] == "create_clock" and words[3] == "core_clk":
                facts["period"] = float(words[5])
            elif words[0] == "sdc" and words[1] == "set_clock_uncertainty":
                facts["setup_uncertainty" if words[2] == "-setup" else "hold_uncertainty"] = float(words[3])
            elif words[0] == "sdc" and words[1] in ("set_input_delay", "set_output_delay"):
                side = "input" if words[1] == "set_input_delay" else "output"
                bound = "max" if "-max" in words else "min"
                facts[side].setdefault(words[-1].removeprefix("ports:"), {})[bound] = float(words[2])
            elif words[0] == "sdc" and words[1] == "set_load":
                facts["load"][words[-1].removeprefix("ports:")] = float(words[3]) / 1000.0
            elif words[0] == "reference" and words[1] == "core_clk":
                facts["reference"] = float(words[3])
            elif words[0] == "slack":
                path_delay, check, slack, end, start = words[1], words[2], float(words[4]), words[5], words[6]
                if check.startswith("output"):
                    key = (end, "max" if path_delay == "max" else "min")
                else:
                    key = (start, path_delay)
                facts["slack"][key] = min(slack, facts["slack"].get(key, slack))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line[:120]}'")
    for name in ("period", "setup_uncertainty", "hold_uncertainty", "reference"):
        if name not in facts:
            fail(f"{path}: no {name}")
    return facts


# Predict each port's worst slack from the Liberty under the sign-off's own constraints
def compare(arcs, facts):
    rows = []
    period = facts["period"]
    reference = facts["reference"]
    for port, delays in facts["input"].items():
        arc = arcs.get(port, {})
        for bound, kind in (("max", "setup_rising"), ("min", "hold_rising")):
            if (port, bound) not in facts["slack"] or bound not in delays:
                continue
            if kind not in arc:
                rows.append((port, bound, None, facts["slack"][(port, bound)]))
                continue
            constraint = max(values[0] for index, values in arc[kind].values())
            if bound == "max":
                predicted = period - facts["setup_uncertainty"] - delays["max"] - reference - constraint
            else:
                predicted = delays["min"] + reference - constraint - facts["hold_uncertainty"]
            rows.append((port, bound, predicted, facts["slack"][(port, bound)]))
    for port, delays in facts["output"].items():
        # A lockup latch launches its port on the falling edge, half a period later
        edge = "rising_edge" if "rising_edge" in arcs.get(port, {}) else "falling_edge"
        arc = arcs.get(port, {}).get(edge)
        offset = 0.0 if edge == "rising_edge" else period / 2
        load = facts["load"].get(port, 0.0)
        for bound in ("max", "min"):
            if (port, bound) not in facts["slack"] or bound not in delays:
                continue
            if arc is None:
                rows.append((port, bound, None, facts["slack"][(port, bound)]))
                continue
            times = [offset + lookup(arc[label], load) for label in ("cell_rise", "cell_fall") if label in arc]
            if bound == "max":
                predicted = period - facts["setup_uncertainty"] - delays["max"] + reference - max(times)
            else:
                predicted = min(times) - reference - facts["hold_uncertainty"] + delays["min"]
            rows.append((port, bound, predicted, facts["slack"][(port, bound)]))
    return rows


report = []
errors = 0
for corner, folder in CORNERS.items():
    arcs = read_liberty(os.path.join(args.lib_dir, f"{args.cell}_{corner}.lib"))
    for mode in MODES:
        path = os.path.join(args.signoff, mode, folder, "sta.tsv")
        facts = read_signoff(path)
        rows = compare(arcs, facts)
        if not rows:
            fail(f"no port slacks compared in {path}")
        tolerance = OCV * (CORE_PERIOD + arcs["latency"]) + DRIVER
        summary = []
        for bound in ("max", "min"):
            chosen = [row for row in rows if row[1] == bound]
            if not chosen:
                continue
            missing = [row[0] for row in chosen if row[2] is None]
            if missing:
                print(f"handoff_liberty: error: {corner} {mode}: no {bound} arc for {missing[:5]}")
                errors += 1
                continue
            differences = [row[2] - row[3] for row in chosen]
            largest = max(range(len(chosen)), key=lambda i: abs(differences[i]))
            worst_model = min(row[2] for row in chosen)
            worst_signoff = min(row[3] for row in chosen)
            over = [row[0] for row, difference in zip(chosen, differences) if abs(difference) > tolerance]
            check = "setup" if bound == "max" else "hold"
            line = (f"{corner:4} {mode:12} {check:5} ports {len(chosen):3}  worst slack Liberty {worst_model:7.3f}"
                    f"  sign-off {worst_signoff:7.3f}  largest difference {differences[largest]:+.3f}"
                    f" ({chosen[largest][0]})  mean {sum(differences) / len(differences):+.3f}")
            line += f"  tolerance {tolerance:.3f}"
            summary.append(line)
            print(f"handoff_liberty: {line}")
            if over:
                print(f"handoff_liberty: error: {corner} {mode} {check}: {len(over)} ports differ by more than"
                      f" {tolerance:.3f} ns, first {over[:5]}")
                errors += 1
        report += summary

with open(args.out, "w") as handle:
    handle.write("# Liberty against sign-off: worst port slack and largest difference (ns)\n")
    handle.write("\n".join(report) + "\n")
if errors:
    fail(f"{errors} errors")
print(f"handoff_liberty: PASS, summary in {args.out}")
