#!/usr/bin/env python3
"""Correct a level's timing model, arc by arc, from the level's own sign-off timing.

write_timing_model leaves out the on-chip variation that the constraints put on the level's own
data and clock paths, and its constraint arcs are not derated where the level is used. This step
predicts every port's slack from the model under the level's own port constraints in each mode
(scripts/liberty_model.py), compares it with the sign-off's worst slack of that port, and moves
the port's arcs by the difference of its worst mode:
  a setup or recovery constraint by  max over modes (predicted - sign-off) + guard
  a hold or removal constraint by    max over modes (predicted - sign-off) + guard
  an output's delay tables by        (max over modes (predicted - sign-off) + guard) / late derate,
                                     shared with the hold side's room where both hold, and split
                                     evenly where no one delay holds both sides
so that the worst mode of each port predicts the sign-off's slack less the guard. Rise and fall
tables move together. The correction is stated in the model's comment.
"""

import argparse
import sys

import liberty_model as lm

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("--raw", required=True, help="the model as write_timing_model gave it")
parser.add_argument("--cell", required=True)
parser.add_argument("--corner", required=True, choices=sorted(lm.CORNER_FOLDERS))
parser.add_argument("--signoff", required=True, help="the level's sign-off timing folder")
parser.add_argument("--kit-lib", required=True, help="the kit's Liberty at this corner, for the driving cell")
parser.add_argument("--guard", type=float, default=0.002, help="pessimism left at each port's worst mode (ns)")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"model_correct: FAIL: {message}")


try:
    model = lm.Model(args.raw, args.cell)
    modes = lm.signoff_modes(args.signoff)
    # worst optimism of each port and bound over the modes, and the least hold-side room of outputs
    optimism = {}
    room = {}
    directions = {}
    compared = 0
    for mode in modes:
        facts = lm.signoff_facts(args.signoff, mode, args.corner)
        predictor = lm.Predictor(model, facts, args.kit_lib)
        rows = predictor.ports()
        for port, bound, slack, check in predictor.unmodelled:
            print(f"model_correct: note: {mode} {args.corner}: {port} {bound} ({slack:.3f} ns, {check}) is timed only"
                  f" by an exception, with no port delay, and is not used")
        if not rows:
            fail(f"no port of {args.cell} has a sign-off slack in {mode} at {args.corner}")
        for port, direction, bound, predicted, signoff, check in rows:
            if predicted is None:
                fail(f"{mode} {args.corner}: {port} has a {bound} sign-off slack ({signoff:.3f} ns, {check}) but no arc")
            directions[port] = direction
            key = (port, bound)
            optimism[key] = max(optimism.get(key, -1e9), predicted - signoff)
            compared += 1
    late = facts.derate[("cell", "late")]
    early = facts.derate[("cell", "early")]
except lm.ModelError as error:
    fail(str(error))

shifts = {}
lines = []
conflicts = []
for port in sorted(directions):
    direction = directions[port]
    up = optimism.get((port, "max"))
    down = optimism.get((port, "min"))
    if direction == "input":
        if up is not None:
            shifts[(port, "constraint_max")] = up + args.guard
        if down is not None:
            shifts[(port, "constraint_min")] = down + args.guard
        lines.append(f"{port}\tinput\tsetup {'-' if up is None else f'{up + args.guard:+.4f}'}"
                     f"\thold {'-' if down is None else f'{down + args.guard:+.4f}'}")
    else:
        # the delay must grow by at least a for the setup side, and by at most b for the hold side
        a = None if up is None else (up + args.guard) / late
        b = None if down is None else -(down + args.guard) / early
        if a is None and b is None:
            continue
        if a is None:
            shift = b
        elif b is None:
            shift = a
        elif a <= b:
            # both sides hold: share the room so that neither side carries all of the pessimism
            shift = (late * a + early * b) / (late + early)
        else:
            # no one delay holds both sides: split the difference so that each side is left optimistic
            # by the same least amount
            shift = (late * a + early * b) / (late + early)
            conflicts.append((late * (a - shift) - args.guard, port, a, b))
        shifts[(port, "delay")] = shift
        lines.append(f"{port}\toutput\tdelay {shift:+.4f}\t(setup needs {'-' if a is None else f'{a:+.4f}'},"
                     f" hold allows {'-' if b is None else f'{b:+.4f}'})")

largest = max(shifts.items(), key=lambda item: abs(item[1]))
comment = (f"{args.cell} at the {args.corner} corner: write_timing_model arcs corrected port by port from the level's "
           f"sign-off timing in modes {', '.join(modes)}, so that each port's worst mode predicts its sign-off slack "
           f"less {args.guard:.3f} ns under the level's own port constraints; {len(shifts)} arc groups moved, largest "
           f"{largest[1]:+.3f} ns at {largest[0][0]} ({largest[0][1]}); method in scripts/model_correct.py")
text = lm.corrected_text(model, shifts)
text = lm.set_comment(text, comment)
with open(args.out, "w") as handle:
    handle.write(text)
with open(args.report, "w") as handle:
    handle.write(f"# {comment}\n# port, direction, shift (ns)\n")
    handle.write("\n".join(lines) + "\n")
    for excess, port, a, b in sorted(conflicts, reverse=True):
        handle.write(f"each side optimistic by {excess:.4f} ns\t{port}: setup side needs {a:+.4f} ns,"
                     f" hold side allows {b:+.4f} ns\n")
if conflicts:
    excess, port, a, b = max(conflicts)
    print(f"model_correct: note: {args.corner}: {len(conflicts)} outputs whose setup side needs a longer delay than"
          f" their hold side allows; the difference is split, and each side is left optimistic by up to"
          f" {excess:.4f} ns ({port})")
print(f"model_correct: {args.cell} {args.corner}: {compared} port slacks in {len(modes)} modes, {len(shifts)} arc groups moved,"
      f" largest {largest[1]:+.3f} ns at {largest[0][0]}; wrote {args.out}")
