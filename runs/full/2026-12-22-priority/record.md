# Full-size run of the strict-priority class

`make full RUN=full/2026-12-22-priority FULL_TIMEOUT=9000` from a clean clone of
commit 86cac82 on the branch priority, which adds the per-flow CLASS register and
the class-first selection to every port shaper (3,412 LUTs alone against 3,297,
3.5% more). Synthesis: 63,558 LUTs (76.0%), 37,359 flip-flops, 149 block RAMs.

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst (125) | Hold | Run time (s) |
|---|---|---|---|---|---|---|---|
| 1, committed | **88.78** | 156.42 | 147.28 | 163.64 | 149.12 | met | 5,380 |
| 2 | 97.84 | **147.93** | 131.89 | 159.39 | 150.11 | met | 5,440 |
| 3 | **91.21** | **147.71** | 140.45 | 169.35 | 134.86 | met | 3,528 |
| 4 | **88.94** | 157.53 | 149.95 | 154.92 | 148.39 | met | 3,845 |

```
Committed seed 1: NOT met; other seeds meeting timing: none
Result: FAIL
```

The image with the class is not closed, so the class is not merged into main.

## Failing paths

| Seed | Clock | Path | Delay (ns) |
|---|---|---|---|
| 1 | core_clk | g_port[7].u_shaper.new_entry_clear into port 3's shaper event entries | 11.26 |
| 3 | core_clk | the same flop into port 3's head drop and event logic | 10.96 |
| 4 | core_clk | u_host.cfg_address across 57 columns into the receive counters' access decode | 11.24 |
| 2 | up_clk | port 2's receive FIFO published-pointer stabilizer | 6.76 |
| 3 | up_clk | port 5's receive FIFO fetch pointer into the block RAM's CEB | 6.77 |

The shaper registers the rollover engine's broadcast entry_clear in each port.
The eight flops are equal, so synthesis merges them into one, which then drives
all eight shapers across the die. Two of the four seeds fail on it. The fix that
follows is a keep attribute on that register (and on the other broadcast inputs
the shaper registers), as the per-port copies of the configuration bus in fh_top
already have. The receive counters' decode and the two receive FIFO paths were
met on the release seeds and vary with placement.

## Other parts on the same design

From a clean clone of the priority branch at 98e459a (the same RTL): make test
91 passed, 0 failed (738 s); make ooc-all passed (port shaper 3,412 LUTs, every
unit meeting its clocks on at least one seed); make netlist-smoke passed; make
rates 4 of 6, the two listed overload misses failing as on main.

## Not run

The keep fix has not been made or placed and routed.

The branch of this first build was not kept. The class was built again on main
with the keep fix and closed (runs/full/2026-12-22-priority-2).
