# Region constraints for nextpnr-ecp5 --pre-place (runs inside nextpnr, which provides ctx)
import collections
import re

# Regions in tile coordinates, inclusive: name, (X0, Y0, X1, Y1), units bound to it.
# The receive ports share one region beside the uplink merge rather than their banks,
# because their MAC and FIFO face the merge. It spans rows 46, 70 and 82 there, so a
# FIFO's two block RAMs stay within its reach. Only the sampling flops behind the DDR
# cells keep the wide region, where the placer strings them out towards the pins.
REGIONS = [
    ("ports01", (2, 2, 70, 50), ["port0", "port1"]),
    ("ports23", (54, 2, 124, 50), ["port2", "port3"]),
    ("port6", (64, 8, 124, 74), ["port6"]),
    ("ports45", (2, 40, 70, 93), ["port4", "port5"]),
    ("port7", (52, 40, 124, 93), ["port7"]),
    ("sampling", (60, 30, 124, 93), ["sampling"]),
    ("receive", (80, 40, 124, 93), ["rx%d" % port for port in range(8)]),
    ("ingress", (2, 16, 44, 93), ["ingress"]),
    ("parser", (2, 16, 74, 64), ["parser"]),
]
CONSTRAINED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
# A region's own units may take at most this share of each kind of site in it
MAX_SHARE = 0.75

# Units by cell name, first match wins. The last copy of the distribution tree for a
# port (near_*) goes with that port, because the store path behind it runs through the
# queue manager's write side.
UNIT_PATTERNS = [
    (re.compile(r"^g_port\[\d\]\.u_rx\.(rising|falling)_(near|far)_"), lambda match: "sampling"),
    (re.compile(r"^g_port\[(\d)\]\.u_rx\."), lambda match: "rx" + match.group(1)),
    (re.compile(r"^g_port\[(\d)\]\."), lambda match: "port" + match.group(1)),
    (re.compile(r"^u_tree\.g_port\[(\d)\]\.near_"), lambda match: "port" + match.group(1)),
    (re.compile(r"^u_(ingress|parser)\."), lambda match: match.group(1)),
]


def unit_of(name):
    for pattern, unit in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return unit(match)
    return None


# Named cells first
units = {}
for name, cell in ctx.cells:
    if cell.type in CONSTRAINED_TYPES:
        unit = unit_of(name)
        if unit is not None:
            units[name] = unit

# Packed carry cells are named $nextpnr_CCU2C_<n> and lose their hierarchy. They take
# the unit most of their small nets lead to, passed along each chain in a few rounds.
net_cells = collections.defaultdict(list)
carry_nets = {}
for name, cell in ctx.cells:
    # The port map of the Python API iterates in a for statement but not in a comprehension
    nets = []
    for _, port in cell.ports:
        if port.net is not None:
            nets.append(port.net.name)
            net_cells[port.net.name].append(name)
    if name.startswith("$nextpnr_CCU2C"):
        carry_nets[name] = nets
for _ in range(4):
    found = {}
    for name, nets in carry_nets.items():
        if name in units:
            continue
        votes = collections.Counter()
        for net in nets:
            neighbours = net_cells[net]
            if len(neighbours) > 16:
                continue
            votes.update(units[neighbour] for neighbour in neighbours if neighbour in units)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    units.update(found)

# Sites in each region
sites = {name: collections.Counter() for name, _, _ in REGIONS}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in CONSTRAINED_TYPES:
        continue
    loc = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1), _ in REGIONS:
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            sites[name][kind] += 1

# Packing keeps some cells together in one slice: a LUT with the flop on its DI input,
# the links of a carry chain, a wide mux and a distributed RAM with its write port.
# nextpnr legalizes such a group at one root, and a group whose members lie in two
# regions never legalizes, so every member takes the region most of the group has.
# The write ports of a RAM slice count only when the RAM's own write port drives them,
# because the write clock and enable also fan out to other RAMs.
JOIN_PORTS = {"DI": "TRELLIS_COMB", "FCI": "TRELLIS_COMB", "FXA": "TRELLIS_COMB", "FXB": "TRELLIS_COMB",
              "WAD0": "TRELLIS_RAMW", "WAD1": "TRELLIS_RAMW", "WAD2": "TRELLIS_RAMW", "WAD3": "TRELLIS_RAMW",
              "WD": "TRELLIS_RAMW", "WCK": "TRELLIS_RAMW", "WRE": "TRELLIS_RAMW"}
parent = {}


def find(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


for name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if port_name not in JOIN_PORTS or port.net is None or port.net.driver.cell is None:
            continue
        driver = port.net.driver.cell
        if driver.type == JOIN_PORTS[port_name] and driver.name != name:
            parent[find(name)] = find(driver.name)

region_of_unit = {}
for name, (x0, y0, x1, y1), members in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for unit in members:
        region_of_unit[unit] = name
chosen = {name: region_of_unit[unit] for name, unit in units.items() if unit in region_of_unit}
group_votes = collections.defaultdict(collections.Counter)
for name, region in chosen.items():
    group_votes[find(name)][region] += 1
moved = 0
for name, region in chosen.items():
    majority = group_votes[find(name)].most_common(1)[0][0]
    if majority != region:
        chosen[name] = majority
        moved += 1

demand = {name: collections.Counter() for name, _, _ in REGIONS}
for name, cell in ctx.cells:
    region = chosen.get(name)
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    demand[region][cell.type] += 1

# Capacity check
problems = []
for name, (x0, y0, x1, y1), _ in REGIONS:
    usage = ", ".join("%s %d of %d" % (kind, demand[name][kind], sites[name][kind])
                      for kind in CONSTRAINED_TYPES if demand[name][kind])
    print("place_regions: %s X%d-%d Y%d-%d: %s" % (name, x0, x1, y0, y1, usage))
    for kind in CONSTRAINED_TYPES:
        if demand[name][kind] > MAX_SHARE * sites[name][kind]:
            problems.append("%s needs %d %s sites of %d" % (name, demand[name][kind], kind, sites[name][kind]))
print("place_regions: %d cells constrained, %d carry cells by their nets, %d moved to the region of their slice group" %
      (len(chosen), sum(1 for name in chosen if name.startswith("$nextpnr_CCU2C")), moved))
if problems:
    raise SystemExit("place_regions: " + "; ".join(problems))
