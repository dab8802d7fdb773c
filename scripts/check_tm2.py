#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

# TM2.bR of the kit's layout rules
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def say(message):
    print(f"check_tm2: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing where a line is wide and runs alongside")
    parser.add_argument("--layout", required=True, help="GDS or OASIS file, or a DEF with --tech")
    parser.add_argument("--tech", help="KLayout technology file whose LEF and DEF settings read a DEF")
    parser.add_argument("--map", help="layer map of the DEF's layer names")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for a DEF")
    parser.add_argument("--top", help="top cell, else the layout's only top cell")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer")
    parser.add_argument("--exclude", default="27/0", help="inductor layer, where the rule does not apply")
    parser.add_argument("--sanity-layer", default="8/0", help="Metal1, which every layout of a level holds")
    parser.add_argument("--report", help="marker database of the violations")
    args = parser.parse_args()

    if not args.layout or not os.path.isfile(args.layout):
        say(f"FAIL: no layout {args.layout or 'of the final database yet'}")
        sys.exit(1)
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if args.layout.endswith(".def"):
        if not args.tech or not args.map:
            say("FAIL: a DEF needs --tech and --map")
            sys.exit(1)
        technology = db.Technology()
        technology.load(args.tech)
        options = technology.load_layout_options
        options.lefdef_config.map_file = args.map
        options.lefdef_config.lef_files = args.lef
        options.lefdef_config.read_lef_with_def = False
        say("note: measured on a DEF of the database, not on a streamed GDS")
    try:
        layout.read(args.layout, options)
    except RuntimeError as error:
        say(f"FAIL: cannot read {args.layout}: {error}")
        sys.exit(1)
    if args.top:
        cell = layout.cell(args.top)
        if cell is None:
            say(f"FAIL: {args.layout} has no cell {args.top}")
            sys.exit(1)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            say(f"FAIL: {args.layout} has {len(tops)} top cells, name one with --top")
            sys.exit(1)
        cell = tops[0]
    say(f"{cell.name} from {args.layout}")

    def region(spec):
        layer, datatype = (int(part) for part in spec.split("/"))
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(cell.begin_shapes_rec(index))

    # Require Metal1, to tell an empty or badly mapped stream from a layout without TopMetal2
    if region(args.sanity_layer).is_empty():
        say(f"FAIL: {args.layout} has no shapes on {args.sanity_layer} under {cell.name}, so it is no layout of the level")
        sys.exit(1)

    # Find the wide parts of every TopMetal2 line
    metal = region(args.layer).merged()
    metal -= region(args.exclude)
    units = layout.dbu
    half_wide = int(round(WIDE_UM / 2 / units))
    wide = metal.sized(-half_wide).sized(half_wide) & metal
    say(f"TopMetal2: {metal.count()} shapes, {metal.area() * units * units:.0f} um2, "
        f"{wide.count()} parts wider than {WIDE_UM} um")

    # Flag any line closer than the rule to a wide part along more than the run length
    space = int(round(SPACE_UM / units))
    run = int(round(RUN_UM / units)) + 1
    violations = metal.separation_check(wide, space, False, db.Metrics.Euclidian, None, run, None)
    count = violations.count()
    print(f"FIGURE tm2_br_violations {count}")
    if args.report:
        database = rdb.ReportDatabase("TM2.bR")
        database.top_cell_name = cell.name
        category = database.create_category("TM2.bR")
        report_cell = database.create_cell(cell.name)
        for pair in violations.each():
            item = database.create_item(report_cell.rdb_id(), category.rdb_id())
            item.add_value(pair.to_dtype(units))
        database.save(args.report)
    if count:
        for pair in list(violations.each())[:10]:
            box = pair.bbox()
            say(f"FAIL: TopMetal2 lines {pair.distance() * units:.2f} um apart beside a wide line near "
                f"({box.center().x * units:.1f}, {box.center().y * units:.1f}) um")
        say(f"FAIL: {count} places break TM2.bR ({SPACE_UM} um beside lines over {WIDE_UM} um wide "
            f"for more than {RUN_UM} um)")
        sys.exit(1)
    if metal.count() == 0:
        say("no TopMetal2 in this layout, so TM2.bR has nothing to measure")
    say("PASS")


if __name__ == "__main__":
    main()
