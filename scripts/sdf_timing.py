#!/usr/bin/env python3
"""Hold check and clock crossing delays from the routed SDF that nextpnr-ecp5 writes."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

CORNERS = ("min", "typ", "max")

# Cells whose outputs start a new clock. A PLL output has its own phase, and the
# divided clock of a CLKDIVF is a clock of its own even though it shares the edge
# clock's source.
CLOCK_GENERATORS = {"EHXPLLL", "CLKDIVF"}

# Drivers of constant nets after packing
CONSTANT_CELLS = re.compile(r"^\$PACKER_(GND|VCC)")

TRIPLE = r"\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)"
HEADER_LINE = re.compile(r"^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER) .*\)$")
TIMESCALE_LINE = re.compile(r"^\(TIMESCALE (1|10|100)(ps|ns)\)$")
INTERCONNECT_LINE = re.compile(rf"^\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
IOPATH_LINE = re.compile(rf"^\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
PORT_LINE = re.compile(rf"^\(PORT (\S+) {TRIPLE} {TRIPLE}\)$")
SETUPHOLD_LINE = re.compile(rf"^\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) {TRIPLE} {TRIPLE}\)$")
CHECK_LINE = re.compile(rf"^\((PERIOD|WIDTH) \((posedge|negedge) (\S+)\) {TRIPLE}\)$")
CELLTYPE_LINE = re.compile(r'^\(CELLTYPE "(.*)"\)$')
INSTANCE_LINE = re.compile(r"^\(INSTANCE ?(.*)\)$")
BARE_LINES = {"(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", ")"}


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(name):
    """An SDF pin path 'cell/port', split at the last divider."""
    text = unescape(name)
    cell, divider, port = text.rpartition("/")
    if not divider or not cell:
        raise CheckError(f"pin {name} has no cell part")
    return cell, port


def edge_delay(numbers, scale):
    """Rise and fall triples as per-corner (early, late) pairs in ns."""
    rise = [float(value) * scale for value in numbers[0:3]]
    fall = [float(value) * scale for value in numbers[3:6]]
    return tuple((min(rise[k], fall[k]), max(rise[k], fall[k])) for k in range(3))


class Timing:
    def __init__(self):
        self.cell_type = {}
        self.fanout = defaultdict(list)      # pin -> [(pin, delay)]
        self.driver = {}                     # pin -> (pin, delay)
        self.arcs = defaultdict(list)        # cell -> [(from port, to port, delay)]
        self.checks = {}                     # data pin -> (clock pin, edge, setup, hold)
        self.clock_ports = defaultdict(set)  # cell type -> clock ports

    # -----------------------------------------------------------------------
    # Reading

    def read_sdf(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"SDF {path} does not exist")
        scale = None
        cell = None
        seen_interconnect = False
        with open(path, encoding="utf-8", errors="replace") as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or line in BARE_LINES or HEADER_LINE.match(line):
                    continue
                where = f"{path}:{number}"
                match = TIMESCALE_LINE.match(line)
                if match:
                    scale = float(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
                    continue
                if scale is None:
                    raise CheckError(f"{where}: delay data before TIMESCALE")
                match = CELLTYPE_LINE.match(line)
                if match:
                    cell = {"type": match.group(1), "name": None}
                    continue
                match = INSTANCE_LINE.match(line)
                if match:
                    if cell is None:
                        raise CheckError(f"{where}: INSTANCE outside a CELL")
                    cell["name"] = unescape(match.group(1).strip())
                    if cell["name"]:
                        self.cell_type[cell["name"]] = cell["type"]
                    continue
                match = INTERCONNECT_LINE.match(line)
                if match:
                    source = split_pin(match.group(1))
                    sink = split_pin(match.group(2))
                    delay = edge_delay(match.groups()[2:8], scale)
                    if sink in self.driver:
                        raise CheckError(f"{where}: {'/'.join(sink)} has a second driver")
                    self.driver[sink] = (source, delay)
                    self.fanout[source].append((sink, delay))
                    seen_interconnect = True
                    continue
                if cell is None or not cell["name"]:
                    raise CheckError(f"{where}: cell data outside a named CELL: {line}")
                match = IOPATH_LINE.match(line)
                if match:
                    delay = edge_delay(match.groups()[2:8], scale)
                    self.arcs[cell["name"]].append((unescape(match.group(1)), unescape(match.group(2)), delay))
                    continue
                match = SETUPHOLD_LINE.match(line)
                if match:
                    data_port = unescape(match.group(2))
                    clock_port = unescape(match.group(4))
                    values = [float(value) * scale for value in match.groups()[4:10]]
                    setup, hold = tuple(values[0:3]), tuple(values[3:6])
                    pin = (cell["name"], data_port)
                    previous = self.checks.get(pin)
                    if previous and previous[0][1] != clock_port:
                        raise CheckError(f"{where}: {'/'.join(pin)} is checked against two clocks")
                    if previous:
                        setup = tuple(max(a, b) for a, b in zip(previous[2], setup))
                        hold = tuple(max(a, b) for a, b in zip(previous[3], hold))
                    self.checks[pin] = ((cell["name"], clock_port), match.group(3), setup, hold)
                    self.clock_ports[cell["type"]].add(clock_port)
                    continue
                if CHECK_LINE.match(line):
                    continue
                # Route delays written per input port instead of as INTERCONNECT carry no
                # driver, so a file in that form cannot be analysed.
                if PORT_LINE.match(line):
                    raise CheckError(f"{where}: PORT delays without INTERCONNECT are not supported")
                raise CheckError(f"{where}: unparsed line: {line}")
        if scale is None or not seen_interconnect:
            raise CheckError(f"{path} has no TIMESCALE or no INTERCONNECT entries")
        if not self.checks:
            raise CheckError(f"{path} has no SETUPHOLD checks")

    def is_clock_port(self, cell, port):
        return port in self.clock_ports.get(self.cell_type.get(cell, ""), ())

    # -----------------------------------------------------------------------
    # Clock arrival

    def clock_arrival(self, pin, memo, trail=()):
        """Clock root, per-corner (early, late) arrival at a pin and whether the root is a
        register, or None for a branch that carries no clock (a constant)."""
        if pin in memo:
            return memo[pin]
        if pin in trail:
            raise CheckError(f"clock path loops through {'/'.join(pin)}")
        trail = trail + (pin,)
        if pin not in self.driver:
            raise CheckError(f"clock pin {'/'.join(pin)} has no driver in the SDF")
        source, wire = self.driver[pin]
        cell, port = source
        if CONSTANT_CELLS.match(cell):
            memo[pin] = None
            return None
        cell_type = self.cell_type.get(cell, "")
        inputs = [arc for arc in self.arcs.get(cell, []) if arc[1] == port]
        registered = False
        if cell_type in CLOCK_GENERATORS or not inputs:
            root, arrival = source, ((0.0, 0.0),) * 3
        elif any(self.is_clock_port(cell, arc[0]) for arc in inputs):
            # A register output used as a clock: a generated clock of its own
            root, arrival, registered = source, ((0.0, 0.0),) * 3, True
        else:
            branches = []
            for from_port, _, delay in inputs:
                upstream = self.clock_arrival((cell, from_port), memo, trail)
                if upstream is not None:
                    branches.append((upstream[0], tuple((upstream[1][k][0] + delay[k][0],
                                                         upstream[1][k][1] + delay[k][1]) for k in range(3)),
                                     upstream[2]))
            # A register feeding a clock cell beside a real clock is a control input
            # (the STOP of an ECLKSYNCB, for example), not a second source.
            if any(not branch[2] for branch in branches):
                branches = [branch for branch in branches if not branch[2]]
            registered = any(branch[2] for branch in branches)
            roots = {branch[0] for branch in branches}
            if not roots:
                memo[pin] = None
                return None
            if len(roots) > 1:
                names = ", ".join(sorted("/".join(root) for root in roots))
                raise CheckError(f"clock at {'/'.join(pin)} comes from more than one source: {names}")
            root = roots.pop()
            arrival = tuple((min(branch[1][k][0] for branch in branches),
                             max(branch[1][k][1] for branch in branches)) for k in range(3))
        result = (root, tuple((arrival[k][0] + wire[k][0], arrival[k][1] + wire[k][1]) for k in range(3)), registered)
        memo[pin] = result
        return result

    # -----------------------------------------------------------------------
    # Data paths

    def analyse(self):
        memo = {}
        launches = []
        combinational = defaultdict(list)
        for cell, arcs in self.arcs.items():
            for from_port, to_port, delay in arcs:
                if self.is_clock_port(cell, from_port):
                    clock = self.clock_arrival((cell, from_port), memo)
                    if clock is not None:
                        launches.append(((cell, to_port), clock[:2], delay, (cell, from_port)))
                else:
                    combinational[(cell, from_port)].append(((cell, to_port), delay))

        # Arrival per pin and launching clock, each corner: earliest with the
        # launch clock (for hold) and latest without it (for crossing delays).
        early = defaultdict(dict)
        late = defaultdict(dict)
        origin = defaultdict(dict)
        for pin, (root, clock), delay, clock_pin in launches:
            for k in range(3):
                value = clock[k][0] + delay[k][0]
                key = (root, k)
                if value < early[pin].get(key, float("inf")):
                    early[pin][key] = value
                    origin[pin][key] = clock_pin
                late[pin][key] = max(late[pin].get(key, float("-inf")), delay[k][1])

        order = self.topological_order(combinational, [launch[0] for launch in launches])
        predecessor = {}
        for pin in order:
            if pin not in early:
                continue
            successors = [(sink, delay) for sink, delay in self.fanout.get(pin, [])]
            successors += combinational.get(pin, [])
            for sink, delay in successors:
                for key, value in early[pin].items():
                    k = key[1]
                    arrival = value + delay[k][0]
                    if arrival < early[sink].get(key, float("inf")):
                        early[sink][key] = arrival
                        origin[sink][key] = origin[pin][key]
                        predecessor[(sink, key)] = pin
                    late_value = late[pin][key] + delay[k][1]
                    if late_value > late[sink].get(key, float("-inf")):
                        late[sink][key] = late_value
        return memo, early, late, origin, predecessor

    def topological_order(self, combinational, starts):
        starts = list(dict.fromkeys(starts))
        indegree = defaultdict(int)
        reachable = set(starts)
        stack = list(starts)
        while stack:
            pin = stack.pop()
            for sink, _ in self.fanout.get(pin, []) + combinational.get(pin, []):
                indegree[sink] += 1
                if sink not in reachable:
                    reachable.add(sink)
                    stack.append(sink)
        ready = [pin for pin in starts if indegree[pin] == 0]
        order = []
        while ready:
            pin = ready.pop()
            order.append(pin)
            for sink, _ in self.fanout.get(pin, []) + combinational.get(pin, []):
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        if len(order) != len(reachable):
            raise CheckError(f"the data paths hold a combinational loop ({len(reachable) - len(order)} pins in it)")
        return order


# ---------------------------------------------------------------------------
# Clock names and the crossing table


def clock_names(routed_json, roots):
    """Name each clock root after the net it drives in the routed netlist."""
    names = {root: "/".join(root) for root in roots}
    if not routed_json:
        return names
    if not os.path.isfile(routed_json):
        raise CheckError(f"routed netlist {routed_json} does not exist")
    with open(routed_json, encoding="utf-8") as handle:
        netlist = json.load(handle)
    modules = [module for module in netlist.get("modules", {}).values() if module.get("cells")]
    if len(modules) != 1:
        raise CheckError(f"{routed_json} does not hold exactly one placed module")
    module = modules[0]
    by_bit = defaultdict(list)
    for name, net in module.get("netnames", {}).items():
        bits = net.get("bits", [])
        for index, bit in enumerate(bits):
            by_bit[bit].append(name if len(bits) == 1 else f"{name}[{index}]")
    for root in roots:
        cell = module["cells"].get(root[0])
        bits = cell.get("connections", {}).get(root[1], []) if cell else []
        candidates = by_bit.get(bits[0], []) if bits else []
        if candidates:
            names[root] = min(candidates, key=lambda name: (name.count("$"), len(name), name))
    return names


def read_crossings(path):
    """Crossing table: id, launch clock, capture clock, endpoint pattern, bound in ns or '-'."""
    rows = []
    if not os.path.isfile(path):
        raise CheckError(f"crossing table {path} does not exist")
    with open(path, encoding="utf-8") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 5:
                raise CheckError(f"{path}:{number}: expected five fields, got: {line}")
            name, launch, capture, pattern, bound = fields
            try:
                rows.append((name, re.compile(launch), re.compile(capture), re.compile(pattern),
                             None if bound == "-" else float(bound)))
            except (re.error, ValueError) as error:
                raise CheckError(f"{path}:{number}: {error}") from error
    if not rows:
        raise CheckError(f"{path} lists no crossing")
    return rows


# ---------------------------------------------------------------------------
# Report


def check(arguments):
    timing = Timing()
    timing.read_sdf(arguments.sdf)
    memo, early, late, origin, predecessor = timing.analyse()

    endpoints = []
    for pin, (clock_pin, _edge, _setup, hold) in timing.checks.items():
        clock = timing.clock_arrival(clock_pin, memo)
        if clock is not None:
            endpoints.append((pin, clock_pin, clock[:2], hold))
    roots = {clock[0] for _, _, clock, _ in endpoints}
    roots |= {key[0] for values in early.values() for key in values}
    names = clock_names(arguments.json, roots)
    crossings = read_crossings(arguments.crossings) if arguments.crossings else []

    hold_stats = {}
    worst_paths = {}
    crossing_max = {}
    unlisted = defaultdict(int)
    crossing_paths = {}
    classified = []
    for pin, clock_pin, (capture_root, capture_clock), hold in endpoints:
        capture_name = names[capture_root]
        stats = hold_stats.setdefault(capture_name, {"endpoints": 0, "violations": 0, "worst": None})
        stats["endpoints"] += 1
        violated = False
        for key, arrival in early.get(pin, {}).items():
            launch_root, k = key
            if launch_root != capture_root:
                continue
            slack = arrival - (capture_clock[k][1] + hold[k])
            if slack < 0:
                violated = True
            if stats["worst"] is None or slack < stats["worst"][0]:
                stats["worst"] = (slack, CORNERS[k])
                worst_paths[capture_name] = (pin, key, slack, clock_pin)
        if violated:
            stats["violations"] += 1
        for key, delay in late.get(pin, {}).items():
            launch_root, k = key
            if launch_root == capture_root or k != 2:
                continue
            launch_name = names[launch_root]
            endpoint = "/".join(pin)
            crossing_paths[(launch_name, capture_name, endpoint)] = delay
            match = next((row for row in crossings if row[1].fullmatch(launch_name)
                          and row[2].fullmatch(capture_name) and row[3].search(endpoint)), None)
            if arguments.endpoints:
                classified.append(f"{match[0] if match else 'unlisted'} {launch_name} -> {capture_name} "
                                  f"{endpoint} {delay:.3f}")
            if match is None:
                unlisted[(launch_name, capture_name)] += 1
                continue
            entry = crossing_max.setdefault((match[0], launch_name, capture_name),
                                            {"paths": 0, "max": float("-inf"), "pin": None})
            entry["paths"] += 1
            if delay > entry["max"]:
                entry["max"], entry["pin"] = delay, endpoint

    lines = [f"Hold and clock crossing check of {arguments.sdf}", ""]
    lines.append("Hold within one clock, every corner of the SDF triples, launch and capture clock")
    lines.append("arrival traced from the clock's own source")
    lines.append("")
    lines.append(f"{'Clock':<40}{'Endpoints':>10}{'Violations':>12}{'Worst slack':>13}  Corner")
    hold_failed = False
    for name in sorted(hold_stats):
        stats = hold_stats[name]
        worst = f"{stats['worst'][0]:.3f}" if stats["worst"] else "-"
        corner = stats["worst"][1] if stats["worst"] else "-"
        lines.append(f"{name:<40}{stats['endpoints']:>10}{stats['violations']:>12}{worst:>13}  {corner}")
        hold_failed |= stats["violations"] > 0
    lines.append("")
    for name in sorted(worst_paths):
        pin, key, slack, clock_pin = worst_paths[name]
        lines.append(f"Worst hold path of {name} ({CORNERS[key[1]]}, slack {slack:.3f} ns):")
        lines += ["  " + step for step in trace(pin, key, origin, predecessor, clock_pin)]
    for name in sorted(hold_stats):
        stats = hold_stats[name]
        worst = f"{stats['worst'][0]:.3f} ns" if stats["worst"] else "none"
        lines.append(f"hold {name}: {stats['violations']} violations, worst slack {worst}")

    crossing_failed = False
    if not crossings:
        pairs = defaultdict(lambda: [0, float("-inf")])
        for (launch, capture, endpoint), delay in crossing_paths.items():
            pairs[(launch, capture)][0] += 1
            pairs[(launch, capture)][1] = max(pairs[(launch, capture)][1], delay)
        lines += ["", "Clock crossings, not classified because no crossing table was given", ""]
        for (launch, capture), (count, delay) in sorted(pairs.items()):
            lines.append(f"{launch} -> {capture}: {count} endpoints, routed max {delay:.3f} ns")
    else:
        lines += ["", "Clock crossings, routed maximum from launching flop to first destination flop (max corner)", ""]
        lines.append(f"{'Crossing':<10}{'From':<30}{'To':<30}{'Paths':>7}{'Routed max':>12}{'Bound':>8}  Result")
        bounds = {}
        for name, _, _, _, bound in crossings:
            bounds.setdefault(name, bound)
        for name, bound in bounds.items():
            entries = sorted((key[1:], entry) for key, entry in crossing_max.items() if key[0] == name)
            if not entries:
                lines.append(f"{name:<10}{'':<30}{'':<30}{0:>7}{'-':>12}{bound_text(bound):>8}  no path found")
                crossing_failed |= bound is not None
                continue
            for (launch, capture), entry in entries:
                if bound is None:
                    verdict = "no bound"
                else:
                    verdict = "PASS" if entry["max"] <= bound else "FAIL"
                    crossing_failed |= verdict == "FAIL"
                lines.append(f"{name:<10}{launch:<30}{capture:<30}{entry['paths']:>7}"
                             f"{entry['max']:>12.3f}{bound_text(bound):>8}  {verdict}")
        for (launch, capture), count in sorted(unlisted.items()):
            lines.append(f"unlisted crossing {launch} -> {capture}: {count} endpoints")
            crossing_failed = True
    if not hold_stats:
        raise CheckError("no clocked endpoint was found")
    if arguments.endpoints:
        lines += ["", "Crossing endpoints", ""] + sorted(classified)
    verdict = not hold_failed and not crossing_failed
    lines += ["", f"Result: {'PASS' if verdict else 'FAIL'}"]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out, "w", encoding="utf-8") as handle:
            handle.write(text)
    print(text, end="")
    return 0 if verdict else 1


def bound_text(bound):
    return "-" if bound is None else f"{bound:.2f}"


def trace(pin, key, origin, predecessor, clock_pin):
    steps = []
    cursor = pin
    while (cursor, key) in predecessor:
        steps.append("/".join(cursor))
        cursor = predecessor[(cursor, key)]
    steps.append("/".join(cursor))
    steps.append("launched by " + "/".join(origin[pin][key]))
    steps.reverse()
    steps.append("captured at " + "/".join(clock_pin))
    return steps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--json", help="routed netlist, used to name the clocks")
    parser.add_argument("--crossings", help="crossing table with bounds")
    parser.add_argument("--endpoints", action="store_true", help="list every crossing endpoint and its crossing")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"sdf_timing.py: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
