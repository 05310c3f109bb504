# Release 2.0

`make release` from a clean clone of commit 7378d63 with an empty build folder:

    make release RUN=full/2026-12-23-release-2.0 FULL_TIMEOUT=10800

7378d63 holds the late groups of one tag merged with release 1.0's RTL and the
rates_tx fix (a commit of the flow that the shaper may grant waits out the grant
cycle, and the send goes first in the next). The parts ran side by side with the
floorplan's region constraints on.

| Part | Result |
|---|---|
| test | 113 passed, 3 failed, all three listed known misses (late_group_own_target, late_group_advance_write, late_group_drop_order), line coverage 96.9% |
| rates | passed: rates_tx at 1 Gb/s with 12-byte gaps only on every port, rates_ingress.2 and .3 listed (port 0 at 0.996864 and 0.993365 Gb/s) |
| netlist-smoke | passed |
| ooc-all | queue_manager 132.63, **119.50**, 125.64 MHz against 125; every other unit met every clock on all three seeds |
| full | committed seed 1 and seed 4 met every clock with hold; seeds 2 and 3 stopped while routing |

## Full size

Synthesis 67,182 LUTs (80.3%), 40,808 flip-flops, 173 block RAMs; placement
packed 76,276 of 83,640 logic cells (91.2%). Clock figures in MHz, from
summary.txt:

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst port (125) | Hold | Run time (s) |
|---|---|---|---|---|---|---|---|
| 1, committed | 96.40 | 159.21 | 163.53 | 163.51 | 145.39 | met | 4,050 |
| 2 | stopped | | | | | | |
| 3 | stopped | | | | | | |
| 4 | 100.14 | 164.64 | 158.60 | 181.85 | 151.58 | met | 4,702 |

```
Committed seed 1: met; other seeds meeting timing: 4
Crossing bounds on the committed seed: met
Result: PASS
```

Seeds 2 and 3 were stopped after about 77 minutes, when a change to the queue
manager had been started in another run, with router1 at 27,693 and 83,419
overused wires. So only two of the four seeds are reported with figures. The
hold and crossing check, the bitstream, io_delays.txt, summary.txt and the
placement picture were made afterwards from this run's build folder with the
commands of scripts/full_run.sh. No seed has a hold violation (worst slack
0.314 ns on seed 4), every bounded crossing of the committed seed is at most
2.045 ns (X6, core_clk into tx_clk) against 8.00 ns, and ecppack packs the
committed seed's bitstream. placement.png is the committed seed.

## The queue manager alone

Seed 2 missed 125 MHz through the send's turn, which ran from the other
operations' turn through send_step into the engine's flow address:

    Source other_turn_TRELLIS_FF_Q.Q
    Net group_read_address_LUT4_Z_1_D[0] (52,12) -> (40,12)   send_step_LUT4_D.F
    Net engine_flow[3] (40,12) -> (43,12)                      queue_table LUT RAM
    Net queue_read[10] (43,9) -> (40,6)                        share_ok_now carry chain

a926bb0 kept a second copy of the turn so that the command's turn was one
register and cmd_valid again, and alone the unit met 130.77, 137.51 and 134.10
MHz. Its own release run did not close at full size (runs/full/
2026-12-23-release-2.0-third), so the change was taken back and this image is
the release, with the unit's 119.50 MHz on one seed listed in the known issues.
In that run core_clk was limited on seed 2 by the same kind of path, from the
shaper's cmd_valid into the engine, and on seeds 1 and 4 by the distribution
tree's start of frame into the queue manager's write side.
