#!/usr/bin/env python3
"""Refresh the recorded figures of each level that signed off, and draft the run record."""

import argparse
import csv
import json
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--report", action="append", required=True, metavar="LEVEL=REPORT",
                    help="a level and the report.json of its sign-off run")
parser.add_argument("--csv", required=True, help="the recorded figures (runs/signoff.csv)")
parser.add_argument("--newer-than", default="", help="take no report older than this file")
parser.add_argument("--summary", required=True, help="the levels' part of the run record")
args = parser.parse_args()

errors = 0


def error(text):
    global errors
    errors += 1
    print(f"signoff_record: error: {text}")


# Read the recorded figures
with open(args.csv, newline="") as handle:
    rows = list(csv.reader(handle))
if not rows or rows[0] != ["name", "figure", "value"]:
    sys.exit(f"signoff_record: {args.csv} does not start with the line name,figure,value")
rows = rows[1:]
if any(len(row) != 3 for row in rows):
    sys.exit(f"signoff_record: {args.csv} has a line without exactly three fields")
recorded = {}
for name, figure, value in rows:
    recorded.setdefault(name, {})[figure] = value
changed = False
lines = []

for entry in args.report:
    level, _, path = entry.partition("=")
    print(f"signoff_record: {level} from {path}")
    lines += [level, "-" * len(level), ""]

    # Read the level's report
    if not os.path.isfile(path):
        error(f"{level}: no report {path}")
        lines += [f"No report at {path}.", ""]
        continue
    if args.newer_than and os.path.getmtime(path) < os.path.getmtime(args.newer_than):
        error(f"{level}: {path} is from an earlier run")
        lines += [f"{path} is from an earlier run, so this run gave no verdict.", ""]
        continue
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        figures = report["figures"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as exception:
        error(f"{level}: {path} cannot be read: {exception}")
        lines += [f"{path} cannot be read.", ""]
        continue
    if report.get("name") != level:
        error(f"{level}: {path} is the report of {report.get('name')}")
        lines += [f"{path} is the report of another level.", ""]
        continue
    lines.append(f"Verdict: {verdict}")

    # List what did not pass
    for check, result in checks.items():
        status = result.get("status", "none")
        if status in ("pass", "n/a"):
            continue
        lines.append(f"  {status.upper():5} {check}")
        misses = [item for item in result.get("items", []) if item.get("status") not in ("pass", "n/a")]
        for item in misses[:3]:
            text = item.get("text", "")
            text = text if len(text) <= 160 else text[:157] + "..."
            lines.append(f"        {item.get('name')}: {text}")
        if len(misses) > 3:
            lines.append(f"        and {len(misses) - 3} more items")
    if report.get("not_run"):
        lines.append(f"  not run: {', '.join(report['not_run'])}")
    lines.append("")

    # Take the figures that the level records, or for a level without a row those of the others
    own = recorded.get(level, {})
    names = sorted(own) or sorted({figure for values in recorded.values() for figure in values})
    missing = [figure for figure in names if figure not in figures]
    if missing:
        error(f"{level}: the report has no {', '.join(missing)}")
    fresh = {figure: f"{figures[figure]:g}" for figure in names if figure in figures}

    # Compare them with the record
    lines.append(f"{'figure':28} {'recorded':>14} {'this run':>14} {'change':>9}")
    for figure in names:
        old = own.get(figure, "")
        new = fresh.get(figure, "missing")
        change = ""
        try:
            if float(old) != 0.0:
                change = f"{100.0 * (float(new) - float(old)) / abs(float(old)):+.2f}%"
        except ValueError:
            pass
        lines.append(f"{figure:28} {old:>14} {new:>14} {change:>9}")
    lines.append("")

    # Renew the level's rows only from a run that signed it off, since the record is the
    # reference that later runs are held to
    if verdict != "PASS":
        print(f"signoff_record: {level}: verdict {verdict}, so its recorded figures stay as they are")
        lines += [f"The record of {level} is unchanged, since the run did not pass.", ""]
        continue
    if missing:
        lines += [f"The record of {level} is unchanged, since figures are missing.", ""]
        continue
    if fresh != own:
        changed = True
        moved = sum(1 for figure in fresh if fresh[figure] != own.get(figure))
        print(f"signoff_record: {level}: {moved} of {len(fresh)} figures renewed in {args.csv}")
        lines += [f"The record of {level} was renewed in {args.csv}.", ""]
    else:
        print(f"signoff_record: {level}: the recorded figures are unchanged")
        lines += [f"The record of {level} is unchanged.", ""]
    recorded[level] = fresh

# Write the record with each level's rows where they stood, sorted by figure
if changed:
    order = list(dict.fromkeys(name for name, _, _ in rows))
    order += [level for level in recorded if level not in order]
    with open(args.csv + ".tmp", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        for level in order:
            for figure in sorted(recorded[level]):
                writer.writerow([level, figure, recorded[level][figure]])
    os.replace(args.csv + ".tmp", args.csv)

with open(args.summary, "w") as handle:
    handle.write("\n".join(lines))
print(f"signoff_record: wrote {args.summary}, {errors} errors")
sys.exit(1 if errors else 0)
