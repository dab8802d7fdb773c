#!/usr/bin/env python3
# Clock-tree slew at every corner and mode

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

MODES = ["func", "scan_shift", "scan_capture", "mbist"]
CORNERS = ["slow", "fast", "typ"]


def say(message):
    print(f"check_clock_slew: {message}", flush=True)


def run_session(args, mode, corner):
    report = os.path.join(args.out, f"{mode}_{corner}.rpt")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, ODB=args.odb, LIBERTY=" ".join(getattr(args, f"{corner}_libs")),
                       SDC=" ".join(args.sdc), MODE=mode, CORNER=corner, REPORT=report,
                       SPEF=getattr(args, f"spef_{corner}") or "", RC_TCL=args.rc_tcl,
                       ANNOTATION_LIMIT_PCT=str(args.annotation_limit_pct))
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     "scripts/check_clock_slew.tcl"],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"openroad did not finish in {args.timeout} s, see {log}"
    if result.returncode != 0 or not os.path.exists(report):
        reasons = [line.strip() for line in open(log) if "FAIL" in line]
        return mode, corner, None, (reasons[0] if reasons else
                                    f"openroad exited with {result.returncode} and no report, see {log}")
    lines = open(report).read().splitlines()
    match = re.match(r"^CLOCK_SLEW (\S+) (\S+) limit_ns (\S+) pins (\d+) over (\d+) worst_ns (\S+) parasitics (\S+)$",
                     lines[0] if lines else "")
    if not match:
        return mode, corner, None, f"unparsed report {report}"
    if match.group(1) != mode or match.group(2) != corner:
        return mode, corner, None, f"report {report} is of another mode or corner"
    limit = None if match.group(3) == "none" else float(match.group(3))
    pins, over, worst = int(match.group(4)), int(match.group(5)), float(match.group(6))
    if pins == 0:
        return mode, corner, None, "no clock-tree pin found"
    examples = [line for line in lines[1:] if line.startswith("OVER")][:3]
    worst_pins = [line.split(None, 1)[1] for line in lines[1:] if line.startswith("WORST")][:3]
    return mode, corner, (limit, pins, over, worst, match.group(7), examples, worst_pins), None


def main():
    parser = argparse.ArgumentParser(description="slew at every clock-tree pin against the SDC's clock-path limit")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--typ-libs", nargs="+", required=True)
    parser.add_argument("--spef-slow", default="")
    parser.add_argument("--spef-fast", default="")
    parser.add_argument("--spef-typ", default="")
    parser.add_argument("--rc-tcl", required=True)
    parser.add_argument("--state", default="given", help="final, or what the database is instead")
    parser.add_argument("--annotation-limit-pct", type=float, default=0.1)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.odb):
        say(f"FAIL: no database {args.odb}")
        sys.exit(1)
    say(f"{args.odb} ({args.state}), constraints {' '.join(args.sdc)}")
    for corner in args.corners:
        if args.state == "final" and not getattr(args, f"spef_{corner}"):
            say(f"FAIL: the final database has no SPEF at the {corner} corner")
            sys.exit(1)

    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for mode, corner, figures, error in pool.map(lambda job: run_session(args, *job), jobs):
            results[(mode, corner)] = (figures, error)

    misses = []
    limited = 0
    worst_over = 0
    worst_slew = 0.0
    corner_worst = {}
    for mode, corner in jobs:
        figures, error = results[(mode, corner)]
        if error is not None:
            misses.append(f"{mode} {corner}: {error}")
            continue
        limit, pins, over, worst, parasitics, examples, worst_pins = figures
        worst_slew = max(worst_slew, worst)
        corner_worst[corner] = max(corner_worst.get(corner, 0.0), worst)
        if limit is None:
            say(f"{mode} {corner}: {pins} clock pins, worst slew {worst:.3f} ns, no clock-path slew limit to hold "
                f"it to (parasitics {parasitics.replace('_', ' ')}); slowest: {', '.join(worst_pins)}")
            continue
        limited += 1
        say(f"{mode} {corner}: {pins} clock pins, worst slew {worst:.3f} ns against {limit:.3f} ns, "
            f"{over} over (parasitics {parasitics.replace('_', ' ')})")
        worst_over = max(worst_over, over)
        if over:
            misses.append(f"{mode} {corner}: {over} clock pins over {limit:.3f} ns, worst {worst:.3f} ns")
            for line in examples:
                say(f"  {line}")
    print(f"FIGURE clock_slew_limited_runs {limited}")
    print(f"FIGURE clock_slew_worst_ns {worst_slew:.3f}")
    for corner in args.corners:
        if corner in corner_worst:
            print(f"FIGURE clock_slew_worst_{corner}_ns {corner_worst[corner]:.3f}")
    print(f"FIGURE clock_slew_pins_over {worst_over}")
    for miss in misses:
        say(f"FAIL: {miss}")
    if misses:
        sys.exit(1)
    say("PASS" if limited else "PASS, since no mode limits the clock-path slew")


if __name__ == "__main__":
    main()
