Floorplan
=========

The floorplan follows the pin plan. The two ports of bank 0 fill the upper left
of the die, the two of bank 1 the upper right, the two of bank 6 the lower left,
port 6 the right side below ports 2 and 3, and port 7 the lower middle and right.
The receive ports are the exception: all eight sit in the lower right next to the
uplink merge, whatever bank their pins are in. Every full-size run holds the
ports, the receive ports, the ingress link and the parser to the regions of
`Region constraints`_, and leaves the units that serve all ports free to go
where the placer puts them.

The figures below are from seed 4, the committed seed, of the release 5.0 run
(runs/full/2026-12-24-release-5.0, commit 7dd72da), read from its routed netlist
by ``scripts/unit_extent.py``. `Variation between seeds`_ compares it with the
other three seeds of that run.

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
spans much of its region for most units and says little, so it is left out here
(``scripts/unit_extent.py`` prints it).

====  ====  ==============  ==============  ===============  ===============  ===========
Port  Bank  Queue manager   Shaper          Transmit port    Receive port     Port centre
====  ====  ==============  ==============  ===============  ===============  ===========
0     0     X3-47 Y20-39    X21-54 Y4-40    X2-8 Y11-47      X94-118 Y49-79   26, 25
1     0     X9-48 Y3-35     X39-62 Y2-35    X2-9 Y2-43       X104-119 Y47-78  37, 16
2     1     X64-106 Y2-37   X65-89 Y9-36    X111-124 Y2-26   X115-124 Y48-80  82, 16
3     1     X76-115 Y4-35   X81-110 Y21-44  X115-124 Y4-20   X109-124 Y49-79  100, 25
4     6     X12-50 Y50-71   X30-60 Y49-74   X10-21 Y71-86    X91-114 Y52-90   35, 62
5     6     X20-57 Y68-92   X34-61 Y69-93   X13-20 Y76-93    X94-111 Y56-93   40, 82
6     2     X77-123 Y27-52  X80-113 Y48-67  X113-124 Y15-29  X113-124 Y59-91  104, 47
7     3     X64-92 Y66-93   X65-90 Y60-85   X91-121 Y62-74   X106-123 Y63-93  79, 77
====  ====  ==============  ==============  ===============  ===============  ===========

The port centre is the mean position of the queue manager, shaper, transmit
port and the port's few glue flops together. A port takes about 7,540 LUTs and
3,550 flip-flops without its receive port, which is about 940 logic tiles at
full density, a box of 31 by 31 tiles.

The queue manager and the shaper of a port share a box, and the shaper is
mostly on the side nearer the middle of the die and the rollover engine. The two
ports of one bank are interleaved rather than side by side. For example ports 0
and 1 both spread over X 3 to 61, with port 1 above port 0, and ports 2 and 3
over X 65 to 118, with port 3 lower. The transmit ports of the top and left
banks sit at the ends of their banks, near the corners of the die. Port 6's
transmit port is at its pins (Y 15 to 29), and its queue manager and shaper lie
below ports 2 and 3 between Y 27 and 67. Port 7's transmit port is the one that
does not reach its pins. Its centre is at X 108, some 18 tiles in from the right
edge, between its queue manager and the receive ports.

Every receive port sits in the lower right, between X 91 and 124 and Y 47 and
93, around the uplink merge. Only the IDDRX1F cells stay at the pins. The ten
sampled bits then pass the two plain rx_clk flops of the input pipeline, which
are bound to a wider region (X 60 to 124, Y 30 to 93) so that the placer can
string them out towards the pins, and the MAC and the FIFO sit near the merge.
The receive port's wide side faces the merge (32-bit up_data with the FIFO's read
side in up_clk), and its narrow side the pins, so this is where the wire length
is shortest. It costs little at rx_clk, which reached at least 159.18 MHz on every
port against 125.

Shared units
------------

=========================  =====  =====  ===  ===============  ======
Unit                       LUTs   FFs    EBR  Central box      Centre
=========================  =====  =====  ===  ===============  ======
Ingress link (u_ingress)   3,453  2,216  2    X2-14 Y47-91     8, 69
Parser (u_parser)          1,503  934    6    X9-68 Y38-49     30, 44
SECDED encoder             73     96     0    X13-28 Y42-47    18, 45
Distribution tree          127    2,616  0    X10-99 Y4-69     49, 36
Timebase                   1,374  644    0    X24-48 Y31-48    36, 41
Rollover engine            3,464  1,310  1    X32-84 Y25-67    57, 44
Host SPI                   521    246    0    X12-64 Y4-51     42, 43
Statistics                 674    618    4    X58-79 Y18-72    66, 42
Uplink merge               323    391    0    X101-124 Y71-86  112, 79
Uplink counters            917    856    0    X88-122 Y52-79   103, 64
Uplink transmit            36     58     0    X122-124 Y43-93  123, 77
=========================  =====  =====  ===  ===============  ======

The ingress link runs along the left edge below its own bank, from Y 47 to 91,
while the die next to bank 7 (Y 20 to 44) holds port 0 and the parser. Its
in_clk logic still reached 160.82 MHz against 150. The parser and the SECDED
encoder sit between the ingress link and the ports, around Y 38 to 49 in the
left half, with the timebase beside them. The distribution tree spreads its
2,616 pipeline flops over nearly the whole die, as it should, since its four
stages carry the one 72-bit encoded word to all eight queue managers. The
rollover engine and the statistics sit in the middle, among the eight shapers
whose window bounds the engine rewrites, and the uplink merge, its counters and
its transmit cells in the lower right next to bank 3.

Block RAMs
----------

A queue manager takes 17 block RAMs: 12 for its 24 KB buffer, 2 for its link
memory and 3 for its group table. The transmit port takes 1 for its FIFO, and
the receive port 2. The queue managers' blocks lie in these runs of the block RAM
rows (the number of blocks in parentheses):

====  ==============================================================
Port  Queue manager blocks, by row
====  ==============================================================
0     Y 22: X 15 to 24 (2). Y 46: X 4 to 35 (15)
1     Y 22: X 8 to 49 (17)
2     Y 22: X 55 to 91 (11). Y 46: X 64 (1), X 84 to 93 (5)
3     Y 22: X 60 to 62 (2), X 75 to 80 (3), X 93 to 116 (8). Y 46: X 100 to 107 (4)
4     Y 70: X 8 to 49 (15). Y 82: X 26 to 37 (2)
5     Y 70: X 19 to 31 (4), X 51 to 62 (6). Y 82: X 22 to 40 (7)
6     Y 22: X 105 to 109 (2). Y 46: X 96 to 118 (4). Y 70: X 89 to 120 (11)
7     Y 70: X 64 to 87 (10). Y 82: X 58 to 64 (4), X 84 to 89 (3)
====  ==============================================================

Row 22 is full. The four top ports would need 72 of its 52 sites for their queue
managers and transmit FIFOs, and it also holds two blocks of the statistics and
three of port 6 (two of its queue manager and its transmit FIFO). Port 1 keeps
all 17 of its queue manager's blocks there, so ports 0, 2 and 3 take part of row
46, port 0 15 of its 17. Port 6 has the right-hand ends of rows 46 and 70 for 15
of its blocks. The ports of the lower half share rows 70 and 82 with port 6, the
ingress FIFO and the receive FIFOs.

The receive FIFOs take row 82 between X 93 and 120, under the merge, except both
of port 3's (row 70 at X 109 to 111) and one of port 4's (row 70 at X 98). The
ingress FIFO is on row 70 at X 4 to 6, next to the ingress link.

The busiest routing is in the logic rows around row 22. ``scripts/congestion_map.py
--routed`` on the routed netlist finds the windows of 8 by 8 tiles with the most
span wires in use at X 16 to 47, Y 16 to 31 (81 to 87%, mostly port 1's queue
manager, with port 0's queue manager and shaper), at X 72 to 95, Y 8 to 23 (81 to
84%, the queue managers and shapers of ports 2 and 3), at X 56 to 63, Y 40 to 55
(84%, where the host, the parser, port 4's shaper and top-level logic meet) and at
X 24 to 31, Y 64 to 71 (81%, port 4's queue manager), against 64.8% over the
whole die.

Variation between seeds
-----------------------

All four seeds of the release run routed and met every clock, so all four can be
compared. The placer lands every port in the same part of the die on each. The
port centres (queue manager, shaper and transmit port) move by at most 9 tiles,
which port 2 does along X, and by at most 5 for every port but 2 and 3:

====  ==========  ==========  ==========  ==========
Port  Seed 4      Seed 1      Seed 2      Seed 3
====  ==========  ==========  ==========  ==========
0     26, 25      24, 28      28, 26      27, 29
1     37, 16      34, 13      36, 15      34, 11
2     82, 16      86, 14      91, 19      85, 14
3     100, 25     97, 26      93, 21      99, 26
4     35, 62      33, 65      34, 63      35, 62
5     40, 82      41, 80      41, 81      39, 82
6     104, 47     103, 48     102, 48     102, 48
7     79, 77      80, 76      79, 77      79, 76
====  ==========  ==========  ==========  ==========

The block RAM runs move more than the logic. On every seed port 0 puts 13 to 16
of its queue manager's 17 blocks on row 46, and port 1 keeps all 17 on row 22
except on seed 2, where 3 go to row 46. Ports 2 and 3 share the rest of row 22
differently on each seed (port 2 takes 10 to 15 blocks there and port 3 takes 12
to 16), and port 6 takes 10 or 11 at the right-hand end of row 70 on every seed.
Of the free units the timebase moves most, with its centre between X 33 and 50.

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
ports01     X2-70 Y2-50     ports 0 and 1                   15,105 of 24,840
ports23     X54-124 Y2-50   ports 2 and 3                   15,137 of 25,560
port6       X64-124 Y8-74   port 6                          7,553 of 29,768
ports45     X2-70 Y40-93    ports 4 and 5                   15,119 of 27,600
port7       X52-124 Y40-93  port 7                          7,546 of 29,200
receive     X80-124 Y40-93  receive ports 0 to 7            5,906 of 18,000
sampling    X60-124 Y30-93  sampling flops of the receive   152 flip-flops
                            inputs
ingress     X2-44 Y16-93    ingress link                    3,453 of 24,768
parser      X2-74 Y16-64    parser                          1,503 of 26,280
==========  ==============  ==============================  ==================

Here a port means its queue manager, shaper and transmit port, together with the
last copy of the distribution tree for that port (``u_tree.g_port[N].near_*``).
The demand is that of the release 5.0 netlist, as ``place_regions.py`` prints it
when nextpnr starts. Each region reaches the edge where its bank is, covers the
central boxes that its units took when the placer placed them freely, and takes in
the block RAM rows that its blocks need (ports01, for example, has 58 sites on
rows 22 and 46 for 36 blocks). The two ports of a bank share one region, because
the placer interleaves them anyway. Port 6 is held to the right side from Y 8 to
74, which contains bank 2 (Y 11 to 44) but reaches 30 rows below it, because ports
2 and 3 fill the upper right, and port 7 is held to the lower half. These two
regions answer review finding R12, which found port 6 planned in the lower right,
away from bank 2.

The receive ports share one region beside the merge, where the placer puts them
on its own, and not one near their banks. It covers rows 46, 70 and 82 from X 80
to 124 (57 sites for their 16 blocks), so a FIFO's blocks cannot land far from
its logic. A wider region let port 3's second FIFO block sit at (64,70) with its
logic at (122,56), which cost seed 3 of runs/full/2026-12-22-release-1.0 its
up_clk. A narrower one (X 88 to 124, Y 46 to 93) is too tight: on seeds 2 and 3
of the release 3.0 netlist the placer could not legalize a receive MAC flop in
it, because the port 7 region and the free uplink units share that corner. The
sampling flops behind the DDR cells keep a wide region of their own, because the
placer strings them out between the pins and the MAC to cover the distance. A box
of 12 columns for each receive port would keep each FIFO beside its own MAC, but
with such boxes the heap placer did not finish its first iteration in about
eight minutes, where an iteration otherwise takes under a minute.

The near copies of the tree go with their port because the limiting core_clk
path starts there on most seeds, and once ran from a near copy placed 12 columns
outside its port's region.

Row 22 has 52 block RAM sites and the four upper ports would take 72 there (17
for each queue manager and one transmit FIFO each), so the rows around it are the
most congested place on the die (see `Block RAMs`_). Holding port 2's buffer blocks to row 46 cleared the corner of
ports 2 and 3 on one seed but moved port 0's blocks onto row 22 on another, where
ports 0 and 1 then took its place, so it is not part of the regions. The run
record runs/full/2026-12-23-routing-cause.md gives the congestion maps, that
trial and the paths.

The fill leaves little room. The card took 85.9% of the logic cells when the
regions were drawn, and takes 94.4% at release 5.0, so a region sized exactly
for its own units would be as full as the die and would leave nothing for the
free units. We therefore drew each region so that its own units took at most 55%
of its LUT sites and overlapped the regions of its neighbours. At release 5.0 the
ports fill up to 61% of their regions' LUT sites (ports01), and
``place_regions.py`` stops with an error when the units of a region would take
more than 75% of any kind of site in it. Around its own ports, ports01 holds the
parser and shares the rest of the upper left with the timebase, the host and part
of the rollover engine.

The regions cost some core_clk against a free placement of the same netlist
(runs/full/2026-12-22-floorplan), 2.5 to 3.7 MHz on the three seeds that routed
both ways, while they cut the wire length by about 10% and the router's rip-ups
on two of those seeds. The worst paths move into the free units, because the
regions fill the corners that the timebase and the host had and leave them the
band around Y 26 to 48 between the upper and lower regions. A region of their own
for the timebase and the host in that band would be the next thing to try.

Two details of nextpnr shaped the script. Packing names carry cells
``$nextpnr_CCU2C_<n>`` and drops their hierarchy, so they take the unit of the
cells on their small nets. And the heap placer's legalizer places a group of
cells that packing keeps in one slice (a LUT with the flop on its DI input, the
links of a carry chain, a wide mux, a distributed RAM and its write port) as one,
and it never places a group whose members are bound to two regions. nextpnr then
stops with "Unable to find legal placement", for example for a host-read LUT
named after receive port 7 that drives a parser flop on DI. The script therefore
gives every member of such a group the region most of the group is in (64 cells
move at release 5.0).

Reproducing the figures
-----------------------

The tables come from the routed netlist of a full-size run::

    make full RUN=full/<date>-<name>
    python3 scripts/unit_extent.py build/full/seed4/routed.json

The script assigns every logic cell to its unit by its hierarchical name. Packed
carry cells take the unit of the cells on their small nets, as in
``place_regions.py``. About 200 LUTs and 140 flip-flops carry top-level names and
belong to no unit, most of them cells that synthesis names after the net
config_error. They are left out. The region demand is in each seed's stage.out, and
``make full FULL_REGIONS=0`` gives the free placement again.
