# Scan enable clusters by placement

import argparse
import sys

import numpy


def say(message):
    print(f"scan_enable_clusters: {message}", flush=True)


def spanning_length(xs, ys):
    """Rectilinear minimum spanning tree over a few points, in plain Python, which is faster than numpy
    at this size."""
    count = len(xs)
    distance = [abs(xs[index] - xs[0]) + abs(ys[index] - ys[0]) for index in range(count)]
    used = [False] * count
    used[0] = True
    total = 0.0
    for _ in range(count - 1):
        nearest = -1
        shortest = float("inf")
        for index in range(count):
            if not used[index] and distance[index] < shortest:
                shortest = distance[index]
                nearest = index
        total += shortest
        used[nearest] = True
        x, y = xs[nearest], ys[nearest]
        for index in range(count):
            if not used[index]:
                distance[index] = min(distance[index], abs(xs[index] - x) + abs(ys[index] - y))
    return total


def net_length(points):
    """Spanning tree over the sinks and a buffer at their centre."""
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    xs.append(sum(xs) / len(xs))
    ys.append(sum(ys) / len(ys))
    return spanning_length(xs, ys)


def split(indices, points, names, fanout):
    """Halve across the longer side into groups of at most the fanout, all of about the same size."""
    count = len(indices)
    if count <= fanout:
        return [indices]
    span = points[indices].max(axis=0) - points[indices].min(axis=0)
    axis = 0 if span[0] >= span[1] else 1
    indices = sorted(sorted(indices, key=lambda index: names[index]), key=lambda index: points[index, axis])
    groups = (count + fanout - 1) // fanout
    first = round(count * (groups // 2) / groups)
    return split(indices[:first], points, names, fanout) + split(indices[first:], points, names, fanout)


def refine(groups, points, places, fanout, rounds, neighbours):
    """Trade sinks between nearby clusters, or move one into a cluster with room, while that shortens
    the two nets."""
    def length(group):
        return net_length([places[index] for index in group])

    groups = [list(group) for group in groups]
    lengths = [length(group) for group in groups]
    for round_number in range(rounds):
        centres = numpy.array([points[group].mean(axis=0) for group in groups])
        changes = 0
        for one in range(len(groups)):
            distance = numpy.abs(centres - centres[one]).sum(axis=1)
            for other in numpy.argsort(distance, kind="stable")[1:neighbours + 1]:
                other = int(other)
                best = (lengths[one] + lengths[other] - 1.0, None, None, None)
                for first in range(len(groups[one])):
                    # Trade a pair of sinks
                    for second in range(len(groups[other])):
                        left = groups[one][:first] + [groups[other][second]] + groups[one][first + 1:]
                        right = groups[other][:second] + [groups[one][first]] + groups[other][second + 1:]
                        total = length(left) + length(right)
                        if total < best[0]:
                            best = (total, left, right, None)
                    # Move a sink into room
                    if len(groups[other]) < fanout and len(groups[one]) > 1:
                        left = groups[one][:first] + groups[one][first + 1:]
                        right = groups[other] + [groups[one][first]]
                        total = length(left) + length(right)
                        if total < best[0]:
                            best = (total, left, right, None)
                if best[1] is not None:
                    groups[one], groups[other] = best[1], best[2]
                    lengths[one] = length(groups[one])
                    lengths[other] = length(groups[other])
                    centres[one] = points[groups[one]].mean(axis=0)
                    centres[other] = points[groups[other]].mean(axis=0)
                    changes += 1
        say(f"round {round_number + 1}: {changes} changes, {sum(lengths) / 1000.0:.0f} um")
        if changes == 0:
            break
    return groups, lengths


def main():
    parser = argparse.ArgumentParser(description="cluster the scan enable sinks by placement")
    parser.add_argument("sinks", help="one sink a line: name, x and y in database units")
    parser.add_argument("clusters", help="one cluster a line: the names of its sinks")
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--rounds", type=int, default=2)
    parser.add_argument("--neighbours", type=int, default=4)
    parser.add_argument("--units", type=float, default=1000.0, help="database units per micron")
    args = parser.parse_args()

    names = []
    places = []
    with open(args.sinks) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"scan_enable_clusters: {args.sinks}:{number}: cannot read '{line.strip()}'")
            names.append(fields[0])
            places.append((float(fields[1]), float(fields[2])))
    if len(set(names)) != len(names):
        raise SystemExit("scan_enable_clusters: a sink is listed twice")
    points = numpy.array(places)

    groups = split(list(range(len(names))), points, names, args.fanout)
    first = sum(net_length([places[index] for index in group]) for group in groups)
    say(f"{len(names)} sinks in {len(groups)} clusters of at most {args.fanout}, {first / args.units:.0f} um")
    groups, lengths = refine(groups, points, places, args.fanout, args.rounds, args.neighbours)
    if sorted(index for group in groups for index in group) != list(range(len(names))) or \
            max(len(group) for group in groups) > args.fanout:
        raise SystemExit("scan_enable_clusters: the clusters lost a sink or broke the fanout")
    with open(args.clusters, "w") as target:
        for group in groups:
            target.write(" ".join(names[index] for index in sorted(group, key=lambda index: names[index])) + "\n")


if __name__ == "__main__":
    sys.exit(main())
