# Release run of 5.0 (7dd72da)

`make release RUN=full/2026-12-24-release-5.0 FULL_TIMEOUT=9000` from a clean
clone of 7dd72da with an empty build folder: synthesis and the simulation build,
then test, rates, netlist-smoke, ooc-all and full side by side. The full part
placed and routed the four seeds of constraints/seeds.txt (committed seed 4 first)
with the heap placer, router1, the LPF and the floorplan's regions, no allow-fail
or allow-unconstrained option. Commits after 7dd72da change only tests,
documents, run records and one RTL comment, so this layout is the layout of the
RTL at the head of main.

| Part | Result |
|---|---|
| test | failed: 122 passed, 6 failed, the 3 listed known misses and resets_tx_last_byte and resets_tx_visible ("no tx_clk reset could be placed in L+5", "in V -2"), line coverage 97.1% |
| rates | passed: 6 of 8 pass, rates_ingress on six and four ports listed (0.999814 and 0.998816 Gb/s on port 0 against 1) |
| netlist-smoke | passed |
| ooc-all | passed: every unit every clock on three seeds, but ingress_logic's in_clk on seeds 1 and 3 (194.29 and 197.67 MHz against 200) |
| full | passed: all four seeds met every clock, hold met, bounded crossings met |

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst (125) | Hold (routed SDF) | Bounded crossings | Time (s) |
|---|---|---|---|---|---|---|---|---|
| 4, committed | 99.02 | 176.58 | 129.94 | 160.82 | 159.18 | met, worst 0.314 ns | at most 1.803 ns (X6, 8.00) | 6,445 |
| 1 | 96.50 | 175.93 | 148.59 | 169.55 | 156.13 | met, worst 0.314 ns | at most 2.054 ns (X6, 8.00) | 5,699 |
| 2 | 97.65 | 174.34 | 177.87 | 169.15 | 156.59 | met, worst 0.394 ns | at most 2.118 ns (X1, 6.67) | 6,225 |
| 3 | 94.53 | 174.55 | 149.12 | 170.33 | 148.85 | met, worst 0.314 ns | at most 1.786 ns (X6, 8.00) | 5,040 |

The two test failures are the aim of those tests, not a count: they place a
RESET_CTRL write against a chosen tx_clk cycle as if the reset asserted at the
request, and the tx_clk reset now asserts two tx_clk edges later. Every reset that
landed was counted as TXD showed it. Their aim was changed after the run
(2bf2b9f, merged in 1321549), and a clean-clone CI run of 3946a0b passed with both
(128 passed, the 3 listed misses). make release was not run again.

The new crossing rows matched: the tx_clk and up_clk reset requests now enter their
domains on the D pin of domain_reset's synchronizer (X15, unbounded, 6.659 ns worst
into tx_clk on seed 4). The reset nets behind the synchronizers are timed as tx_clk
and up_clk paths; no clock is limited by them.

The core_clk and tx_clk paths, from nextpnr's report:

```
seed 4 core_clk: g_port[4].u_queue.command_valid -> ... -> apply_share_ok      2.19 ns logic, 7.90 ns routing
seed 1 core_clk: rx_counters_address -> ... u_uplink_counters.first_now      2.02 ns logic, 8.35 ns routing
seed 2 core_clk: rx_counters_read -> ... u_uplink_counters.fold_first        1.84 ns logic, 8.41 ns routing
seed 3 core_clk: rx_counters_read -> ... u_uplink_counters.first_now         2.02 ns logic, 8.56 ns routing
seed 4 tx_clk:   g_port[0].u_tx.u_mac.word -> fetched_take -> line_byte      1.84 ns logic, 5.86 ns routing
```

All four seeds routed within the limit this time (5,040 to 6,445 s), where at
release 4.0 seeds 1 and 2 stopped in router1 on a netlist of about the same size
(78,953 logic cells against 78,978). The stage bitstream of the full part packed
seed 4's configuration (not committed). summary.txt, hold_seedN.txt,
io_delays.txt, timing_excerpt.txt and placement.png are the run's own.
