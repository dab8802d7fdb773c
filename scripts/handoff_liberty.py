#!/usr/bin/env python3
"""A level's Liberty models held to the level's own sign-off timing, port by port.

At every corner and mode, each port's slack is predicted from the model under the level's own
port constraints (scripts/liberty_model.py) and compared with the sign-off's worst slack of that
port. The model fails where it is optimistic by more than --optimism at any port, and where it is
pessimistic by more than --pessimism at the port with the worst sign-off slack of a check
(setup, hold, recovery, removal, output setup, output hold). A port with a sign-off slack and no
arc fails too.
"""

import argparse
import os
import sys

import liberty_model as lm

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--signoff", required=True, help="the level's sign-off timing folder")
parser.add_argument("--kit-lib", action="append", required=True, help="CORNER=PATH of the kit's Liberty")
parser.add_argument("--optimism", type=float, default=0.010, help="largest optimism at any port (ns)")
parser.add_argument("--pessimism", type=float, default=0.100, help="largest pessimism at a check's worst port (ns)")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"handoff_liberty: FAIL: {message}")


kit = dict(item.split("=", 1) for item in args.kit_lib)
if sorted(kit) != sorted(lm.CORNER_FOLDERS):
    fail(f"kit Liberty given for {sorted(kit)}, not for {sorted(lm.CORNER_FOLDERS)}")

report = [f"# {args.cell}: Liberty model against sign-off, predicted minus sign-off slack (ns); "
          f"optimism bound {args.optimism:.3f} at every port, pessimism bound {args.pessimism:.3f} at each check's worst port",
          "# corner mode check ports | worst port sign-off predicted difference | most optimistic port difference"
          " | most pessimistic difference"]
errors = 0
try:
    modes = lm.signoff_modes(args.signoff)
    for corner in ("slow", "typ", "fast"):
        model = lm.Model(os.path.join(args.lib_dir, f"{args.cell}_{corner}.lib"), args.cell)
        for mode in modes:
            facts = lm.signoff_facts(args.signoff, mode, corner)
            predictor = lm.Predictor(model, facts, kit[corner])
            rows = predictor.ports()
            for port, bound, slack, check in predictor.unmodelled:
                line = (f"{corner:4} {mode:12} not compared: {port} {bound} {slack:.3f} ns ({check}) is timed only by"
                        f" an exception, with no port delay")
                report.append(line)
                print(f"handoff_liberty: note: {line}")
            if not rows:
                fail(f"no port of {args.cell} has a sign-off slack in {mode} at {corner}")
            groups = {}
            for port, direction, bound, predicted, signoff, check in rows:
                if predicted is None:
                    print(f"handoff_liberty: error: {corner} {mode}: {port} has a {bound} sign-off slack"
                          f" ({signoff:.3f} ns, {check}) and no arc in the model")
                    errors += 1
                    continue
                groups.setdefault(lm.check_name(direction, bound, check), []).append((port, predicted, signoff))
            for check in ("setup", "recovery", "output setup", "hold", "removal", "output hold"):
                if check not in groups:
                    continue
                items = groups[check]
                worst = min(items, key=lambda item: item[2])
                optimistic = max(items, key=lambda item: item[1] - item[2])
                pessimistic = min(items, key=lambda item: item[1] - item[2])
                worst_difference = worst[1] - worst[2]
                line = (f"{corner:4} {mode:12} {check:12} {len(items):3} | {worst[0]:18} {worst[2]:7.3f} {worst[1]:7.3f}"
                        f" {worst_difference:+.3f} | {optimistic[0]:18} {optimistic[1] - optimistic[2]:+.3f}"
                        f" | {pessimistic[1] - pessimistic[2]:+.3f}")
                report.append(line)
                print(f"handoff_liberty: {line}")
                over = [item for item in items if item[1] - item[2] > args.optimism]
                if over:
                    errors += 1
                    print(f"handoff_liberty: error: {corner} {mode} {check}: {len(over)} ports optimistic by more than"
                          f" {args.optimism:.3f} ns, first {[(item[0], round(item[1] - item[2], 4)) for item in over[:5]]}")
                if -worst_difference > args.pessimism:
                    errors += 1
                    print(f"handoff_liberty: error: {corner} {mode} {check}: worst port {worst[0]} pessimistic by"
                          f" {-worst_difference:.3f} ns, more than {args.pessimism:.3f} ns")
except lm.ModelError as error:
    fail(str(error))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(report) + "\n")
if errors:
    fail(f"{errors} errors; summary in {args.out}")
print(f"handoff_liberty: PASS, {args.cell} within its bounds at every port, corner and mode; summary in {args.out}")
