#!/usr/bin/env python3
"""What a raw timing model leaves out, port by port: the table of run 44's record.

For the worst port of each check, and for the most optimistic port, in each given mode at one
corner, it prints the raw model's prediction against the sign-off's slack (scripts/liberty_model.py)
beside three parts that the flow's own port timing (flow/scripts/characterize.tcl) measures:
  ocv     slack without the constraints' derates minus slack with them: the on-chip variation of
          the level's own data and clock paths, which write_timing_model leaves out of its arcs
  driver  slack without the ports' driving cells minus slack with them: the driving cell's delay,
          which the model leaves to the top and the prediction adds back
  flow    the flow's slack minus the sign-off's: the flow's extraction against the sign-off's, and
          the reference arrival as each computes it
It also prints the model's clock latency against the sign-off's reference arrival.
"""

import argparse
import os
import sys

import liberty_model as lm

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("--raw", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--kit-lib", required=True)
parser.add_argument("--tables", required=True, help="folder of cause_CORNER_MODE_{full,noderate,nodriver}.tsv")
parser.add_argument("--modes", nargs="+", required=True)
args = parser.parse_args()


def read_table(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"model_causes: FAIL: cannot read {path}: {error}")
    for line in lines:
        if line.startswith("#"):
            continue
        port, direction, bound, slack, check = line.split("\t")
        if slack != "none":
            table[(port, bound)] = float(slack)
    if not table:
        sys.exit(f"model_causes: FAIL: no slack in {path}")
    return table


try:
    model = lm.Model(args.raw, args.cell)
except lm.ModelError as error:
    sys.exit(f"model_causes: FAIL: {error}")
latency = {}
for pin, data in model.pins.items():
    for arc in data["arcs"]:
        if arc.kind in ("max_clock_tree_path", "min_clock_tree_path"):
            latency[(pin, arc.kind)] = max(table.extreme(max) for table in arc.tables.values())
print(f"# {args.cell} at {args.corner}: raw model's clock latency "
      + ", ".join(f"{pin} {kind.split('_')[0]} {value:.3f}" for (pin, kind), value in sorted(latency.items())))

print("mode          check         port                sign-off  raw model  optimism     ocv  driver    flow")
for mode in args.modes:
    facts = lm.signoff_facts(args.signoff, mode, args.corner)
    predictor = lm.Predictor(model, facts, args.kit_lib)
    rows = predictor.ports()
    tables = {variant: read_table(os.path.join(args.tables, f"cause_{args.corner}_{mode}_{variant}.tsv"))
              for variant in ("full", "noderate", "nodriver")}
    if mode == args.modes[0]:
        print(f"# reference arrivals in {mode}: "
              + ", ".join(f"{clock} at {pin} {value:.3f}" for (clock, pin), value in sorted(facts.references.items())))
    groups = {}
    for port, direction, bound, predicted, signoff, check in rows:
        if predicted is None:
            continue
        groups.setdefault(lm.check_name(direction, bound, check), []).append((port, bound, predicted, signoff))
    for check in ("setup", "recovery", "output setup", "hold", "removal", "output hold"):
        if check not in groups:
            continue
        items = groups[check]
        chosen = [min(items, key=lambda item: item[3]), max(items, key=lambda item: item[2] - item[3])]
        for port, bound, predicted, signoff in dict.fromkeys(chosen):
            key = (port, bound)
            full = tables["full"].get(key)
            parts = []
            for variant in ("noderate", "nodriver"):
                other = tables[variant].get(key)
                parts.append(f"{other - full:+7.3f}" if other is not None and full is not None else "      -")
            flow = f"{full - signoff:+7.3f}" if full is not None else "      -"
            print(f"{mode:13} {check:13} {port:18} {signoff:9.3f} {predicted:10.3f} {predicted - signoff:+9.3f} "
                  f"{parts[0]} {parts[1]} {flow}")
