# Release run of 4.0 (0108168)

`make release RUN=full/2026-12-24-release-4.0 FULL_TIMEOUT=9000` from a clean
clone of 0108168 with an empty build folder: synthesis and the simulation build,
then test, rates, netlist-smoke, ooc-all and full side by side. The full part
placed and routed the four seeds of constraints/seeds.txt with the heap placer,
router1, the LPF and the floorplan's regions, no allow-fail or
allow-unconstrained option.

| Part | Result |
|---|---|
| test | passed: 124 passed, 3 failed (the listed known misses), line coverage 97.1% |
| rates | passed: 6 of 8 pass, rates_ingress on six and four ports listed (0.999814 and 0.998816 Gb/s on port 0 against 1) |
| netlist-smoke | passed |
| ooc-all | passed: every unit every clock on three seeds, but ingress_logic's in_clk on seed 2 (190.08 MHz against 200) |
| full | failed as run: committed seed 1 did not route in 9,000 s |

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst (125) | Hold (routed SDF) | Bounded crossings | Time (s) |
|---|---|---|---|---|---|---|---|---|
| 4, committed now | 96.68 | 175.59 | 148.04 | 173.79 | 159.41 | met, worst 0.314 ns | at most 2.352 ns (X6, 8.00) | 4,599 |
| 3 | 95.49 | 166.50 | 154.80 | 186.08 | 146.50 | met, worst 0.314 ns | at most 1.974 ns (X6, 8.00) | 4,610 |
| 1, committed when run | router1 stopped at the limit, 64,683 arcs left | | | | | not checked | | 9,000 |
| 2 | router1 stopped at the limit, 163,951 arcs left | | | | | not checked | | 9,000 |

Seeds 3 and 4 are closed images of the release netlist. Seeds 1 and 2 never got
their overuse down: seed 1 still had about 64,000 arcs to route after 5,700 s of
router1, and its last 1,000 iterations took 648 s. Seed 1 stopped the same way on
the netlist of fffdf83 (runs/full/2026-12-24-store-path), so its placement of
this design is congested.

The run was started with seed 1 as the committed seed, so the full part failed
and its bitstream step found no configuration. After the run the committed seed
was changed to 4 (1549af4, same four seeds), the one of the two closed seeds with
the larger core_clk margin. summary.txt was then written again with
scripts/report_util.py in the order 4, 1, 2, 3 from the run's build folder, and
ecppack packed seed 4's configuration (1,867,511 bytes, not committed).
io_delays.txt, timing_excerpt.txt and placement.png are seed 4's, made with the
commands of scripts/full_run.sh. hold_seed3.txt and hold_seed4.txt are the run's
own.

The core_clk paths of the closed seeds, from nextpnr's report:

```
seed 4: g_port[1].u_queue.command_valid -> ... take_any -> other_turn_next -> other_first   1.84 ns logic, 8.51 ns routing
seed 3: u_host.u_mdio.rising (MDC divider count) -> mdc enable -> mdio_out shift flop      1.48 ns logic, 9.00 ns routing
```

Not done: the release target itself did not pass as run, because of the
committed seed; no make release was run again with seed 4 first.
