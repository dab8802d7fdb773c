# Layout figures of a level

import argparse
import sys

import numpy
import odb
from openroad import Design, Tech

SCAN_SINK_PINS = {"SCD"}


def say(message):
    print(f"check_layout: {message}", flush=True)


def master_kind(master):
    name = master.getName()
    if master.isBlock():
        return "block"
    if master.isFiller():
        return "filler"
    if name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate"):
        return "buffer"
    if name.startswith("sg13g2_sdf"):
        return "scan_flop"
    if name.startswith("sg13g2_dl"):
        return "latch"
    if name.startswith("sg13g2_inv_"):
        return "inverter"
    return "logic"


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        points.append((box.xCenter(), box.yCenter()))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append((box.xCenter(), box.yCenter()))
    return points


def spanning_length(points):
    """Rectilinear minimum spanning tree over the pins, in database units."""
    if len(points) < 2:
        return 0
    coords = numpy.array(points, dtype=numpy.float64)
    count = len(coords)
    in_tree = numpy.zeros(count, dtype=bool)
    distance = numpy.abs(coords - coords[0]).sum(axis=1)
    in_tree[0] = True
    distance[0] = numpy.inf
    total = 0.0
    for _ in range(count - 1):
        nearest = int(numpy.argmin(distance))
        total += distance[nearest]
        in_tree[nearest] = True
        distance[nearest] = numpy.inf
        update = numpy.abs(coords - coords[nearest]).sum(axis=1)
        update[in_tree] = numpy.inf
        numpy.minimum(distance, update, out=distance)
    return total


def routed_length(net):
    wire = net.getWire()
    if wire is None:
        return None
    return wire.getLength()


def is_scan_sink(iterm):
    inst = iterm.getInst()
    kind = master_kind(inst.getMaster())
    pin = iterm.getMTerm().getName()
    if kind == "scan_flop" and pin in SCAN_SINK_PINS:
        return True
    if kind == "latch" and pin == "D" and inst.getName().startswith("scan_lockup"):
        return True
    if kind == "block" and pin.startswith("scan_in"):
        return True
    return False


def main():
    parser = argparse.ArgumentParser(description="utilization, channels, scan wiring and hold buffers of a layout")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", required=True, choices=["partition", "top"])
    parser.add_argument("--utilization-pct", type=float, default=56.0)
    parser.add_argument("--utilization-tolerance", type=float, default=0.5)
    parser.add_argument("--channel-max-um", type=float, default=30.0)
    parser.add_argument("--scan-wire-max-pct", type=float, default=8.0)
    parser.add_argument("--hold-area-max-pct", type=float, default=10.0)
    parser.add_argument("--hold-prefix", default="hold")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(args.odb)
    except Exception as error:
        say(f"FAIL: cannot read {args.odb}: {error}")
        sys.exit(1)
    block = design.getBlock()
    if block is None:
        say(f"FAIL: {args.odb} holds no design")
        sys.exit(1)
    units = block.getDbUnitsPerMicron()
    say(f"{block.getName()} from {args.odb}")
    misses = []

    # Measure the core's utilization
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    cell_area = 0.0
    macro_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master_kind(master)
        area = master.getWidth() * master.getHeight() / units ** 2
        if kind == "filler":
            continue
        if kind == "block":
            macro_area += area
            continue
        cell_area += area
        # The repair names a hold buffer holdN, after the module path of the pin it serves
        if inst.getName().split("/")[-1].startswith(args.hold_prefix) and kind == "buffer":
            hold_area += area
            hold_count += 1
    utilization = 100.0 * (cell_area + macro_area) / core_area
    say(f"core {core.dx() / units:.2f} x {core.dy() / units:.2f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    if args.level == "partition":
        if abs(utilization - args.utilization_pct) > args.utilization_tolerance:
            misses.append(f"utilization {utilization:.2f}% against the target of {args.utilization_pct:.0f}%")
        else:
            say(f"utilization {utilization:.2f}% meets {args.utilization_pct:.0f}%")

    # Measure the channels between partitions stacked north and south
    if args.level == "top":
        blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
                  and not inst.getMaster().getName().startswith("RM_")]
        if len(blocks) < 2:
            misses.append(f"the top holds {len(blocks)} partitions, so no channel can be measured")
        widest = None
        for index, first in enumerate(blocks):
            for second in blocks[index + 1:]:
                a = first.getBBox()
                b = second.getBBox()
                x_overlap = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
                y_overlap = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
                pair = f"{first.getName()}-{second.getName()}"
                if x_overlap > 0:
                    gap = max(b.yMin() - a.yMax(), a.yMin() - b.yMax()) / units
                    say(f"channel {pair}: {gap:.2f} um")
                    widest = gap if widest is None else max(widest, gap)
                    if gap > args.channel_max_um:
                        misses.append(f"channel {pair} is {gap:.2f} um wide, over {args.channel_max_um} um")
                elif y_overlap > 0:
                    gap = max(b.xMin() - a.xMax(), a.xMin() - b.xMax()) / units
                    say(f"spine between {pair}: {gap:.2f} um")
        if widest is not None:
            print(f"FIGURE channel_max_um {widest:.2f}")
        else:
            misses.append("no two partitions face each other north and south")

    # Find the scan enable tree and the scan data nets
    enable = block.findBTerm("scan_en")
    if enable is None or enable.getNet() is None:
        say("FAIL: no scan_en port")
        sys.exit(1)
    enable_nets = []
    pending = [enable.getNet()]
    while pending:
        net = pending.pop()
        enable_nets.append(net)
        for iterm in net.getITerms():
            if iterm.isInputSignal() and master_kind(iterm.getInst().getMaster()) == "buffer":
                output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    pending.append(output[0].getNet())
    enable_ids = {net.getId() for net in enable_nets}

    scan_only = {}

    def only_scan(net):
        """True when every load of the net is a scan pin or a buffer feeding only scan pins."""
        key = net.getId()
        if key in scan_only:
            return scan_only[key]
        scan_only[key] = False
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        if any(not bterm.getName().startswith("scan_out") for bterm in ports):
            return False
        result = bool(loads or ports)
        for iterm in loads:
            if is_scan_sink(iterm):
                continue
            inst = iterm.getInst()
            if master_kind(inst.getMaster()) == "buffer":
                output = [term for term in inst.getITerms() if term.isOutputSignal()]
                if output and output[0].getNet() is not None and only_scan(output[0].getNet()):
                    continue
            result = False
            break
        scan_only[key] = result
        return result

    # Sum the wirelength of every signal net and its scan share
    routed = any(net.getWire() is not None for net in block.getNets()
                 if net.getSigType() in ("SIGNAL", "CLOCK"))
    say("wirelength " + ("from the routing" if routed else
                         "estimated by a rectilinear spanning tree over the pins, since the database has no routing"))
    total = 0.0
    enable_length = 0.0
    data_length = 0.0
    shared_nets = 0
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        points = pin_points(net)
        length = routed_length(net) if routed else None
        if length is None:
            length = spanning_length(points)
        total += length
        if net.getId() in enable_ids:
            enable_length += length
            continue
        has_scan_sink = any(iterm.isInputSignal() and is_scan_sink(iterm) for iterm in net.getITerms()) or \
            any(bterm.getName().startswith("scan_out") for bterm in net.getBTerms())
        if not has_scan_sink and not only_scan(net):
            continue
        if only_scan(net):
            data_length += length
            continue

        # A net shared with functional loads counts only the wire out to its scan pins
        shared_nets += 1
        for iterm in net.getITerms():
            if not (iterm.isInputSignal() and is_scan_sink(iterm)):
                continue
            box = iterm.getBBox()
            here = (box.xCenter(), box.yCenter())
            others = [point for point in points if point != here]
            if others:
                data_length += min(abs(x - here[0]) + abs(y - here[1]) for x, y in others)
    if total <= 0:
        say("FAIL: no signal wirelength")
        sys.exit(1)
    scan_pct = 100.0 * (enable_length + data_length) / total
    say(f"wirelength {total / units / 1000:.1f} mm, scan data {data_length / units / 1000:.2f} mm "
        f"({shared_nets} nets shared with functional loads, each counted as the distance from its scan pin to "
        f"its nearest other pin), scan enable {enable_length / units / 1000:.2f} mm "
        f"in {len(enable_nets)} nets")
    print(f"FIGURE wirelength_mm {total / units / 1000:.1f}")
    print(f"FIGURE scan_enable_mm {enable_length / units / 1000:.1f}")
    print(f"FIGURE scan_data_mm {data_length / units / 1000:.1f}")
    print(f"FIGURE scan_wire_pct {scan_pct:.2f}")
    if args.level == "top":
        say("scan share of the top's own wiring reported only, since the target is each partition's")
    elif scan_pct >= args.scan_wire_max_pct:
        misses.append(f"scan nets are {scan_pct:.2f}% of the wirelength, not under {args.scan_wire_max_pct}%")

    # Share of hold buffers in the cell area
    hold_pct = 100.0 * hold_area / cell_area if cell_area > 0 else 0.0
    say(f"{hold_count} hold buffers (*/{args.hold_prefix}*) of {hold_area:.0f} um2 in {cell_area:.0f} um2 of cells")
    print(f"FIGURE hold_buffers {hold_count}")
    print(f"FIGURE hold_buffer_area_pct {hold_pct:.2f}")
    if hold_pct >= args.hold_area_max_pct:
        misses.append(f"hold buffers are {hold_pct:.2f}% of the cell area, not under {args.hold_area_max_pct}%")

    for miss in misses:
        say(f"FAIL: {miss}")
    if misses:
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
