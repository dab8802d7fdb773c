# Scan chain order by pin distance

import argparse
import sys

import numpy


def say(message):
    print(f"scan_order: {message}", flush=True)


def read_chains(path):
    ports = {}
    flops = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) == 6:
                ports[int(fields[1])] = (float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
            elif fields[0] == "flop" and len(fields) >= 7 and len(fields) % 2 == 1:
                chain = int(fields[1])
                values = [float(field) for field in fields[3:]]
                # Pins after the Q pin are the other pins of the Q net
                others = tuple(zip(values[4::2], values[5::2]))
                flops.setdefault(chain, []).append((fields[2], *values[:4], others))
            else:
                raise SystemExit(f"scan_order: {path}:{number}: cannot read '{line.strip()}'")
    if sorted(ports) != sorted(flops):
        raise SystemExit("scan_order: chains without ports or ports without flops")
    return ports, flops


def pair_stages(flops):
    """Move each synchronizer's first stage into the chain of its second, trading places with the plain
    flop there that lies nearest, so that chain lengths stay as they were."""
    where = {flop[0]: chain for chain, members in flops.items() for flop in members}
    for chain in sorted(flops):
        for first in list(flops[chain]):
            if "stage1_q" not in first[0]:
                continue
            second_name = first[0].replace("stage1_q", "stage2_q")
            if second_name not in where:
                raise SystemExit(f"scan_order: no scan flop {second_name} after {first[0]}")
            target = where[second_name]
            source = where[first[0]]
            if target == source:
                continue
            plain = [flop for flop in flops[target] if "stage1_q" not in flop[0] and "stage2_q" not in flop[0]]
            if not plain:
                raise SystemExit(f"scan_order: no plain flop to trade for {first[0]}")
            trade = min(plain, key=lambda flop: abs(flop[1] - first[1]) + abs(flop[2] - first[2]))
            flops[source] = [trade if flop[0] == first[0] else flop for flop in flops[source]]
            flops[target] = [first if flop[0] == trade[0] else flop for flop in flops[target]]
            where[first[0]] = target
            where[trade[0]] = source
    return flops


def net_pins(flop):
    return numpy.array(((flop[3], flop[4]),) + flop[5])


def reach(pins, x, y):
    """Wire from the nearest pin of a net to a point."""
    return float(numpy.min(numpy.abs(pins[:, 0] - x) + numpy.abs(pins[:, 1] - y)))


def make_units(members):
    """A unit is a flop, or a synchronizer's two stages, entered at the first SCD and left from the last Q
    net; it also keeps the last Q pin, which a lockup latch at the end of the chain takes."""
    by_name = {flop[0]: flop for flop in members}
    units = []
    for flop in members:
        if "stage2_q" in flop[0] and flop[0].replace("stage2_q", "stage1_q") in by_name:
            continue
        if "stage1_q" in flop[0]:
            second = by_name[flop[0].replace("stage1_q", "stage2_q")]
            inside = reach(net_pins(flop), second[1], second[2])
            units.append(((flop[0], second[0]), flop[1], flop[2], net_pins(second), second[3], second[4], inside))
        else:
            units.append(((flop[0],), flop[1], flop[2], net_pins(flop), flop[3], flop[4], 0.0))
    return units


def path_cost(tour, cost):
    return float(cost[tour[:-1], tour[1:]].sum())


def nearest_neighbour(cost, start, end, count):
    left = numpy.ones(count + 2, dtype=bool)
    left[[start, end]] = False
    tour = [start]
    while left.any():
        row = numpy.where(left, cost[tour[-1]], numpy.inf)
        step = int(numpy.argmin(row))
        tour.append(step)
        left[step] = False
    tour.append(end)
    return numpy.array(tour)


def two_opt(tour, cost):
    """Reverse stretches of the open path while that shortens it; costs are directed, so a reversed
    stretch is charged for its own edges run backwards."""
    improved = True
    moves = 0
    size = len(tour)
    while improved:
        improved = False
        for i in range(size - 3):
            forward = cost[tour[:-1], tour[1:]]
            backward = cost[tour[1:], tour[:-1]]
            # The port edges at either end are never reversed
            backward[[0, -1]] = forward[[0, -1]]
            # Prefix sums of the change from running each edge backwards
            change = numpy.concatenate(([0.0], numpy.cumsum(backward - forward)))
            j = numpy.arange(i + 2, size - 1)
            delta = (cost[tour[i], tour[j]] + cost[tour[i + 1], tour[j + 1]]
                     - forward[i] - forward[j] + change[j] - change[i + 1])
            best = int(numpy.argmin(delta))
            if delta[best] < -1e-6:
                stop = j[best]
                tour[i + 1:stop + 1] = tour[i + 1:stop + 1][::-1].copy()
                improved = True
                moves += 1
    return tour, moves


def or_opt(tour, cost, longest=8):
    """Move stretches of one to eight units elsewhere in the path, either way round."""
    improved = True
    moves = 0
    while improved:
        improved = False
        for length in range(1, longest + 1):
            i = 1
            while i + length < len(tour):
                segment = tour[i:i + length]
                before, after = tour[i - 1], tour[i + length]
                forward_inside = float(cost[segment[:-1], segment[1:]].sum())
                backward_inside = float(cost[segment[1:], segment[:-1]].sum())
                removed = cost[before, segment[0]] + cost[segment[-1], after] - cost[before, after]
                rest = numpy.concatenate((tour[:i], tour[i + length:]))
                here, there = rest[:-1], rest[1:]
                gap = cost[here, there]
                keep = cost[here, segment[0]] + cost[segment[-1], there] - gap
                turn = cost[here, segment[-1]] + cost[segment[0], there] - gap + backward_inside - forward_inside
                # Putting the stretch back where it was gains nothing
                keep[i - 1] = numpy.inf
                turn[i - 1] = numpy.inf if length == 1 else turn[i - 1]
                options = numpy.minimum(keep, turn)
                best = int(numpy.argmin(options))
                if options[best] - removed < -1e-6:
                    piece = segment if keep[best] <= turn[best] else segment[::-1]
                    tour = numpy.concatenate((rest[:best + 1], piece, rest[best + 1:]))
                    improved = True
                    moves += 1
                else:
                    i += 1
    return tour, moves


def order_chain(units, port):
    count = len(units)
    entry = numpy.array([[unit[1], unit[2]] for unit in units] + [[port[0], port[1]], [port[2], port[3]]])
    start, end = count, count + 1

    # Directed cost from one unit's Q net to the next unit's SCD
    # The SCD pin joins the Q net at its nearest pin, as a router would, and the scan_out port is reached from
    # the last Q pin, where the lockup latch is put.
    cost = numpy.empty((count + 2, count + 2))
    for index, unit in enumerate(units):
        pins = unit[3]
        cost[index] = numpy.min(numpy.abs(pins[:, None, 0] - entry[None, :, 0])
                                + numpy.abs(pins[:, None, 1] - entry[None, :, 1]), axis=0)
        cost[index, end] = abs(unit[4] - port[2]) + abs(unit[5] - port[3])
    cost[start] = numpy.abs(port[0] - entry[:, 0]) + numpy.abs(port[1] - entry[:, 1])
    cost[end] = numpy.inf
    cost[:, start] = numpy.inf
    numpy.fill_diagonal(cost, numpy.inf)
    cost[start, end] = numpy.inf

    tour = nearest_neighbour(cost, start, end, count)
    first = path_cost(tour, cost)
    total_moves = 0
    while True:
        tour, reversed_moves = two_opt(tour, cost)
        tour, moved = or_opt(tour, cost)
        total_moves += reversed_moves + moved
        if moved == 0:
            break
    if tour[0] != start or tour[-1] != end or sorted(tour[1:-1].tolist()) != list(range(count)):
        raise SystemExit("scan_order: the improved path lost a unit")
    inside = sum(unit[6] for unit in units)
    return [int(step) for step in tour[1:-1]], first + inside, path_cost(tour, cost) + inside, total_moves


def main():
    parser = argparse.ArgumentParser(description="order each scan chain by its pin distances")
    parser.add_argument("placement", help="chain ports and scan flop pins, in database units")
    parser.add_argument("order", help="chain number and flop name, one per line, in scan order")
    parser.add_argument("--units", type=float, default=1000.0, help="database units per micron")
    args = parser.parse_args()

    ports, flops = read_chains(args.placement)
    sizes = {chain: len(members) for chain, members in flops.items()}
    flops = pair_stages(flops)
    lines = []
    for chain in sorted(flops):
        units = make_units(flops[chain])
        steps, first, final, moves = order_chain(units, ports[chain])
        names = [name for step in steps for name in units[step][0]]
        if len(names) != sizes[chain]:
            raise SystemExit(f"scan_order: chain {chain} has {len(names)} flops, not {sizes[chain]}")
        lines.extend(f"{chain} {name}" for name in names)
        say(f"chain {chain}: {len(names)} flops, nearest neighbour {first / args.units:.0f} um, "
            f"after {moves} moves {final / args.units:.0f} um")
    with open(args.order, "w") as target:
        target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
