#!/usr/bin/env python3
# March C- run of the bench on the netlists

import argparse
import glob
import json
import os
import subprocess
import sys

import check_common
from check_common import fail, run, say


def main():
    parser = argparse.ArgumentParser(description="run the bench's MBIST run with netlists in place of the RTL")
    parser.add_argument("--design", required=True, help="designs/vortex_pat.json")
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist, then the channel's")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--guard", required=True, help="checker bound into every macro")
    parser.add_argument("--test", default="mbist", help="the run whose plusargs hold +test=NAME")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    check_common.CHECK_NAME = "check_mbist"
    os.makedirs(args.out, exist_ok=True)

    # Take the bench, its run and the main clock from the design
    if not os.path.isfile(args.design):
        fail(f"no design file {args.design}")
    design = json.load(open(args.design))
    bench = design.get("bench") or fail("the design names no bench")
    files = []
    for pattern in bench["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            fail(f"no bench file matches {pattern}")
        files += matches
    runs = [plusargs for plusargs in bench["plusargs"] if f"+test={args.test}" in plusargs.split()]
    if len(runs) != 1:
        fail(f"the bench has {len(runs)} runs with +test={args.test}")
    period = design["clocks"][0]["period_ns"]
    reset = design["reset"]["port"]
    plusargs = runs[0].split() + [f"+period_ns={period}"]
    for path in args.netlist + args.models + [args.guard]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    say(f"bench {bench['top']} run '{runs[0]}' on {' '.join(args.netlist)}")

    # Build the bench with the netlists in place of the RTL
    build = os.path.join(args.out, "obj")
    includes = [f"-I{path}" for path in bench.get("inc", [])]
    say("building the bench with Verilator")
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
         "--top-module", bench["top"], "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
         "-Wno-TIMESCALEMOD", "-Wno-MODDUP", "-Wno-ZERODLY", "-DFUNCTIONAL", f"-DCHECK_RESET={bench['top']}.{reset}",
         "--Mdir", build, "-o", "check_mbist_sim"] + includes + args.models + [args.guard] + args.netlist + files,
        os.path.join(args.out, "build.log"), args.timeout)

    # Run it and judge it as the bench's own runs are judged
    say(f"running {' '.join(plusargs)}")
    log = os.path.join(args.out, "sim.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run([os.path.abspath(os.path.join(build, "check_mbist_sim"))] + plusargs,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the run did not finish in {args.timeout} s, see {log}")
    lines = [line.rstrip() for line in open(log)]
    for line in lines:
        if line.startswith("[") or line.startswith("MBIST") or line.startswith("MISMATCH"):
            say(line)
    errors = [line for line in lines if line.startswith("%Error")]
    verdicts = [line for line in lines if line and not line.startswith("- ")]
    guard = [line for line in lines if "A_BIST_EN changed" in line]
    misses = []
    if result.returncode != 0:
        misses.append(f"the run exited with {result.returncode}")
    if any(line.startswith("BENCH FAIL") for line in lines):
        misses.append("the bench printed BENCH FAIL")
    if not verdicts or verdicts[-1] != "BENCH PASS":
        misses.append(f"the run did not end with BENCH PASS (last line: {verdicts[-1] if verdicts else 'none'})")
    if guard:
        misses.append(f"{len(guard)} accesses next to a change of A_BIST_EN, first: {guard[0]}")
    elif errors:
        misses.append(f"{len(errors)} error lines, first: {errors[0]}")
    print(f"FIGURE mbist_netlist_guard_errors {len(guard)}")
    for miss in misses:
        say(f"FAIL: {miss}")
    if misses:
        sys.exit(1)
    say("PASS, March C- on every macro of the netlists")


if __name__ == "__main__":
    main()
