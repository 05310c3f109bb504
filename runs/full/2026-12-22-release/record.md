# Release run

`make release` from a clean clone of commit fb261f4 with an empty build folder,
on this machine with nothing else running at its start:

    make release RUN=full/2026-12-22-release FULL_TIMEOUT=10800

It ran synthesis and the simulation build first, then the test suite, the rate
runs, every out-of-context unit and the full-size run on the four seeds of
constraints/seeds.txt side by side. Every part passed. The netlist smoke test was
not yet a part of the release at fb261f4; it ran on the same design later
(runs/netlist/2026-12-22.md).

## Synthesis and packing

| Resource | Used | Device |
|---|---|---|
| LUTs (LUT4, CCU2C twice, LUT RAM) | 62,690 | 75.0% |
| Flip-flops | 37,039 | 44.3% |
| Block RAMs (DP16KD) | 149 | 71.6% |
| Logic cells after packing (TRELLIS_COMB) | 71,378 of 83,640 | 85.3% |
| Globals (DCCA) | 12 of 56 | 21.4% |
| I/O | 125 of 365 | 34.2% |

## Test suite

`85 passed, 0 failed`. All 47 top-level tests passed, with line coverage 96.6%
against the 90% gate (`Gate: 96.6% of RTL lines against the required 90.0%:
PASS`), the nine unit testbenches, lint, the pin check and its self-test, the
primitive models in Verilator and Icarus, the hold check's own test, the
four-state run and its three planted faults, synthesis, packing, and the nine
planted faults, each failing its check:

```
PASS unit (742 s)
PASS faults (1088 s)
PASS sim (1172 s)
85 passed, 0 failed
```

## Rate runs

`3 passed, 0 failed` (build/rates/figures.txt):

| Run | Figure | Value | Bound |
|---|---|---|---|
| rates_ingress | frame bytes on the link, 18,000 frames of 64 and 65 bytes over 1,988 us | 4.691 Gb/s | at least 4.689 |
| rates_ingress | frames not admitted, not sent, dropped of any kind | 0 | 0 |
| rates_tx | line rate of each of the eight ports, 1,188 frames each | 1 Gb/s, gaps of 12 bytes only | at least 1 |
| rates_uplink | below capacity: 352 frames offered at 4.326 Gb/s, all forwarded | 4.289 Gb/s on the uplink | at least 4.239 |
| rates_uplink | above capacity: 640 frames offered at 7.632 Gb/s, 230 overflows, each predicted | 4.769 Gb/s, 392.7 kframes/s | at least 4.757 and 391.7 |

## Out-of-context units

Three seeds each (runs/ooc/*.txt hold the tools' figures of this run):

| Unit | Clock and target (MHz) | Seeds 1, 2, 3 (MHz) |
|---|---|---|
| port_shaper | core_clk 125 | 138.48, 142.96, 137.04 |
| queue_manager | core_clk 125 | 137.85, 141.02, 137.06 |
| timebase | core_clk 125 | 130.33, 136.31, 136.28 |
| rollover_engine | core_clk 125 | 169.29, 165.95, 164.61 |
| parser | core_clk 125 | 139.96, 140.94, 138.68 |
| statistics | core_clk 125 | 148.10, 134.10, 148.15 |
| host_spi | core_clk 125 | 188.79, 188.68, 190.04 |
| distribution_tree | core_clk 125 | 326.90, 340.95, 334.45 |
| ingress_logic | core_clk 125 | 162.63, 165.37, 166.67 |
| ingress_logic | in_clk 200 | **196.93**, 200.28, **191.20** |
| tx_port | core_clk 125, tx_clk 167 | 178.57, 164.12, 152.28 and 221.19, 199.92, 216.36 |
| uplink_tx | core_clk 125, up_eclk 200 | 343.05, 327.01, 318.07 and 629.72, 660.07, 594.88 |
| rx_port | core_clk 125, rx_clk 167, up_clk 200 | 336.59, 336.25, 321.75; 195.12, 196.04, 187.20; 216.92, 205.30, 204.54 |
| uplink_merge | up_clk 200 | 238.66, 233.70, 243.13 |
| uplink_counters | core_clk 125 | 144.86, 145.52, 140.15 |

Every unit meets every clock on at least one seed. The ingress in_clk misses its
200 MHz on seeds 1 and 3, on the framer's lane flags into the packer's bank
enables (5.08 ns, five LUT levels, 3.78 ns of it wire) and on the lane trainer's
offset load (5.23 ns).

## Full size

Heap placer, router1, no allow-fail or allow-unconstrained option. Clock figures
in MHz, the worst receive port in its column:

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk (125) | Hold, worst slack | Run time (s) |
|---|---|---|---|---|---|---|---|
| 1, committed | 97.79 | 158.38 | 146.39 | 178.70 | 142.09 | met, 0.317 ns | 3,744 |
| 2 | 96.76 | 165.70 | 147.04 | 191.50 | 140.96 | met, 0.394 ns | 3,106 |
| 3 | **90.66** | 154.27 | 153.02 | 183.12 | 146.89 | met, 0.317 ns | 6,657 |
| 4 | 94.98 | 163.48 | 163.72 | 174.55 | 154.85 | met, 0.314 ns | 4,347 |

```
Committed seed 1: met; other seeds meeting timing: 2, 4
Crossing bounds on the committed seed: met
Result: PASS
```

The committed seed and two of the three others meet every clock, hold included,
so the release target is met. Hold is checked on each seed's routed SDF by
scripts/sdf_timing.py (hold_seed*.txt), with no violation in any clock on any
seed. Every bounded clock crossing is at most 1.88 ns against its bound of 6.67 or
8.00 ns, on every seed. ecppack packed the committed seed's bitstream (1.7 MB).

Before this run the best committed-seed core_clk was 91.95 MHz
(runs/full/2026-12-21-complete). The difference is the registered link table
port of the queue manager and the block RAM output registers of the TX and
receive FIFOs:

| core_clk (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| complete (6f65ffc) | 91.95 | 86.61 | 82.22 | 90.03 |
| this release (fb261f4) | 97.79 | 96.76 | 90.66 | 94.98 |

Seed 3 misses core_clk on port 7's store path: the distribution tree's
near_sop register drives the queue manager's word_in_frame decode 41 columns
away (3.59 ns of wire), and eight more LUT levels lead to send_release_valid's
clock enable, 11.03 ns in all (2.19 ns logic, 8.84 ns wire). It also took 6,657 s,
most of it in routing congestion. A register at the queue manager's input for the
tree's frame flags would take the long wire out of that path; it is not made.

## Placer estimates

The placer's own estimates of core_clk were 73.75, 79.64, 72.13 and 77.69 MHz,
and router1 ended 22 to 33% above them.

## Not run or not checked

The netlist smoke test (not yet a release part at fb261f4) ran separately on the
same design. The 300 MHz edge clocks are not timed by nextpnr. Later commits on
main after fb261f4 change no logic: a specification change (preamble length, the
order of a refusal against the MAC's kinds), the netlist smoke test with its
block RAM model, whose DP16KD declaration puts the device's default values of
four unset parameters on the 26 instantiated blocks (compared, the only
difference in the synthesized netlist), and run records.
