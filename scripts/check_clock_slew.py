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
                       SPEF=getattr(args, f"spef_{corner}") or "", RC_TCL=args.rc_tcl)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     "scripts/check_clock_slew.tcl"],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"openroad did not finish in {args.timeout} s, see {log}"
    if result.returncode != 0 or not os.path.exists(report):
        return mode, corner, None, f"openroad exited with {result.returncode} and no report, see {log}"
    lines = open(report).read().splitlines()
    first = lines[0].split() if lines else []
    if first[:3] == ["CLOCK_SLEW", mode, corner] and first[3:] == ["no_limit"]:
        return mode, corner, None, None
    match = re.match(r"^CLOCK_SLEW (\S+) (\S+) limit_ns (\S+) pins (\d+) over (\d+) worst_ns (\S+) parasitics (\S+)$",
                     lines[0] if lines else "")
    if not match:
        return mode, corner, None, f"unparsed report {report}"
    limit, pins, over, worst = float(match.group(3)), int(match.group(4)), int(match.group(5)), float(match.group(6))
    if pins == 0:
        return mode, corner, None, "no clock-tree pin found"
    return mode, corner, (limit, pins, over, worst, match.group(7), lines[1:4]), None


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
    say(f"{args.odb}, constraints {' '.join(args.sdc)}")

    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for mode, corner, figures, error in pool.map(lambda job: run_session(args, *job), jobs):
            results[(mode, corner)] = (figures, error)

    misses = []
    limited = 0
    worst_over = 0
    for mode, corner in jobs:
        figures, error = results[(mode, corner)]
        if error is not None:
            misses.append(f"{mode} {corner}: {error}")
            continue
        if figures is None:
            say(f"{mode} {corner}: no clock-path slew limit in the constraints, nothing to measure")
            continue
        limited += 1
        limit, pins, over, worst, parasitics, examples = figures
        say(f"{mode} {corner}: {pins} clock pins, worst slew {worst:.3f} ns against {limit:.3f} ns, "
            f"{over} over (parasitics {parasitics.replace('_', ' ')})")
        worst_over = max(worst_over, over)
        if over:
            misses.append(f"{mode} {corner}: {over} clock pins over {limit:.3f} ns, worst {worst:.3f} ns")
            for line in examples:
                say(f"  {line}")
    print(f"FIGURE clock_slew_limited_runs {limited}")
    print(f"FIGURE clock_slew_pins_over {worst_over}")
    for miss in misses:
        say(f"FAIL: {miss}")
    if misses:
        sys.exit(1)
    say("PASS" if limited else "PASS, since no mode limits the clock-path slew")


if __name__ == "__main__":
    main()
