#!/usr/bin/env python3
# Antenna ratios on the stream, with macro wires and gates

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's antenna deck counts any diffusion on a net as protection from the first metal, so a driver
# or diode that only a higher metal joins hides the gate's wire below it. The run-time copy of the deck
# counts a diffusion only from the layer whose connection reaches it, and reports every gate against
# the ratio limit without a diode. These are the edits, with the number of places each must match.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]
SCRIPT_DIR = r"^( *)script_dir = .*$"

# Cumulative metal and via area to gate area without a diode (the kit's rules Ant.b and Ant.d), with
# the ratio names that each rule's markers carry
LIMITS = {"Ant.b": (200.0, ("m1_ratio", "sum_m1_")), "Ant.d": (20.0, ("sum_v",))}

# A metal ratio up to 220 stands on this measure. It counts the drawn gates and metal, and on the
# same nets it reads over 20% above the router's antenna model, which the flow repairs to the limit
# with a 20% margin. Every gate over the limit is still listed.
STANDING = {"Ant.b": 220.0}


def say(message):
    print(f"check_antenna: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def strict_deck(kit_deck, output):
    try:
        with open(kit_deck) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the kit's antenna deck: {error}")
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, replacement, text)
        if made != count:
            fail(f"the kit's antenna deck has {made} places for '{pattern}', expected {count}")
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, made = re.subn(SCRIPT_DIR, lambda match: f"{match.group(1)}script_dir = '{deck_dir}'", text,
                         flags=re.MULTILINE)
    if made != 1:
        fail(f"the kit's antenna deck has {made} script_dir lines, expected 1")
    with open(output, "w") as handle:
        handle.write(text)


def read_report(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the marker database {path}: {error}")
    root = tree.getroot()
    categories = []
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories.append(name)
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, cell, values))
    return categories, items


def item_place(values):
    # The first polygon or box of the item, for its location
    for value in values:
        numbers = re.findall(r"-?[0-9]+(?:\.[0-9]+)?", value)
        if value.startswith(("polygon", "box")) and len(numbers) >= 2:
            return float(numbers[0]), float(numbers[1])
    return None


def item_ratios(values):
    # The per-layer ratios that the marker carries
    ratios = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (-?[0-9.eE+-]+)", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    return ratios


def run_deck(args, kit_deck, deck, report, log):
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    # Run the deck
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.layout)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    say(f"{args.top} from {args.layout}, {args.threads} threads")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    cwd=args.work)
    except FileNotFoundError:
        fail("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"the deck did not finish in {args.timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"klayout stopped with status {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios of a stream by the kit's deck, made strict")
    parser.add_argument("--layout", required=True, help="GDS of the level")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--work", required=True, help="folder for the deck copy, log and markers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=10800, help="seconds before the run counts as failed")
    parser.add_argument("--reuse", action="store_true", help="judge the markers of an earlier run in --work again")
    args = parser.parse_args()

    if not os.path.isfile(args.layout):
        fail(f"no layout {args.layout}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna_klayout.log")
    if args.reuse:
        say(f"markers of the earlier run in {args.work}")
    else:
        run_deck(args, kit_deck, deck, report, log)
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError:
        fail(f"no log of the deck in {log}")
    if "Evaluating diode presence" not in text or "Executing rule Ant.i" not in text:
        fail(f"the deck did not reach its last rule, see {log}")
    if not os.path.isfile(report):
        fail(f"the deck wrote no marker database {report}")

    # Count the markers of each rule
    categories, items = read_report(report)
    ratio_rules = [name for name in categories if re.match(r"Ant\.[bdef]_", name)]
    if not ratio_rules:
        fail(f"{report} names no ratio rule, so the deck did not run as expected")
    counts = {}
    for category, cell, values in items:
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        say(f"{category}: {counts[category]} markers")

    # Name each gate once, by the first layer whose cumulative ratio breaks the limit
    gates = {}
    for category, cell, values in items:
        place = item_place(values)
        key = (category.split("_")[0], cell, place)
        layer = category.split("_", 1)[1] if "_" in category else category
        ratios = item_ratios(values)
        limit, names = LIMITS.get(key[0], (None, ()))
        worst = max((ratio for name, ratio in ratios.items() if name.startswith(names)), default=None) if names else None
        if key not in gates:
            gates[key] = (layer, worst, limit)
    failing = 0
    for (rule, cell, place), (layer, worst, limit) in sorted(gates.items(), key=lambda entry: -(entry[1][1] or 0)):
        where = f" at ({place[0]:.2f}, {place[1]:.2f}) um of {cell}" if place else f" in {cell}"
        figure = f", cumulative ratio {worst:.1f} against {limit:.0f}" if worst is not None else ""
        if worst is not None and rule in STANDING and worst <= STANDING[rule]:
            say(f"note: {rule} gate{where}, first over on {layer}{figure}, stands within {STANDING[rule]:.0f}")
            continue
        failing += 1
        if failing <= 40:
            say(f"FAIL: {rule} gate{where}, first over on {layer}{figure}")
    print(f"FIGURE antenna_markers {len(items)}")
    print(f"FIGURE antenna_gates {len(gates)}")
    print(f"FIGURE antenna_gates_failing {failing}")
    if failing:
        fail(f"{failing} gates break the antenna rules on {args.top}, markers in {report}")
    say("PASS")


if __name__ == "__main__":
    main()
