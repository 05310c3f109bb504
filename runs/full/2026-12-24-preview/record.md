# Full-size run at 8b286ed (quarter-cycle wire booking and jump clear)

`make full RUN=full/2026-12-24-preview FULL_TIMEOUT=9000` from a clean clone of
8b286ed with an empty build folder: synthesis, then the four seeds of
constraints/seeds.txt side by side, heap placer, router1, the floorplan's region
constraints, no allow-fail option. The netlist has the shaper's quarter-cycle
wire booking and the rollover engine's clear of the window entries at a jump of
the tags. It does not have the reset-count changes of the transmit, ingress and
receive ports or the 4.0 ID, which were merged after the run had started, so no
layout of the final RTL exists.

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst (125) | Hold (routed SDF) | Time (s) |
|---|---|---|---|---|---|---|---|
| 1, committed | 97.43 | 157.28 | 159.95 | 158.88 | 143.49 | met, worst 0.314 ns | 4,515 |
| 2 | 91.07 FAIL | | | | 142.80 | met | 6,700 |
| 3 | 95.21 | 162.73 | 146.35 | 167.48 | 138.73 | met | 4,743 |
| 4 | 92.35 FAIL | 128.09 FAIL | 151.08 | 180.67 | 142.61 | met | 4,365 |

The committed seed meets every clock, hold on every clock from the routed SDF,
and every crossing bound (summary.txt, hold_seed1.txt). Seed 3 meets every clock
too. The card packs 78,774 of 83,640 logic cells (94.2%).

Seeds 2 and 4 miss core_clk on the same path as the committed seed of release
3.0: from the distribution tree's near copy of a port's start of frame through
the queue manager's store side (write_word, allocate, the link table's port) to
the enable of a release register, ten LUTs with 8.6 to 8.8 ns of routing
(seed 2 port 2, seed 4 port 5). Seed 4 also misses up_clk. That path has now
limited three of the last seven routed seeds, so a register in the queue manager's store
path is the change the reports justify; it was not made in this run.

Not done: the bitstream was not packed, and the rates, netlist-smoke and ooc-all
parts of a release were not run on this commit.
