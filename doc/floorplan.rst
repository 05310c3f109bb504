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

The figures below are from seed 1 of the release 6.0 run
(runs/full/2026-12-25-release-6.0, commit 21c49a4), read from its routed netlist
by ``scripts/unit_extent.py``. Seed 1 is the committed seed.
`Variation between seeds`_ compares it with the other seeds of that run.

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
0     0     X3-49 Y19-40    X19-49 Y4-43    X2-9 Y11-44      X93-119 Y53-80   24, 29
1     0     X11-55 Y2-27    X31-61 Y3-24    X2-12 Y2-25      X100-121 Y45-80  35, 12
2     1     X63-112 Y2-29   X66-114 Y8-38   X114-124 Y2-24   X109-124 Y48-79  86, 16
3     1     X65-120 Y3-37   X78-106 Y23-43  X118-124 Y7-25   X109-124 Y48-75  95, 24
4     6     X17-54 Y53-80   X28-59 Y49-78   X13-18 Y72-92    X94-116 Y61-92   34, 65
5     6     X12-56 Y64-92   X38-62 Y63-92   X9-19 Y74-92     X94-117 Y53-93   41, 81
6     2     X83-122 Y28-54  X82-115 Y44-65  X114-124 Y25-33  X102-121 Y54-93  104, 47
7     3     X63-91 Y65-93   X67-92 Y60-85   X91-116 Y62-71   X110-124 Y59-92  79, 76
====  ====  ==============  ==============  ===============  ===============  ===========

The port centre is the mean position of the queue manager, shaper, transmit
port and the port's few glue flops together. A port takes about 7,550 LUTs and
3,550 flip-flops without its receive port, which is about 940 logic tiles at
full density, a box of 31 by 31 tiles.

The queue manager and the shaper of a port share a box, and the shaper is
mostly on the side nearer the middle of the die and the rollover engine. The two
ports of one bank are interleaved rather than side by side. For example ports 0
and 1 both spread over X 3 to 61, with port 1 above port 0, and ports 2 and 3
over X 63 to 120, with port 3 lower. The transmit ports of the top and left
banks sit at the ends of their banks, near the corners of the die. Port 6's
transmit port is at its pins (Y 25 to 33), and its queue manager and shaper lie
below ports 2 and 3 between Y 28 and 65. Port 7's transmit port is the one that
does not reach its pins. Its centre is at X 104, some 22 tiles in from the right
edge, between its queue manager and the receive ports.

Every receive port sits in the lower right, between X 93 and 124 and Y 45 and
93, around the uplink merge. Only the IDDRX1F cells stay at the pins. The ten
sampled bits then pass the two plain rx_clk flops of the input pipeline, which
are bound to a wider region (X 60 to 124, Y 30 to 93) so that the placer can
string them out towards the pins, and the MAC and the FIFO sit near the merge.
The receive port's wide side faces the merge (32-bit up_data with the FIFO's read
side in up_clk), and its narrow side the pins, so this is where the wire length
is shortest. It costs little at rx_clk, which reached at least 142.67 MHz on every
port against 125.

Shared units
------------

=========================  =====  =====  ===  ===============  ======
Unit                       LUTs   FFs    EBR  Central box      Centre
=========================  =====  =====  ===  ===============  ======
Ingress link (u_ingress)   3,481  2,220  2    X2-16 Y47-90     8, 67
Parser (u_parser)          1,444  939    6    X8-69 Y38-53     31, 45
SECDED encoder             68     96     0    X14-28 Y42-49    19, 46
Distribution tree          127    2,616  0    X12-112 Y4-63    52, 35
Timebase                   1,418  658    0    X19-62 Y26-45    51, 37
Rollover engine            3,491  1,311  1    X40-77 Y23-65    58, 43
Host SPI                   602    324    0    X4-77 Y7-51      52, 43
Statistics                 645    615    4    X57-84 Y16-76    66, 44
Uplink merge               330    391    0    X102-124 Y64-87  112, 78
Uplink counters            946    872    0    X87-122 Y55-76   104, 65
Uplink transmit            36     58     0    X122-124 Y45-93  123, 77
=========================  =====  =====  ===  ===============  ======

The ingress link runs along the left edge below its own bank, from Y 47 to 90,
while the die next to bank 7 (Y 20 to 44) holds port 0 and the parser. Its
in_clk logic still reached 176.37 MHz against 150. The parser and the SECDED
encoder sit between the ingress link and the ports, around Y 38 to 53 in the
left half, with the timebase just above and to the right of them. The distribution tree spreads its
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
0     Y 22: X 19 to 22 (2). Y 46: X 4 to 35 (15)
1     Y 22: X 8 to 46 (16). Y 46: X 37 (1)
2     Y 22: X 60 to 62 (2), X 75 to 93 (9), X 107 (1). Y 46: X 96 to 107 (5)
3     Y 22: X 55 to 73 (5), X 96 to 120 (9). Y 46: X 111 to 118 (3)
4     Y 70: X 15 to 49 (14). Y 82: X 19 to 28 (3)
5     Y 70: X 4 to 13 (3), X 26 to 33 (2), X 51 to 58 (4). Y 82: X 4 to 37 (8)
6     Y 22: X 109 (1). Y 46: X 89 to 109 (5). Y 70: X 91 to 120 (11)
7     Y 70: X 62 to 89 (10). Y 82: X 60 to 64 (3), X 78 to 84 (4)
====  ==============================================================

Row 22 is full. The four top ports would need 72 of its 52 sites for their queue
managers and transmit FIFOs, and it also holds two blocks of the parser, one of
the rollover engine and one of port 6's queue manager. Port 1 keeps 16 of its
queue manager's 17 blocks there and its last on row 46, where ports 0, 2 and 3
also take part of the row (port 0 15 of its 17). Port 6 has the right-hand ends
of rows 46 and 70 for 16 of its queue manager's blocks and its transmit FIFO. The
ports of the lower half share rows 70 and 82 with port 6, the statistics, the
ingress FIFO and the receive FIFOs.

The receive FIFOs take row 82 between X 89 and 120, under the merge, except both
of port 3's (row 70 at X 111 to 118). The ingress FIFO is on row 70 at X 8 to 10,
next to the ingress link.

The busiest routing is in the logic rows around row 22. ``scripts/congestion_map.py
--routed`` on the routed netlist finds the windows of 8 by 8 tiles with the most
span wires in use at X 72 to 103, Y 8 to 23 (80 to 86%, the queue managers and
shapers of ports 2 and 3), at X 16 to 31, Y 16 to 23 (82%, mostly port 1's queue
manager, with port 0's), at X 24 to 39, Y 64 to 71 (80 to 82%, port 4's queue
manager and shaper) and at X 112 to 119, Y 40 to 47 (81%, port 6's queue
manager), against 64.0% over the whole die.

Variation between seeds
-----------------------

Seeds 1 and 2 of the release run routed and met every clock, so those two are
compared here. Seed 3 routed but missed core_clk, and seed 4 did not finish
routing within the limit (see the run record). The placer lands every port in the same part of the die on both seeds. The port
centres (queue manager, shaper and transmit port) move by at most 3 tiles, which
port 0 does along X:

====  ==========  ==========
Port  Seed 1      Seed 2
====  ==========  ==========
0     24, 29      27, 29
1     35, 12      33, 13
2     86, 16      85, 16
3     95, 24      96, 24
4     34, 65      35, 63
5     41, 81      39, 82
6     104, 47     104, 47
7     79, 76      79, 77
====  ==========  ==========

The block RAM runs move more than the logic. Port 0 puts 15 or 16 of its queue
manager's 17 blocks on row 46, and port 1 keeps 16 or 17 on row 22. Ports 2 and 3
share the rest of row 22 differently on the two seeds (port 2 takes 12 or 13
blocks there and port 3 takes 12 or 14), and port 6 takes 11 at the right-hand
end of row 70 on both. The centres of the free units also move by at most 3 tiles.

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
ports01     X2-70 Y2-50     ports 0 and 1                   15,188 of 24,840
ports23     X54-124 Y2-50   ports 2 and 3                   15,099 of 25,560
port6       X64-124 Y8-74   port 6                          7,560 of 29,768
ports45     X2-70 Y40-93    ports 4 and 5                   15,096 of 27,600
port7       X52-124 Y40-93  port 7                          7,549 of 29,200
receive     X80-124 Y40-93  receive ports 0 to 7            5,919 of 18,000
sampling    X60-124 Y30-93  sampling flops of the receive   152 flip-flops
                            inputs
ingress     X2-44 Y16-93    ingress link                    3,481 of 24,768
parser      X2-74 Y16-64    parser                          1,444 of 26,280
==========  ==============  ==============================  ==================

Here a port means its queue manager, shaper and transmit port, together with the
last copy of the distribution tree for that port (``u_tree.g_port[N].near_*``).
The demand is that of the release 6.0 netlist, as ``place_regions.py`` prints it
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
regions were drawn, and takes 94.4% at release 6.0, so a region sized exactly
for its own units would be as full as the die and would leave nothing for the
free units. We therefore drew each region so that its own units took at most 55%
of its LUT sites and overlapped the regions of its neighbours. At release 6.0 the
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
gives every member of such a group the region most of the group is in (101 cells
move at release 6.0).

Reproducing the figures
-----------------------

The tables come from the routed netlist of a full-size run::

    make full RUN=full/<date>-<name>
    python3 scripts/unit_extent.py build/full/seed4/routed.json

The script assigns every logic cell to its unit by its hierarchical name. Packed
carry cells take the unit of the cells on their small nets, as in
``place_regions.py``. About 70 LUTs and 40 flip-flops carry top-level names and
belong to no unit, most of the LUTs named by synthesis after the nets
config_error and mdc. They are left out. The region demand is in each seed's stage.out, and
``make full FULL_REGIONS=0`` gives the free placement again.
