Floorplan
=========

The floorplan follows the pin plan. The two ports of bank 0 fill the upper left
of the die, the two of bank 1 the upper right, the two of bank 6 the lower left,
port 6 the right side below ports 2 and 3, and port 7 the lower middle and right.
The receive ports are the exception: all eight sit in the lower right next to the
uplink merge, whatever bank their pins are in. Full runs hold the ports, the
ingress link and the parser to this arrangement with region constraints, which
`Region constraints`_ gives with their results.

The regions were drawn from the placement that nextpnr's heap placer finds on
its own, and the first sections describe that placement. Its figures are from
seed 1 of the full-size run of the release RTL (commit f2d17df,
runs/full/2026-12-22-priority-2), read from the routed netlist by
``scripts/unit_extent.py``. Seeds 2 to 4 of that run give the same arrangement,
as `Variation between seeds`_ shows.

Device grid
-----------

Positions are nextpnr tile coordinates. X runs from 0 at the left edge to 126 at
the right, Y from 0 at the top edge to 95 at the bottom. Logic tiles fill X 2 to
124 and Y 2 to 93 except seven rows, 10,455 tiles in all, and each holds eight
LUTs, eight flip-flops and one distributed RAM write port. The block RAMs of the
LFE5U-85F are not in columns but in four of those seven rows, at Y 22, 46, 70 and
82, with 52 sites each between X 4 and 120. The other three (Y 10, 34 and 58)
hold the multipliers, which the card does not use. When we speak of a port's
block RAM columns below, we mean the runs of sites it takes along these rows.

The banks in use sit on the grid as follows (pin tiles from the LPF as nextpnr
placed them):

====  ======  ==================  ===========================================
Bank  Edge    Pin tiles           Interfaces
====  ======  ==================  ===========================================
0     top     X 4 to 65, Y 0      RGMII 0 and 1, MDIO
1     top     X 69 to 121, Y 0    RGMII 2 and 3, reference, 1PPS, PHY reset
2     right   X 126, Y 17 to 44   RGMII 6, uplink clock and lanes 0 to 3
3     right   X 126, Y 47 to 86   RGMII 7, uplink frame and lanes 4 to 7
6     left    X 0, Y 47 to 89     RGMII 4 and 5, SPI
7     left    X 0, Y 20 to 44     ingress link
====  ======  ==================  ===========================================

Note that the RXC pins of ports 0 to 3 are the PCLKT pins in the middle of the
top edge (X 63 to 71), so the pins of ports 0 and 1 span most of bank 0.

Ports
-----

Each port is its queue manager, shaper, transmit port and receive port. The
table gives the central box of each part, which holds the 5th to 95th percentile
of its logic cells on each axis. A full box also covering the few stragglers
spans most of the die for most units and says little, so it is left out here
(``scripts/unit_extent.py`` prints it).

====  ====  ==============  ==============  ===============  ===============  ===========
Port  Bank  Queue manager   Shaper          Transmit port    Receive port     Port centre
====  ====  ==============  ==============  ===============  ===============  ===========
0     0     X9-35 Y14-36    X35-59 Y8-45    X2-9 Y14-29      X99-114 Y48-79   34, 25
1     0     X9-35 Y3-26     X37-62 Y2-35    X2-9 Y2-26       X107-122 Y49-76  38, 15
2     1     X57-113 Y2-42   X67-108 Y12-36  X114-124 Y2-20   X112-124 Y48-80  86, 17
3     1     X66-116 Y3-31   X78-114 Y24-39  X112-124 Y9-21   X114-124 Y48-77  97, 23
4     6     X18-36 Y51-80   X33-60 Y51-73   X9-21 Y59-87     X95-105 Y61-91   36, 64
5     6     X16-46 Y57-92   X34-61 Y73-92   X10-16 Y76-93    X95-108 Y61-93   39, 82
6     2     X73-123 Y32-57  X79-99 Y40-68   X118-124 Y19-32  X103-124 Y61-91  96, 48
7     3     X65-99 Y56-92   X64-92 Y61-89   X95-110 Y55-67   X66-121 Y47-93   80, 76
====  ====  ==============  ==============  ===============  ===============  ===========

The port centre is the mean position of the queue manager, shaper and transmit
port together. A port takes about 6,700 LUTs and 3,100 flip-flops without its
receive port, which is about 840 logic tiles at full density, a box of 29 by 29
tiles.

The transmit ports sit at the end of their bank where the TXC and TXD pins are.
The queue manager and the shaper of a port share a box next to it, and the shaper
is mostly on the side nearer the middle of the die and the rollover engine. The
two ports of one bank are interleaved rather than side by side. For example ports
0 and 1 both spread over X 5 to 62, with port 1 above port 0.

Every receive port sits in the lower right, mostly between X 95 and 124 and Y 47
and 93, around the uplink merge. Only the IDDRX1F cells stay at the pins. The ten
sampled bits then pass the two plain rx_clk flops of the input pipeline, which
the placer strings out across the die (for port 0 the first pair at about X 72 to
91, Y 13 to 30, and the second at X 97 to 103, Y 28 to 45), and the MAC and the
FIFO sit near the merge. The receive port's wide side faces the merge (32-bit
up_data with the FIFO's read side in up_clk), and its narrow side the pins, so
this is where the placer's wire length is shortest. It costs little at rx_clk,
which reached at least 150.97 MHz on every seed against 125.

Port 6 lands below ports 2 and 3, which fill the upper right, rather than next
to the upper part of bank 2. Its transmit port is at its pins (Y 19 to 32), and
its queue manager and shaper lie between Y 32 and 68.

Shared units
------------

=========================  =====  =====  ===  ===============  ======
Unit                       LUTs   FFs    EBR  Central box      Centre
=========================  =====  =====  ===  ===============  ======
Ingress link (u_ingress)   3,439  2,193  2    X2-17 Y47-90     8, 66
Parser (u_parser)          1,201  860    6    X3-66 Y31-52     24, 42
SECDED encoder             71     96     0    X13-22 Y39-48    16, 42
Distribution tree          123    1,872  0    X13-110 Y3-74    51, 35
Timebase                   1,474  616    0    X5-32 Y26-44     20, 36
Rollover engine            2,982  1,151  1    X37-75 Y24-69    56, 45
Host SPI                   588    322    0    X14-64 Y4-48     37, 40
Statistics                 417    457    4    X33-70 Y17-68    58, 46
Uplink merge               313    385    0    X101-123 Y69-84  112, 78
Uplink counters            952    872    0    X94-120 Y49-69   108, 58
Uplink transmit            36     58     0    X119-124 Y47-93  123, 77
=========================  =====  =====  ===  ===============  ======

The ingress link runs along the left edge below its own bank, from Y 47 to 90,
while the die next to bank 7 (Y 20 to 44) holds port 0 and the timebase. Its
in_clk logic still reached 160.08 MHz or more against 150. The parser and the
SECDED encoder sit between the ingress link and the ports, around Y 40 in the
left half. The distribution tree spreads its 1,872 pipeline flops over nearly the
whole die, as it should, since its four stages carry the one 72-bit encoded word
to all eight queue managers. The rollover engine sits in the middle, among the
eight shapers whose window bounds it rewrites.

Block RAMs
----------

A queue manager takes 14 block RAMs: 12 for its 24 KB buffer and 2 for its link
memory. The transmit port takes 1 for its FIFO, and the receive port 2. The queue
managers' blocks lie in these runs of the block RAM rows (the number of blocks
in parentheses):

====  ===============================================================
Port  Queue manager blocks, by row
====  ===============================================================
0     Y 22: X 4 to 22 (4), X 84 (1). Y 46: X 8 to 26 (9)
1     Y 22: X 6 to 31 (9), X 71 to 80 (5)
2     Y 22: X 55 to 60 (3), X 87 to 91 (3), X 107 to 111 (3). Y 46: X 62 to 64 (2), X 100 to 109 (3)
3     Y 22: X 35 to 53 (6), X 93 to 118 (8)
4     Y 70: X 4 to 42 (11), X 69 (1). Y 82: X 22 to 28 (2)
5     Y 70: X 8 to 26 (4), X 44 to 49 (3), X 71 to 73 (2). Y 82: X 24 to 35 (5)
6     Y 22: X 37 to 42 (3), X 100 (1). Y 46: X 105 to 114 (4). Y 70: X 62 (1), X 105 to 116 (5)
7     Y 70: X 58 to 60 (2), X 78 to 98 (10). Y 82: X 62 to 64 (2)
====  ===============================================================

Row 22 is full. The four top ports would need 56 of its 52 sites for their queue
managers alone, and it also holds two parser blocks, four transmit FIFOs and four
of port 6's blocks. So ports 0 and 2 take part of row 46, and port 6's blocks
are spread over three rows. Three of them sit at X 37 to 42 on row 22, more than
60 tiles to the left of its queue manager. The ports of the lower half share rows
70 and 82 with the ingress FIFO, the statistics and the receive FIFOs, and keep
their blocks within about 35 tiles of the port centre.

The receive FIFOs take row 82 between X 96 and 120, under the merge, except
port 1's, port 3's and one of port 4's, which are on row 70 (one of port 1's at
X 64). The ingress FIFO is on row 70 at X 10 to 13, next to the ingress link.

Variation between seeds
-----------------------

The placer lands every port in the same part of the die on all four seeds of
the run. The port centres (queue manager, shaper and transmit port) differ by at
most 12 tiles, and by 6 or fewer for every port but port 3:

====  =======  =======  =======  =======
Port  Seed 1   Seed 2   Seed 3   Seed 4
====  =======  =======  =======  =======
0     34, 25   31, 24   31, 24   31, 25
1     38, 15   40, 16   40, 15   39, 15
2     86, 17   84, 15   90, 20   90, 19
3     97, 23   101, 25  92, 20   89, 23
4     36, 64   35, 65   35, 64   36, 65
5     39, 82   38, 82   39, 82   39, 81
6     96, 48   94, 48   98, 47   100, 46
7     80, 76   81, 77   80, 76   81, 76
====  =======  =======  =======  =======

The buffer blocks move more, within their rows. Port 6's blocks are split over
three rows on seeds 1 to 3 and four on seed 4.

Region constraints
------------------

``make full`` bounds the ports, the ingress link and the parser to regions, by
handing ``scripts/place_regions.py`` to nextpnr as a pre-place script
(``FULL_REGIONS=0`` turns this off). Every LUT, flip-flop, RAM write port and
block RAM of a unit is constrained to its region, and the heap placer keeps them
inside. The timebase, rollover engine, distribution tree, host, statistics and
uplink are left free, because they serve all ports.

==========  ==============  ==============================  ==================
Region      Box             Units                           LUTs of sites
==========  ==============  ==============================  ==================
ports01     X2-70 Y2-50     ports 0 and 1                   14,524 of 24,840
ports23     X54-124 Y2-50   ports 2 and 3                   14,569 of 25,560
port6       X64-124 Y8-74   port 6                          7,262 of 29,768
ports45     X2-70 Y40-93    ports 4 and 5                   14,536 of 27,600
port7       X52-124 Y40-93  port 7                          7,253 of 29,200
receive     X80-124 Y40-93  receive ports 0 to 7            5,939 of 18,000
sampling    X60-124 Y30-93  sampling flops of the receive   152 flip-flops
                            inputs
ingress     X2-44 Y16-93    ingress link                    3,426 of 24,768
parser      X2-74 Y16-64    parser                          1,444 of 26,280
==========  ==============  ==============================  ==================

Here a port means its queue manager, shaper and transmit port, together with the
last copy of the distribution tree for that port (``u_tree.g_port[N].near_*``).
The figures are those of the release 2.0 netlist. Each region reaches the edge
where its bank is, covers the central boxes of its units on all four seeds of
the free placement, and takes in the block RAM rows that its blocks need
(ports01, for example, has 58 sites on rows 22 and 46 for 36 blocks). The two
ports of a bank share one region, because the placer interleaves them anyway.
Port 6 is held to the right side from Y 8 to 74, which contains bank 2 (Y 11 to
44) but reaches 30 rows below it, because ports 2 and 3 fill the upper right.
Port 7 is held to the lower half.

The receive ports share one region beside the merge, where the placer puts
them, and not one near their banks. It covers rows 46, 70 and 82 from X 80 to
124 (57 sites for their 16 blocks), so a FIFO's blocks cannot land far from its
logic. A box of X 88 to 124 and Y 46 to 93 was tried first, in the release 3.0
run: seeds 2 and 3 could not legalize a receive MAC flop in it, because the port 7
region and the unconstrained uplink units share that corner, and the placer
stopped. The box was then widened to its present size, with which seeds 2 and 3
of the same netlist legalized. The wider region that the receive ports had until release 2.0 let port
3's second FIFO block sit at (64,70) with its logic at (122,56) on seed 3 of
release 1.0, which cost that seed its up_clk. The sampling flops behind the DDR
cells keep that wider region, because the placer strings them out between the
pins and the MAC to cover the distance. We also tried a box of 12 columns for
each receive port, but the heap placer did not finish its first iteration in
about eight minutes with them, where an iteration took under a minute on the same
machine, so they were dropped.

The near copies of the tree go with their port because the limiting core_clk
path starts there on most seeds and once ran from a near copy placed 12 columns
outside its port's region.

Row 22 has 52 block RAM sites and the four upper ports would take 72 there (17
for each queue manager and one transmit FIFO each). Where two ports' queue
managers share a stretch of it, their logic packs the rows around it to 90 to 96%
of the LUT sites, and that is the most congested place on the die, on all four seeds
of the release between X 80 and 103 (ports 2 and 3). Holding port 2's buffer
blocks to row 46 cleared that corner on seed 3 but moved port 0's blocks onto row
22 on seed 1, where ports 0 and 1 then took its place, so it is not part of the
regions. The run record runs/full/2026-12-23-routing-cause.md gives the congestion
maps, the trial and the paths.

The fill leaves little room. The card took 85.9% of the logic cells when the
regions were drawn, and takes 91.2% at release 2.0, so a region
sized exactly for its own units would be as full as the die and would leave
nothing for the free units. We therefore drew each region so that its own units
take at most 55% of its LUT sites and overlap the regions of its neighbours, and
``place_regions.py`` stops with an error when the units of a region would take
more than 75% of any kind of site in it. For example ports01 held 2 times 6,708
LUTs on 3,105 tiles (24,840 sites) when it was drawn, which is 54% (58% at release
2.0), and shares the rest of the upper left with the parser, the timebase, the
host and part of the rollover engine.

Two details of nextpnr shaped the script. Packing names carry cells
``$nextpnr_CCU2C_<n>`` and drops their hierarchy, so they take the unit of the
cells on their small nets. And the heap placer's legalizer places a group of
cells that packing keeps in one slice (a LUT with the flop on its DI input, the
links of a carry chain, a wide mux, a distributed RAM and its write port) as one,
and it never places a group whose members are bound to two regions. The first
attempt stopped on every seed with "Unable to find legal placement" for a
host-read LUT, named after receive port 7, that drives a parser flop on DI. The
script now gives every member of such a group the region most of the group is in
(62 cells move).

Results
~~~~~~~

The regions were tried on the four seeds against the free placement of the same
netlist (runs/full/2026-12-22-floorplan):

====  ==============  ==================  ==================  =====================
Seed  core_clk, free  core_clk, regions   Hold with regions   Rip-ups, free/regions
====  ==============  ==================  ==================  =====================
1     100.47          96.74               met                 119,481 / 96,486
2     103.44          100.85              met                 87,127 / 92,124
3     102.92          stopped             not checked         142,889 / stopped
4     100.40          97.87               met                 117,748 / 91,139
====  ==============  ==================  ==================  =====================

Every clock is met with hold on the committed seed and seeds 2 and 4, so the
regions are on. Seed 3 stalled in router1 with about 200,000 arcs left after
6,400 s and was stopped, worse than the free placement's seed 3, which was
already the slowest and took 5,829 s to route. The regions cut the wire length
by about 10% and the router's rip-ups on seeds 1 and 4, and port 6's blocks move
next to it, to rows 46 and 70 between X 84 and 116 (one on row 22 at X 102 on
seed 4). But core_clk loses 2.5 to 3.7 MHz. The worst paths move into the free
units, because the regions fill the corners that the timebase and the host had
and leave them the band around Y 26 to 48 between the upper and lower regions.
On seed 1 the timebase's accumulator to admit path grows from 9.95 ns to 10.34
ns as the timebase spreads from X 5 to 32 to X 9 to 57. A region of their own
for the timebase and the host in that band would be the next thing to try.

Review finding R12 (port 6 placed toward bank 2 rather than in the lower right)
is covered by the port6 and port7 regions.

Reproducing the figures
-----------------------

The tables come from the routed netlist of a full-size run::

    make full RUN=full/<date>-<name>
    python3 scripts/unit_extent.py build/full/seed1/routed.json

The script assigns every logic cell to its unit by its hierarchical name. Packed
carry cells take the unit of the cells on their small nets, as in
``place_regions.py``. About 350 LUTs and 110 flip-flops of top-level glue belong
to no unit and are left out. ``make full FULL_REGIONS=0`` gives the free
placement again.
