#!/usr/bin/env python3
"""Scan chain map of both levels as a document section."""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top-map", required=True)
parser.add_argument("--top-trace", required=True)
parser.add_argument("--block-map", required=True)
parser.add_argument("--block-trace", required=True)
parser.add_argument("--blocks", nargs="+", default=["u_ch0", "u_ch1", "u_ch2", "u_ch3"])
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"handoff_chains: FAIL: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Read the flow's map: chain number and cell name in chain order
def read_map(path):
    chains = {}
    for words in read_lines(path):
        if len(words) != 2 or not words[0].isdigit():
            fail(f"{path}: cannot read '{' '.join(words)}'")
        chains.setdefault(int(words[0]), []).append(words[1])
    return chains


# Read the trace of the final database: kind and clock edge of every element
def read_trace(path):
    chains = {}
    for words in read_lines(path):
        if len(words) != 6 or not words[0].isdigit():
            fail(f"{path}: cannot read '{' '.join(words)}'")
        chain, position, kind, edge, parity, name = words
        if parity != "0":
            fail(f"{path}: chain {chain} is inverted at {name}")
        chains.setdefault(int(chain), []).append((kind, edge, name))
    return chains


def unescape(name):
    return name.replace("\\", "")


# Tell a flop without reset from its synthesized cell type (a reset value follows the edges)
def has_reset(name):
    return re.search(r"\$_S?DFFE?_[PN]{2}[01][PN]?_$", name) is not None


# Check that the flow's map is the chain that the final database holds
def agree(level, chain_map, trace):
    if sorted(chain_map) != sorted(trace):
        fail(f"{level}: the map has chains {sorted(chain_map)}, the database {sorted(trace)}")
    for chain, names in chain_map.items():
        traced = [name for kind, edge, name in trace[chain]]
        if names != traced:
            first = next(i for i in range(min(len(names), len(traced)) + 1)
                         if i >= len(names) or i >= len(traced) or names[i] != traced[i])
            fail(f"{level}: chain {chain} departs from the map at position {first}")


top_map, top_trace = read_map(args.top_map), read_trace(args.top_trace)
block_map, block_trace = read_map(args.block_map), read_trace(args.block_trace)
agree("vortex_pat", top_map, top_trace)
agree("pat_channel", block_map, block_trace)
print(f"handoff_chains: maps agree with the traces of {len(top_trace)} top and {len(block_trace)} channel chains")

CLOCK_NAMES = {"fall:tck": "tck (falling)", "rise:tck": "tck", "rise:pclk": "pclk", "rise:core_clk": "core_clk"}


def clock_name(edge):
    if edge not in CLOCK_NAMES:
        fail(f"unexpected clock edge {edge}")
    return CLOCK_NAMES[edge]


# Split each top chain into its segment, the channels and the tail flop
rows = []
for chain in sorted(top_trace):
    elements = top_trace[chain]
    blocks = [i for i, (kind, edge, name) in enumerate(elements) if kind == "block"]
    if [elements[i][2] for i in blocks] != args.blocks or blocks != list(range(blocks[0], blocks[0] + len(args.blocks))):
        fail(f"chain {chain} does not pass {' '.join(args.blocks)} in one run")
    segment = elements[:blocks[0]]
    tail = elements[blocks[-1] + 1:]
    if len(tail) != 1 or tail[0][0] != "flop":
        fail(f"chain {chain} does not end on one flop after {args.blocks[-1]}")
    if chain not in block_trace:
        fail(f"the channel has no chain {chain}")
    block = block_trace[chain]
    if block[-1][0] != "latch" or any(kind != "flop" for kind, edge, name in block[:-1]):
        fail(f"channel chain {chain} is not flops ending in one latch")
    block_clocks = {edge for kind, edge, name in block[:-1]}
    if block_clocks != {"rise:core_clk"}:
        fail(f"channel chain {chain} has clocks {sorted(block_clocks)}")

    # Count the segment's flops by clock, in chain order
    groups = []
    for kind, edge, name in segment:
        if kind == "flop":
            label = clock_name(edge)
            if groups and groups[-1][0] == label:
                groups[-1][1] += 1
            else:
                groups.append([label, 1])
    latches = [(name, edge.split(":")[1]) for kind, edge, name in segment if kind == "latch"]
    top_flops = sum(count for label, count in groups)
    block_flops = len(block) - 1
    rows.append({
        "chain": chain,
        "first": unescape(segment[0][2]),
        "groups": groups,
        "top_flops": top_flops,
        "latches": latches,
        "block_flops": block_flops,
        "block_latch": unescape(block[-1][2]),
        "tail": unescape(tail[0][2]),
        "tail_clock": clock_name(tail[0][1]),
        "tail_reset": has_reset(tail[0][2]),
        "no_reset": sum(1 for kind, edge, name in segment + tail if kind == "flop" and not has_reset(name))
        + len(args.blocks) * sum(1 for kind, edge, name in block if kind == "flop" and not has_reset(name)),
        "total": top_flops + len(args.blocks) * block_flops + 1,
    })

totals = [row["total"] for row in rows]
spread = max(totals) - min(totals)
latch_count = sum(len(row["latches"]) for row in rows)
top_segment = [row["top_flops"] for row in rows]
block_segment = [row["block_flops"] for row in rows]

# Write the section
lines = [
    ".. Generated by scripts/handoff_chains.py (make handoff-docs) from the flow's chain maps and the",
    "   chains traced in the final databases. Edit the generator, not this file.",
    "",
    "Chain map",
    "---------",
    "",
    "The map below is generated by ``scripts/handoff_chains.py`` from the chain maps that the flow writes",
    f"(``{args.top_map}`` and ``{args.block_map}``), each checked cell by cell against the",
    "chains traced in its level's final database. Every chain runs from its ``scan_in`` pin through",
    f"the top segment, then segment c of {', '.join(f'``{b}``' for b in args.blocks)}, then the tail flop to its",
    "``scan_out`` pin. Within the top segment the flops are listed by clock in chain order.",
    "",
    ".. list-table:: Chains",
    "   :header-rows: 1",
    "   :widths: 7 12 33 20 12 16",
    "",
    "   * - Chain",
    "     - Pins",
    "     - Top segment (flops by clock)",
    "     - Lockup latches of the top segment (clock)",
    "     - Each channel segment",
    "     - Tail flop and length",
]
for row in rows:
    groups = ", ".join(f"{count} {label}" for label, count in row["groups"])
    latches = ", ".join(f"``{name}`` ({clock})" for name, clock in row["latches"])
    lines += [
        f"   * - {row['chain']}",
        f"     - ``scan_in[{row['chain']}]`` to ``scan_out[{row['chain']}]``",
        f"     - {row['top_flops']} flops: {groups}. First ``{row['first']}``",
        f"     - {latches}",
        f"     - {row['block_flops']} flops on ``core_clk``, then ``{row['block_latch']}``",
        f"     - ``{row['tail']}`` ({row['tail_clock']}{'' if row['tail_reset'] else ', no reset'})."
        f" {row['total']} flops, {row['no_reset']} without reset",
    ]
lines += [
    "",
    f"The top segments hold {min(top_segment)} to {max(top_segment)} flops and the channel segments",
    f"{min(block_segment)} to {max(block_segment)}, so the chains hold {min(totals)} to {max(totals)} flops, "
    f"{spread} apart ({100.0 * spread / max(totals):.2f}% of the longest).",
    f"The top has {latch_count} lockup latches and each channel {len(rows)}, one per segment, every one a",
    "``sg13g2_dllrq_1`` transparent while its clock is low. The channels' latches run on each channel's",
    "own ``core_clk`` tree, and the top's exit latches on the top's.",
    "",
    "A flop without reset holds an unknown value from power-up until the first load reaches it. The",
    "last column counts them along each chain, and a tail flop without reset leaves its ``scan_out``",
    "pin unknown after reset until the first shift.",
    "",
]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines))
print(f"handoff_chains: {len(rows)} chains, {min(totals)} to {max(totals)} flops, wrote {args.out}")
