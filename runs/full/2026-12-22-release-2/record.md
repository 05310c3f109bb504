# Release run on a new machine

`make release` from a clean clone of commit 2ed6c8c with an empty build folder, on
a machine that had just replaced the one of the first release run:

    make release RUN=full/2026-12-22-release-2 FULL_TIMEOUT=10800

The design is that of the first release (runs/full/2026-12-22-release, at
fb261f4). The commits between add tests, the netlist smoke test and documents, and
change no RTL. The run shows that a clean checkout rebuilds every result on a new
machine.

| Part | Result |
|---|---|
| test | 88 passed, 0 failed, line coverage 96.6% against 90% |
| rates | 4 passed, 2 failed: the two overload variants of rates_ingress listed in tests/known_misses.txt, with the same figures as before (port 0 at 0.996864 and 0.993198 Gb/s) |
| netlist-smoke | smoke passes on the synthesized netlist, every output pin matching the RTL (251 s) |
| ooc-all | every unit meets its clocks on at least one seed, the same figures as the first release |
| full | committed seed 1 met, seeds 2 and 4 met, seed 3 missed core_clk |

## Full size

summary.txt is the tool's summary. Apart from the run times it is identical,
line for line, to the first release's, and the placement picture is identical
byte for byte, so nextpnr 0.11.1 gave the same placement and routing on this
machine:

| Seed | core_clk (93.75) | Run time here (s) | Run time before (s) |
|---|---|---|---|
| 1, committed | 97.79 | 3,082 | 3,744 |
| 2 | 96.76 | 2,547 | 3,106 |
| 3 | **90.66** | 4,915 | 6,657 |
| 4 | 94.98 | 3,519 | 4,347 |

```
Committed seed 1: met; other seeds meeting timing: 2, 4
Crossing bounds on the committed seed: met
Result: PASS
```

Seed 3 misses on the same path as before, the distribution tree's near_sop
register of port 7 into the queue manager's send_release_valid clock enable,
11.03 ns.

## Not run

ecppack packed the committed seed's bitstream as part of the full run; the
bitstream was not loaded into any device.
