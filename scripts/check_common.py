# Shared parts of the netlist checks

import json
import os
import re
import subprocess
import sys

SHIFT_PERIOD_NS = 40.0
CHECK_NAME = "check"


def fail(message):
    print(f"{CHECK_NAME}: FAIL: {message}")
    sys.exit(1)


def say(message):
    print(f"{CHECK_NAME}: {message}", flush=True)


def read_design(path):
    if not os.path.isfile(path):
        fail(f"no design file {path}")
    design = json.load(open(path))
    clocks = [clock["port"] for clock in design["clocks"]]
    periods = [clock["period_ns"] for clock in design["clocks"]]
    resets = [(reset["port"], 0 if reset["active"] == "low" else 1)
              for reset in [design["reset"]] + design.get("more_resets", [])]
    return design["top"], clocks, periods, resets


def read_trace(path):
    if not os.path.isfile(path):
        fail(f"no chain trace {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chain, position, kind, edge, parity, name = fields
            chains.setdefault(int(chain), []).append(
                {"kind": kind, "edge": edge, "parity": int(parity), "name": name})
    return chains


def read_flow_map(path):
    if not os.path.isfile(path):
        fail(f"no chain map {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chains.setdefault(int(fields[0]), []).append(fields[1])
    return chains


def expand(chains, block_chains):
    """Replace each block by its own chain, with instance names prefixed."""
    result = {}
    for chain, elements in chains.items():
        flat = []
        for element in elements:
            if element["kind"] != "block":
                flat.append(element)
                continue
            if block_chains is None:
                fail(f"chain {chain} passes through {element['name']}, and no block trace was given")
            inner = block_chains.get(chain)
            if inner is None:
                fail(f"the block trace has no chain {chain}")
            for item in inner:
                copy = dict(item)
                copy["name"] = f"{element['name']}/{item['name']}"
                copy["parity"] = (item["parity"] + element["parity"]) % 2
                flat.append(copy)
        result[chain] = flat
    return result


def shift_latency(elements):
    """Shift cycles from scan_in to scan_out, and the chain's inversion.

    Time counts half shift cycles, with rising edges on even numbers and falling edges on odd ones.
    scan_in changes at 0.4 of a cycle and scan_out is strobed at 0.95 of it, as the benches do.
    """
    epsilon = 0.01
    time = 0.8
    parity = 0
    for element in elements:
        parity ^= element["parity"]
        edge = element["edge"].split(":")[0]
        if edge == "rise":
            time = 2 * (int(time // 2) + 1) + epsilon
        elif edge == "fall":
            start = int(time)
            time = (start + 1 if start % 2 == 0 else start + 2) + epsilon
        elif edge in ("open_low", "open_high"):
            # Pass the bit at once while the latch is open, else when it opens
            phase = int(time) % 2
            is_open = phase == 1 if edge == "open_low" else phase == 0
            if not is_open:
                time = int(time) + 1 + epsilon
        else:
            fail(f"unknown edge {element['edge']} at {element['name']}")
    cycle = 0
    while 2 * cycle + 1.9 <= time:
        cycle += 1
    return cycle, parity


def read_ports(netlist, top):
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    text = open(netlist).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{netlist} has no module {top}")
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    if not ports:
        fail(f"no ports found in module {top} of {netlist}")
    return ports


def run(command, log_path, timeout, cwd=None):
    """Run a tool with its output in a log; a time-out or a non-zero exit fails the check."""
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} did not finish in {timeout} s, see {log_path}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")
    return open(log_path).read()


def read_inputs(path):
    """The database of a level and the files that belong to it, as check_inputs.py lists them."""
    if not os.path.isfile(path):
        fail(f"no input list {path}")
    return dict(line.rstrip("\n").split(" ", 1) for line in open(path) if " " in line.rstrip("\n"))


def check_source(netlist, inputs):
    """Fail unless the netlist was written from the listed database as it is now."""
    source = open(netlist + ".source").read().split() if os.path.isfile(netlist + ".source") else []
    wanted = [inputs.get("odb", "")] + inputs.get("stamp", "").split()
    if source != wanted:
        fail(f"{netlist} was written from {' '.join(source) or 'an unknown database'}, "
             f"not from {' '.join(wanted)}")
