# Why full-size routing is slow and core_clk spreads

At 91% of the logic cells router1 spends most of its time in a few batches of
1,000 arcs that each take minutes, and some seeds stall. We read the logs and
routed netlists that the earlier full runs left in their build folders, routed
their placements again with router2 to get its congestion heatmaps, and tallied the
span wires of the routed netlists with `scripts/congestion_map.py`. No router1 run
was made for this record.

The runs read are the release run of 7378d63 (runs/full/2026-12-23-release-2.0,
seeds 1 and 4 routed, seeds 2 and 3 stopped in router1), its first run at 78c09f3
(runs/full/2026-12-23-release-2.0-first), its third at a926bb0
(runs/full/2026-12-23-release-2.0-third), the floorplan run
(runs/full/2026-12-22-floorplan) and the free placement of the same netlist
(runs/full/2026-12-22-priority-2). The synthesized netlist of 7378d63 is
byte for byte the one `make synth` gives on this branch, so its placements stand for
the current design. The run of 7378d63 with a 9,000 s limit, whose seed 3 missed
core_clk at 92.52 MHz, left no build folder that we could find, so it is not used
here.

## Cause

**Where the congestion sits.** The densest routing is in the band of logic rows
around block RAM row 22, and there mostly where ports 2 and 3 meet. After router1
the ten busiest windows of 8 by 8 tiles on the committed seed of the release use 78
to 85% of their span wires (H00 to H06 and V00 to V06), and eight of them lie in
Y 16 to 23:

```
release 2.0, seed 1, routed.json (congestion_map.py --routed)
span wires used: 461866 on 11673 tiles, 61.8% of a logic tile's 64 on average
X88-95 Y16-23  3475  84.8%  u_shaper[3] 40%, u_queue[3] 27%, u_queue[2] 22%
X96-103 Y16-23  3347  81.7%  u_queue[2] 47%, u_queue[3] 38%, top 5%
X72-79 Y16-23  3331  81.3%  u_shaper[2] 46%, u_queue[2] 24%, u_queue[3] 12%
X24-31 Y16-23  3280  80.1%  u_queue[1] 72%, u_queue[0] 9%, u_shaper[0] 9%
```

The same band leads on seed 4 of the release (X80-87 Y16-23 at 84.3%, ports 2 and
3) and on seed 1 of the third run (X80-87 Y16-23 at 83.8%), where X24-31 Y64-71
around row 70 (port 4's queue manager, 83.0%) comes second. The free placement of
f2d17df peaks at 78.1% in the same band. Row 22 holds 52 block RAM sites, and the
four upper ports need 72 (17 for each queue manager and 1 for each transmit FIFO),
so it is full on all the seeds we read. The queue managers of ports 2 and 3 string their
blocks along it (port 2 at X 58 to 100, port 3 at X 62 to 71 and 89 to 120 on
release seed 1), and each manager's 72-bit write word, 72-bit read word and
block enables fan in and out of those blocks through the rows next to it. Seed 3,
which did not finish router1 in any region run, is the extreme case: there port 3's queue manager puts all 17 of its blocks on row
22 between X 55 and 116, and port 2 puts 9 of its 17 on the same row.

router2 shows the same place before any routing is fixed. On the placement of
release seed 1 it starts with 106,012 overused wires spread over the die, and the
overuse that it cannot clear sits in that corner (the coordinate heatmap counts
1,001 there against the log's 500 overused wires, so we read it as a map only):

```
release 2.0 seed 1 placement, router2, iteration 40: 1001 on 373 tiles
X96-103 Y16-23  162
X88-95 Y16-23  147
X88-95 Y24-31  78
u_queue[2] 223, u_queue[3] 215, u_shaper[3] 201, u_queue[4] 136, u_ingress 84
```

On that placement router2 went down to 460 overused wires at iteration 31 and
then rose again to 1,144 at iteration 60, when we stopped it. On the placement of
seed 4, which router1 also routed, router2 converged in 102 iterations. So the
two placements that router1 routed in 44 and 55 minutes differ in router2 by a
few hundred wires in one corner, and the committed seed routes with little to
spare.

| Placement (release 2.0, 7378d63) | Overused wires, iteration 1 | 10 | 20 | 30 | 40 | End |
|---|---|---|---|---|---|---|
| Seed 1 | 106,012 | 4,028 | 842 | 483 | 500 | 1,144 at 60, stopped |
| Seed 3 | 105,562 | 4,184 | 1,523 | 1,529 | | stopped at 30 |
| Seed 4 | 106,790 | 3,628 | 701 | 224 | 98 | 0 at 102 |

Seeds 2 and 3 were placed again for this (the placer gave the release run's
estimates, 70.56 and 69.40 MHz, so the placements are the same). Seed 3 stays at
about 1,500 overused wires from iteration 20 on, and at iteration 30 all of its
busiest windows are in X80-103 Y8-31, on the nets of shaper 3 (882), queue
managers 3 and 2 (673 and 661) and shaper 2 (497). Seed 2 was routed for six
iterations only. At iteration 6 the four seeds agree on the place:

| Seed | Overuse at iteration 6 (heatmap) | Busiest window | Second | Third |
|---|---|---|---|---|
| 1 | 22,030 | X96-103 Y16-23 (493) | X104-111 Y16-23 (466) | X88-95 Y16-23 (440) |
| 2 | 24,143 | X96-103 Y16-23 (780) | X48-55 Y48-55 (535) | X88-95 Y16-23 (515) |
| 3 | 21,409 | X96-103 Y16-23 (493) | X104-111 Y16-23 (473) | X88-95 Y16-23 (462) |
| 4 | 20,638 | X80-87 Y16-23 (404) | X48-55 Y40-47 (355) | X16-23 Y16-23 (341) |

How full the placer packs that corner orders the seeds as router1 did. The LUT
sites used in X88-103 Y8-31 (2,816 sites, almost all of the LUTs there from ports 2 and
3 on every seed) are 90% on seed 4, which routed and on which router2
converged, 93% on seed 1, which routed in 44 minutes, and 96% on seeds 2 and 3,
which router1 had not finished after 62 and 59 minutes.

At iteration 1 the overuse is shared out by unit roughly as the logic is: the queue
managers' nets hold 35% of it and the shapers' 32%, followed by top-level nets (9%,
led by the host's configuration bus to the ports, port_cfg_address and
port_cfg_data), the receive ports (6%) and the ingress link (4%).

**Why some router1 batches take minutes.** router1 routes one arc at a time with
an A* search. When the cheapest path crosses a wire that another net holds, the
search may take it at a cost that grows with the size of that net and with how
often the wire has been fought over before, and the arcs it displaces go back into
the queue. In a window where every wire is taken, the costs climb until the search
covers a large part of the die before it settles, and the displaced arcs fight for
the same wires in the next batch. The count of remaining arcs then stays put for
thousands of arcs (seed 2 of the release held about 139,000 from 1,764 s to 2,071 s
of routing). The batches of 20 s or more took 12 to 96% of router1's time on the
16 region seeds (39% or more on all but seed 2 of the floorplan run) and none of it
on three seeds of the free placement:

| Run | Seed | router1 time (s) | Batches of 20 s or more | Their time | Longest batch (s) | Arcs left |
|---|---|---|---|---|---|---|
| release 2.0 (7378d63) | 1 | 2,621 | 21 | 44% | 168 | 0 |
| | 2 | stopped at 3,703 | 27 | 67% | 669 | 27,365 |
| | 3 | stopped at 3,543 | 30 | 65% | 345 | 80,339 |
| | 4 | 3,282 | 27 | 47% | 159 | 0 |
| third run (a926bb0) | 1 | 4,768 | 27 | 72% | 519 | 0 |
| | 3 | stopped at 4,165 | 27 | 89% | 901 | 153,694 |
| floorplan (f2d17df, regions) | 3 | stopped at 6,384 | 35 | 96% | 842 | 201,795 |
| free placement (f2d17df) | 1, 2, 4 | 776 to 1,122 | 0 | 0% | 8 to 14 | 0 |
| | 3 | 5,829 | 51 | 80% | 250 | 0 |

The figures are from the router1 progress table of each seed's nextpnr.log. The
free placement was at 85.9% of the logic cells and the region runs at 91%, so the
table does not separate the regions from the fill.

**Why core_clk spreads.** On six of the nine routed seeds of the region runs the
limiting core_clk path is the same store path: the distribution tree's last copy
of a port's start of frame (u_tree.g_port[N].near_sop) through the queue manager's
write side to the clock enable of a *_release_valid flop. It has 11 nets and
1.80 ns of logic, and the rest is routing. Only the port changes:

| Run, seed | core_clk (MHz) | Port | Path (ns) | Routing (ns) | Longest net |
|---|---|---|---|---|---|
| release 2.0, 1 | 96.40 | 3 | 10.37 | 8.18 | port_wr_sop[3] (74,13) to (121,13), 2.11 ns |
| release 2.0, 4 | 100.14 | 3 | 9.99 | 7.79 | word_in_frame (63,12) to (96,12), 1.83 ns |
| first run, 4 | 97.39 | 1 | 10.27 | 8.07 | port_wr_sop[1] (26,25) to (15,9), 1.76 ns |
| third run, 1 | 89.72 | 6 | 11.15 | 8.96 | port_wr_sop[6] (52,43) to (115,33), 3.27 ns |
| third run, 4 | 92.70 | 5 | 10.79 | 8.60 | word_in_frame (29,53) to (19,84), 2.48 ns |
| floorplan, 4 | 97.87 | 3 | 10.22 | 8.19 | port_wr_sop[3] (76,13) to (118,13), 2.13 ns |

The other three are the timebase (floorplan seed 1, 96.74 MHz), the host's access
index into the uplink counters (floorplan seed 2, 100.85 MHz) and the shaper's
cmd_valid into the queue manager (third run seed 2, 91.65 MHz). The store path
crosses a queue manager from end to end, and a queue manager is as wide as the run
of block RAMs it got: 40 to 60 columns for ports 2 and 3, whose blocks share row 22.
The near copy of the tree has no region, so it can even land outside its port's
region, as on seed 1 of the third run, where port 6's near_sop sat at (52,43),
12 columns left of the port6 region, and its net took 3.27 ns. So core_clk is the
slowest of eight copies of one path whose length follows where the placer puts
each port's blocks. A change of a few LUTs moves the heap placer's solution, and
with it the blocks, which is why nearby netlists differ by several MHz.

## Fix

Two changes are made in `scripts/place_regions.py`, with the floorplan
document's region table and reasons:

- The receive ports keep one shared region, but it shrinks from X60-124 Y30-93 to
  X88-124 Y46-93 beside the merge, with 45 block RAM sites on rows 46, 70 and 82
  for their 16 FIFO blocks. A FIFO's blocks can then no longer land 58 columns from
  its logic, as port 3's did on seed 3 of release 1.0 and cost it up_clk. The
  sampling flops behind the DDR cells keep the wide region.
- The near copies of the distribution tree go with their port's region, so the
  store path starts inside the port.

A first try gave each receive port a box of its own, 12 columns wide. With it the
heap placer did not finish its first iteration in about eight minutes on seed 1,
where an iteration took 40 to 70 s on the same loaded machine, and we stopped it.
The shared region legalized at once.

For the congestion itself we tried holding port 2's 17 buffer blocks to row 46
(X54-124 Y40-50, 29 sites), so that row 22 would carry ports 1 and 3 rather than
all four upper ports. On seed 3 this cleared the corner. On seed 1 it moved port
0's blocks from row 46 onto row 22 (11 of 17, against 3 before) and did not help.
With the trial alone the corner of ports 2 and 3 still led at iteration 30, and
together with the two committed changes the overuse rose and moved to ports 0 and
1 (X16-55 Y16-31, queue manager 1 and shaper 0 leading). So it is not in the
committed regions. Holding port 0's blocks
to row 46 as well is the obvious next step, and its placement had not finished
when this record was written.

| Placement, router2 overused wires | Iteration 1 | 10 | 20 | 30 | Placer's core_clk estimate (MHz) | LUT sites used in X88-103 Y8-31 |
|---|---|---|---|---|---|---|
| Seed 1, release regions | 106,012 | 4,028 | 842 | 483 | 72.49 | 93% |
| Seed 1, port 2's blocks on row 46 | 106,854 | 4,580 | 1,109 | 506 | 77.92 | 92% |
| Seed 1, both changes above and port 2's blocks on row 46 | 106,224 | 5,851 | 2,192 | 2,319 | 77.69 | 97% |
| Seed 3, release regions | 105,562 | 4,184 | 1,523 | 1,529 | 69.40 | 96% |
| Seed 3, both changes above and port 2's blocks on row 46 | 105,919 | 3,682 | 584 | 165 | 75.16 | 97% |

The figures come from router2 (one thread, stopped after iteration 30) on each
placement and from the placer's first timing estimate in its log. At iteration 30
the overuse of seed 3 with the trial sits in X16-39 Y16-31 (ports 0 and 1), and
the corner of ports 2 and 3 is clear. The committed regions without the row 46
trial were placed on seed 1 only as far as noted below, so their own effect on
congestion is not measured.

## Area

The root of both problems is the fill. The queue managers and shapers of the eight
ports hold about two thirds of the overuse, and the card is at 91.2% of the logic
cells against the 65% of the estimate. In the synthesized netlist of 7378d63 a
queue manager takes 1,797 to 1,829 LUT4, 120 CCU2C and 87 TRELLIS_DPR16X4, and a
shaper 1,904 to 1,921 LUT4, 435 CCU2C and 179 TRELLIS_DPR16X4. Each
TRELLIS_DPR16X4 takes six LUT sites (four as RAM, two for its write port). The
largest part that the units' function does not seem to need is distributed RAM
that exists only to give the host a read port of its own:

| Unit, cells | TRELLIS_DPR16X4 a port | Why it exists |
|---|---|---|
| queue manager, share_host_table | 8 | a written copy of share_table, read only by the host |
| queue manager, queue_host_table | 14 | a written copy of 25 bits of queue_table, read only by the host |
| shaper, g_credit[0..3].credit_mem, third copy | 16 | yosys gives each read address its own copy, and read_credit_bank (host) is the third |
| shaper, limit_mem, second copy | 16 | the host's read_limit is a second read address beside coming_limit |

That is 54 a port and 432 on the card, about 2,600 LUT sites (3.1% of the device),
plus the read multiplexers behind them (41 LUT4 a port in the queue manager, named
after the two tables' outputs, and more in the shaper that we did not separate).
A host read served from the existing read ports in a free cycle would remove them. The RTL was not
changed here. Note also that `make ooc` overstates the shaper, because out of
context its trace outputs are ports and keep their logic (trace_late_mask_cycle
alone is 16 LUT4 and 8 CCU2C), while the full netlist drops them.

## Not run or not checked

No router1 run was made with the new regions, so their effect on routing time,
core_clk, the other clocks and hold is not known. The comparison rests on router2's
overuse after a fixed number of iterations, which is only a proxy for router1, and
on one placement per seed and variant, so a difference between two placements of
one seed is partly the placer's own scatter. Seeds 2 and 4 were not placed with any
new region. The machine was shared with simulation builds (load average 30 to 72
on 15 cores) during the new placements, so their run times say nothing. We did not
instrument router1, and the account of its long batches is read from its source
and from the progress tables, not measured arc by arc.
