#!/usr/bin/env python3
"""Where routing congestion sits and which units own it, from router2 heatmaps or a routed netlist."""
import argparse
import collections
import csv
import json
import re
import sys

# Span wires that start in every logic tile (H00, H01, V00 and V01 four each, H02 and V02
# sixteen, H06 and V06 eight)
SPAN_WIRES_PER_TILE = 64
SPAN_WIRE = re.compile(r"^X(\d+)/Y(\d+)/([HV]0[0126])[A-Z]\d{4}$")
UNIT = re.compile(r"^(g_port\[(\d)\]\.(u_\w+)|u_\w+)")
WINDOW = 8


def unit_of(net):
    """Unit of a net by its name prefix, with the port for the units of a port."""
    match = UNIT.match(net)
    if not match:
        return "top"
    if match.group(2) is not None:
        return "%s[%s]" % (match.group(3), match.group(2))
    return match.group(1)


def unit_kind(unit):
    return unit.split("[")[0]


def read_grid(path):
    with open(path) as handle:
        return [[int(value) for value in row if value != ""] for row in csv.reader(handle)]


def heatmap(prefix, iteration):
    """Overuse by coordinate and by net of one router2 iteration."""
    try:
        grid = read_grid("%s_congestion_by_coordinate_%d.csv" % (prefix, iteration))
        with open("%s_congestion_by_net_%d.csv" % (prefix, iteration)) as handle:
            by_net = {}
            for row in csv.reader(handle):
                if len(row) != 2:
                    raise ValueError("unexpected line in net heatmap: %r" % row)
                by_net[row[0]] = int(row[1])
    except (OSError, ValueError) as error:
        sys.exit("congestion_map: %s" % error)
    cells = {(x, y): value for x, column in enumerate(grid) for y, value in enumerate(column) if value}
    return cells, by_net


def routed(path):
    """Span wires used per tile and per unit, from the ROUTING attributes of a routed netlist."""
    try:
        with open(path) as handle:
            design = json.load(handle)
        nets = design["modules"]["top"]["netnames"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("congestion_map: %s: %s" % (path, error))
    cells = collections.Counter()
    owners = collections.defaultdict(collections.Counter)
    by_net = collections.Counter()
    routed_nets = 0
    for name, net in nets.items():
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing:
            continue
        routed_nets += 1
        fields = routing.split(";")
        for index in range(0, len(fields) - 2, 3):
            match = SPAN_WIRE.match(fields[index])
            if match:
                tile = (int(match.group(1)), int(match.group(2)))
                cells[tile] += 1
                owners[tile][unit_of(name)] += 1
                by_net[name] += 1
    if routed_nets == 0:
        sys.exit("congestion_map: %s holds no routing" % path)
    return cells, owners, by_net


def windows(cells):
    total = collections.Counter()
    for (x, y), value in cells.items():
        total[(x // WINDOW * WINDOW, y // WINDOW * WINDOW)] += value
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--heatmap", help="prefix given to --router2-heatmap")
    parser.add_argument("--iteration", type=int, default=1, help="router2 iteration to read")
    parser.add_argument("--routed", help="routed netlist written by nextpnr")
    parser.add_argument("--top", type=int, default=12, help="windows and nets to list")
    args = parser.parse_args()
    if bool(args.heatmap) == bool(args.routed):
        sys.exit("congestion_map: give exactly one of --heatmap and --routed")

    if args.heatmap:
        cells, by_net = heatmap(args.heatmap, args.iteration)
        total = sum(cells.values())
        print("overuse, iteration %d: %d on %d tiles" % (args.iteration, total, len(cells)))
        if sum(by_net.values()) == 0 and total:
            sys.exit("congestion_map: the net heatmap is empty while tiles are overused")
        by_unit = collections.Counter()
        for net, value in by_net.items():
            by_unit[unit_of(net)] += value
        by_kind = collections.Counter()
        for unit, value in by_unit.items():
            by_kind[unit_kind(unit)] += value
        net_total = sum(by_net.values())
        print("\nWindow (X, Y, %d tiles)  overuse" % WINDOW)
        for (x, y), value in windows(cells).most_common(args.top):
            print("X%d-%d Y%d-%d  %d" % (x, x + WINDOW - 1, y, y + WINDOW - 1, value))
        print("\nUnit kind  overused wires on its nets  share")
        for kind, value in by_kind.most_common():
            print("%-18s %7d  %5.1f%%" % (kind, value, 100.0 * value / net_total))
        print("\nUnit  overused wires on its nets")
        for unit, value in by_unit.most_common(args.top * 2):
            print("%-18s %7d" % (unit, value))
        print("\nNet  overused wires")
        for net, value in sorted(by_net.items(), key=lambda item: -item[1])[:args.top]:
            print("%s  %d" % (net, value))
        return

    cells, owners, by_net = routed(args.routed)
    capacity = WINDOW * WINDOW * SPAN_WIRES_PER_TILE
    used = windows(cells)
    print("span wires used: %d on %d tiles, %.1f%% of a logic tile's %d on average" %
          (sum(cells.values()), len(cells), 100.0 * sum(cells.values()) / (len(cells) * SPAN_WIRES_PER_TILE),
           SPAN_WIRES_PER_TILE))
    print("\nWindow (X, Y, %d tiles)  span wires used  of capacity  first three units" % WINDOW)
    for (x0, y0), value in used.most_common(args.top):
        unit_total = collections.Counter()
        for (x, y), counter in owners.items():
            if x0 <= x < x0 + WINDOW and y0 <= y < y0 + WINDOW:
                unit_total.update(counter)
        leaders = ", ".join("%s %d%%" % (unit, 100.0 * count / value) for unit, count in unit_total.most_common(3))
        print("X%d-%d Y%d-%d  %d  %.1f%%  %s" % (x0, x0 + WINDOW - 1, y0, y0 + WINDOW - 1, value,
                                                100.0 * value / capacity, leaders))
    by_kind = collections.Counter()
    for counter in owners.values():
        for unit, count in counter.items():
            by_kind[unit_kind(unit)] += count
    print("\nUnit kind  span wires  share")
    for kind, value in by_kind.most_common():
        print("%-18s %7d  %5.1f%%" % (kind, value, 100.0 * value / sum(cells.values())))
    print("\nNet  span wires")
    for net, value in by_net.most_common(args.top):
        print("%s  %d" % (net, value))


if __name__ == "__main__":
    main()
