#!/usr/bin/env python3
# Flat timing of both levels in every mode and corner

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import check_common
from check_common import check_source, read_inputs

MODES = ["func", "scan_shift", "scan_capture", "mbist"]
CORNERS = ["slow", "fast"]


def say(message):
    print(f"check_flat_timing: {message}", flush=True)


def run_session(args, mode, corner):
    report = os.path.join(args.out, f"{mode}_{corner}.rpt")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    spefs = []
    top_spef = getattr(args, f"top_spef_{corner}")
    block_spef = getattr(args, f"block_spef_{corner}")
    if top_spef:
        spefs += [top_spef, "-"]
    if block_spef:
        for block in args.blocks:
            spefs += [block_spef, block]
    environment = dict(os.environ, MODE=mode, CORNER=corner, LIBERTY=" ".join(getattr(args, f"{corner}_libs")),
                       NETLISTS=" ".join(args.netlist), TOP=args.top, SDC=args.sdc, REPORT=report,
                       BLOCKS=" ".join(args.blocks), SPEFS=" ".join(spefs),
                       CLOCK_TREE_BUILT="1" if args.clock_tree_built else "0",
                       ANNOTATION_LIMIT_PCT=str(args.annotation_limit_pct))
    if os.path.exists(report):
        os.remove(report)
    # First the top's reference register for each clock's port budgets, then the timing itself
    reference = os.path.join(args.out, f"{mode}_{corner}.reference")
    reference_log = os.path.join(args.out, f"{mode}_{corner}.reference.log")
    if os.path.exists(reference):
        os.remove(reference)
    with open(reference_log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/check_flat_timing.tcl"],
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(environment, REFERENCE_OUT=reference), timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"sta did not finish in {args.timeout} s, see {reference_log}"
    if result.returncode != 0 or not os.path.exists(reference):
        reasons = [line.strip() for line in open(reference_log) if "FAIL" in line]
        return mode, corner, None, (reasons[0] if reasons else
                                    f"sta exited with {result.returncode} and no reference, see {reference_log}")
    environment["REFERENCE_IN"] = reference
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/check_flat_timing.tcl"],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"sta did not finish in {args.timeout} s, see {log}"
    if result.returncode != 0 or not os.path.exists(report):
        reasons = [line.strip() for line in open(log) if "FAIL" in line]
        return mode, corner, None, (reasons[0] if reasons else
                                    f"sta exited with {result.returncode} and no report, see {log}")
    text = open(report).read()
    match = re.search(r"^FLAT (\S+) (\S+) setup_wns_ns (\S+) setup_tns_ns (\S+) hold_wns_ns (\S+) hold_tns_ns (\S+)$",
                      text, re.M)
    if not match or match.group(1) != mode or match.group(2) != corner:
        return mode, corner, None, f"unparsed report {report}"
    figures = [float(value) for value in match.groups()[2:]]
    warnings = sorted({line.strip() for line in open(log) if line.startswith("Warning")})
    errors = [line.rstrip() for line in open(log) if line.startswith("Error")]
    if errors:
        return mode, corner, None, f"sta reported {len(errors)} errors, first: {errors[0]}"
    return mode, corner, (figures, warnings), None


def main():
    parser = argparse.ArgumentParser(description="flat setup and hold of the top with its channels")
    parser.add_argument("--top", default="vortex_pat")
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist, then the channel's")
    parser.add_argument("--blocks", nargs="*", default=["u_ch0", "u_ch1", "u_ch2", "u_ch3"])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--top-spef-slow", default="")
    parser.add_argument("--top-spef-fast", default="")
    parser.add_argument("--block-spef-slow", default="")
    parser.add_argument("--block-spef-fast", default="")
    parser.add_argument("--clock-tree-built", action="store_true")
    parser.add_argument("--top-inputs", help="the top's input list, which gives its SPEF and state")
    parser.add_argument("--block-inputs", help="the channel's input list")
    parser.add_argument("--annotation-limit-pct", type=float, default=0.1)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    check_common.CHECK_NAME = "check_flat_timing"
    os.makedirs(args.out, exist_ok=True)

    # Take each level's SPEF from its input list, and require it of a final database
    states = {}
    trees = []
    for level, listing in (("top", args.top_inputs), ("block", args.block_inputs)):
        if not listing:
            continue
        inputs = read_inputs(listing)
        check_source(args.netlist[0 if level == "top" else 1], inputs)
        states[level] = inputs.get("state", "")
        trees.append(inputs.get("tree") == "1")
        say(f"{inputs.get('level')}: {inputs.get('odb')} ({states[level]})")
        for corner in CORNERS:
            spef = inputs.get(f"spef_{corner}", "")
            setattr(args, f"{level}_spef_{corner}", spef)
            if states[level] == "final" and not spef:
                say(f"FAIL: the final database of {inputs.get('level')} has no SPEF at the {corner} corner")
                sys.exit(1)
    if len(trees) == 2 and all(trees):
        args.clock_tree_built = True
    for corner in CORNERS:
        top_spef = getattr(args, f"top_spef_{corner}")
        block_spef = getattr(args, f"block_spef_{corner}")
        if not top_spef and not block_spef:
            say(f"note: no SPEF at the {corner} corner, so it is timed without parasitics")
        elif not (top_spef and block_spef):
            if states and any(state != "final" for state in states.values()):
                say(f"note: the {corner} corner has a SPEF for one level only, since the other is not final")
            else:
                say(f"FAIL: the {corner} corner has a SPEF for one level only")
                sys.exit(1)
    say(f"clocks {'propagated' if args.clock_tree_built else 'ideal, since not both levels have a clock tree'}")

    # Time every mode at both corners, a session each
    jobs = [(mode, corner) for mode in args.modes for corner in CORNERS]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = [pool.submit(run_session, args, mode, corner) for mode, corner in jobs]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, figures, error = future.result()
            say(f"{mode} {corner} done" if error is None else f"{mode} {corner}: {error}")
            results.append((mode, corner, figures, error))

    # Tabulate the slacks
    misses = []
    order = {job: index for index, job in enumerate(jobs)}
    print(f"{'mode':14s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>11s} {'hold WNS':>10s} {'hold TNS':>11s}")
    worst_setup = worst_hold = None
    seen_warnings = set()
    for mode, corner, figures, error in sorted(results, key=lambda item: order[(item[0], item[1])]):
        if error is not None:
            misses.append(f"{mode} {corner}: {error}")
            continue
        (setup_wns, setup_tns, hold_wns, hold_tns), warnings = figures
        print(f"{mode:14s} {corner:6s} {setup_wns:10.3f} {setup_tns:11.3f} {hold_wns:10.3f} {hold_tns:11.3f}"
              + (f"   ({len(warnings)} sta warnings)" if warnings else ""))
        seen_warnings.update(warnings)
        worst_setup = setup_wns if worst_setup is None else min(worst_setup, setup_wns)
        worst_hold = hold_wns if worst_hold is None else min(worst_hold, hold_wns)
        if setup_wns < 0:
            misses.append(f"{mode} {corner}: setup slack {setup_wns:.3f} ns")
        if hold_wns < 0:
            misses.append(f"{mode} {corner}: hold slack {hold_wns:.3f} ns")
    if worst_setup is not None:
        print(f"FIGURE flat_setup_slack_ns {worst_setup:.3f}")
        print(f"FIGURE flat_hold_slack_ns {worst_hold:.3f}")
    for warning in sorted(seen_warnings):
        say(f"note: {warning}")
    say(f"worst paths in {args.out}/MODE_CORNER.rpt.setup and .hold")
    for miss in misses:
        say(f"FAIL: {miss}")
    if misses:
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
