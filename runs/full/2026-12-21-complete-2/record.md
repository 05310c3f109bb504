# Second full-size run of the complete card

Commit 497c746: the first run's design with the two fixes that its seed 1 called
for, the shaper's CREDIT write decoded in the port's register stage and the
receive FIFO's published-pointer compare and decode registered. Same flow, from a
fresh checkout with an empty build folder, with a limit of 5,400 s a seed so that
the run ends in time:

    make full BUILD=<folder> RUN=full/2026-12-21-complete-2 FULL_PLACER=heap FULL_TIMEOUT=5400

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk, worst port (125) | Run time (s) |
|---|---|---|---|---|---|---|
| 1 (committed) | not routed | not routed | not routed | not routed | not routed | 5,400, stopped |
| 2 | not routed | not routed | not routed | not routed | not routed | 5,400, stopped |
| 3 | 89.72 | 166.47 | 119.83 | 166.53 | 158.30 | 4,690 |
| 4 | 85.48 | 131.18 | 128.63 | 152.72 | 139.88 | 4,693 |

Seeds 1 and 2 still had about 180,000 and 220,000 overused wires after 2,500 s
of routing and were stopped at the limit (exit 124), so the committed seed has no
figures and no bitstream in this run. The flow's fallback picture of its unrouted
placement shows no units and is not kept; the first run's picture stands.
timing_excerpt_seed3.txt holds seed 3's clock lines. Every clock on seeds 3 and 4 is
in the table; summary.txt has the rest.

## Failing paths

| Seed | Clock | Path | Delay (ns) | Cause |
|---|---|---|---|---|
| 3 | core_clk | port 3's queue manager, chain tail compare, walk, send and refresh grants, link read address | 11.15 | about ten LUT levels choosing the link memory's read port in one cycle |
| 4 | core_clk | port 1's queue manager, chain head to the link read address | 11.70 | the same arbitration |
| 4 | up_clk | port 6's receive FIFO block RAM into the read side's word register | 7.62 | 4.26 ns block RAM clock-to-out and 3.4 ns of wire |
| 3 | tx_clk | port 1's TX FIFO block RAM into the MAC's fetched word | 8.35 | 4.26 ns block RAM clock-to-out and 4.1 ns of wire |

The two paths fixed for this run are gone: up_clk on seed 3 is limited at
166 MHz by the published-pointer decode, now a path of its own, and no shaper
path is among the failing ones. What is left is structural. The queue manager's
link memory port is chosen in one cycle from its store, walk, send and refresh
requests, and three FIFOs read their block RAM straight into a flop elsewhere on
the die, since yosys does not use the block RAM's output register. Neither was
changed in this session. The placement at 85% of the logic cells spreads one port
over much of the die (see the first run's picture), which region constraints
could prevent.

## Not run or not checked

The committed seed and seed 2 did not finish. The 300 MHz edge clocks are not
timed by nextpnr. Hold and crossings were checked on the routed SDF of seeds 3 and 4 (hold_seed3.txt, hold_seed4.txt): no hold violation in any clock, worst slack 0.394 ns, every bounded crossing at most 1.84 ns.
