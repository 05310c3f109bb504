# Release parts beside the full-size run

`make release RELEASE_PARTS="test rates netlist-smoke ooc-all"` from a clean
clone of commit 50e8913 with an empty build folder. 50e8913 has the RTL,
constraints and flow scripts of f2d17df, whose full-size run is in record.md, and
the strict-priority tests. The full part was left out because nextpnr 0.11.1
repeats a run exactly on the same netlist (runs/full/2026-12-22-release-2).

| Part | Result |
|---|---|
| test | 91 passed, 0 failed. All 50 top-level tests, among them priority_class, priority_class_write and priority_wait, with line coverage 96.5% against 90%, the nine unit testbenches and the nine planted faults |
| rates | 4 passed, 2 failed: the two overload variants of rates_ingress listed in tests/known_misses.txt, with the figures of the first release (port 0 at 0.996864 and 0.993198 Gb/s). rates_ingress 4.691 Gb/s of frame bytes against 4.689, rates_tx 1 Gb/s on every port, rates_uplink and rates_uplink_short pass |
| netlist-smoke | smoke passes on the synthesized netlist, every output pin matching the RTL (250 s) |
| ooc-all | every unit meets its clocks on at least one seed. The port shaper reaches 136.11, 140.61 and 144.30 MHz against 125 with the class. Every other unit gives the first release's figures exactly, and the ingress in_clk again meets its 200 MHz on seed 2 only (196.93, 200.28, 191.20) |

A CI run (.ci/run with an empty HOME) from a clean clone of 4d28c2c, the same RTL
and tests, passed all 91 checks in 11.7 minutes, with the fourth seed of the
full-size run still routing beside it.
