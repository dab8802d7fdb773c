#!/usr/bin/env python3
# Layout, parasitics and stream of a level for the checks

import argparse
import filecmp
import glob
import os
import sys

CORNERS = ["slow", "typ", "fast"]

# Stages that write a routed database with its own SPEF per corner, the last first
ROUTED_STAGES = ["11_eco", "10_final"]


def say(message):
    print(f"check_inputs: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def newer(path, than):
    return os.path.getmtime(path) >= os.path.getmtime(than)


def latest_stage(build):
    """The most recently written stage database from global placement on."""
    names = glob.glob(os.path.join(build, "[5-9]_*.odb")) + glob.glob(os.path.join(build, "1[0-9]_*.odb"))
    if not names:
        return None
    return max(names, key=os.path.getmtime)


def stage_spefs(build, stage, odb):
    """SPEF files that a stage extracted from its own database, when newer than it."""
    found = {}
    for corner in CORNERS:
        spef = os.path.join(build, f"{stage}_{corner}.spef")
        if os.path.isfile(spef) and newer(spef, odb):
            found[corner] = spef
    return found


def main():
    parser = argparse.ArgumentParser(description="find the final database of a level and the files that belong to it")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--odb", default="", help="a given database, in place of the final one")
    parser.add_argument("--require-final", action="store_true", help="fail unless the final database exists")
    parser.add_argument("--out", required=True, help="file of the chosen inputs, one per line")
    args = parser.parse_args()

    final = os.path.join(args.build, f"{args.level}.odb")
    views = os.path.join(args.build, "views")
    chosen = {"level": args.level}
    spefs = {}
    gds = ""

    # Take a given database as it is, without parasitics or stream
    if args.odb:
        if not os.path.isfile(args.odb):
            fail(f"no database {args.odb}")
        chosen["odb"] = args.odb
        chosen["state"] = "given"
        say(f"{args.level}: on the given database {args.odb}, not final")

    # Take the final database, with the views' SPEF or else its stage's
    elif os.path.isfile(final):
        chosen["odb"] = final
        chosen["state"] = "final"
        origin = next((stage for stage in ROUTED_STAGES
                       if os.path.isfile(os.path.join(args.build, f"{stage}.odb"))
                       and filecmp.cmp(final, os.path.join(args.build, f"{stage}.odb"), shallow=False)), None)
        chosen["origin"] = origin or "unknown"
        for corner in CORNERS:
            spef = os.path.join(views, f"{args.level}_{corner}.spef")
            if os.path.isfile(spef):
                if not newer(spef, final):
                    fail(f"{spef} is older than {final}, so it was extracted from another database")
                spefs[corner] = spef
        if origin:
            for corner, spef in stage_spefs(args.build, origin, os.path.join(args.build, f"{origin}.odb")).items():
                spefs.setdefault(corner, spef)
        stream = os.path.join(args.build, f"{args.level}.gds")
        if os.path.isfile(stream):
            source = os.path.join(args.build, f"{origin}.def") if origin else ""
            if source and os.path.isfile(source) and not newer(stream, source):
                fail(f"{stream} is older than {source}, the final database's DEF")
            gds = stream
        say(f"{args.level}: on the final database {final}"
            + (f" (a copy of {origin}.odb)" if origin else ", which matches no routed stage database"))

    # Fall back to the latest stage database
    else:
        if args.require_final:
            fail(f"no final database {final}")
        latest = latest_stage(args.build)
        if latest is None:
            fail(f"no database of {args.level} under {args.build}")
        chosen["odb"] = latest
        stage = os.path.basename(latest)[:-len(".odb")]
        chosen["state"] = "placed" if stage in ("5_global_place", "6_place") else "unfinished"
        if stage in ROUTED_STAGES:
            spefs = stage_spefs(args.build, stage, latest)
        say(f"{args.level}: on the placed database, not final: {latest}"
            if chosen["state"] == "placed" else
            f"{args.level}: on the database {latest}, not final")

    # Take the flow's chain map when it is not newer than the database, since global placement of a
    # later run rewrites it
    chain_map = os.path.join(args.build, "scan_chains.txt")
    chosen["map"] = ""
    if chosen["state"] != "given" and os.path.isfile(chain_map):
        if os.path.getmtime(chain_map) > os.path.getmtime(chosen["odb"]):
            say(f"{args.level}: note: {chain_map} is newer than the database, so it is from a later run and "
                "is not compared")
        else:
            chosen["map"] = chain_map

    # Stamp the database, so that a netlist written from an earlier one at the same path is told apart
    chosen["stamp"] = f"{os.path.getsize(chosen['odb'])} {int(os.path.getmtime(chosen['odb']))}"

    # Note whether the clock tree is built, from the stage's number
    stage_number = os.path.basename(chosen["odb"]).split("_")[0]
    chosen["tree"] = "1" if chosen["state"] == "final" or (stage_number.isdigit() and int(stage_number) >= 7) else "0"

    for corner in CORNERS:
        chosen[f"spef_{corner}"] = spefs.get(corner, "")
        say(f"{args.level}: {corner} parasitics "
            + (spefs[corner] if corner in spefs else "none belong to this database"))
    chosen["gds"] = gds
    if chosen["state"] == "final" and not gds:
        say(f"{args.level}: no stream of the final database yet")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        for key, value in chosen.items():
            handle.write(f"{key} {value}\n")


if __name__ == "__main__":
    main()
