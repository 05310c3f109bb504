# Full-size run at fffdf83 (store reservation and Gray decode trees)

`make release RUN=full/2026-12-24-release-4.0 FULL_TIMEOUT=9000` from a clean
clone of fffdf83 with an empty build folder. Its record is kept here under its
own name, because the commit that followed (0108168, the queue manager's m + 3
hold) changed the RTL and had its own release run. The netlist has the three
mends of release 4.0, the queue manager's register-only store reservation and the
receive FIFO's Gray decode as one parity tree per bit. Heap placer, router1, the
floorplan's regions, four seeds side by side on a machine that also ran the
release's tests and other simulations.

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst (125) | Hold (routed SDF) | Time (s) |
|---|---|---|---|---|---|---|---|
| 1, committed | stopped in router1 at the limit, 354,445 arcs left | | | | | not checked | 9,001 |
| 2 | 97.19 | 161.24 | 159.08 | 182.05 | 151.13 | met, worst 0.394 ns | 5,015 |
| 3 | 93.98 | 176.09 | 165.78 | 177.65 | 156.25 | met | 5,214 |
| 4 | 92.87 FAIL | 160.69 | 163.77 | 160.10 | 160.75 | met, worst 0.314 ns | 5,841 |

The store path that limited every seed of the run of 8b286ed is gone from the
critical paths. The core_clk paths are now elsewhere:

* Seed 2 (97.19) and seed 4 (92.87): the receive counters' host read, from the
  address copy rx_counters_address through the read decode, the access index
  and the 64-way select of the synchronized Gray counts to fold_first
  (1.84 ns logic, 8.45 and 8.93 ns routing).
* Seed 3 (93.98): the queue manager's engine turn, from command_valid through
  other_first, the op choice and take_any to other_turn_next and other_first
  (2.19 ns logic, 8.44 ns routing, port 4).

Seed 1 did not route. At 4,026 s router1 still had 354,445 arcs to route, about
as many as after its first 2,000 s, so the placement of this seed is congested
in a way the others are not. The picture is its placement (placed.svg).

The test, rates, netlist-smoke and ooc-all parts of this release run passed at
fffdf83 (123 passed, the three listed sim misses; rates_ingress +RATE_PORTS=4
failed with a reference model error that the known-miss list, matching by name
only, let through; see the verification document, rate runs). Their figures are
superseded by the release run of 0108168 and are not repeated here.

Not done: no bitstream (seed 1 did not route), no I/O delay report.
