# Second release run of the late groups (stopped)

`make release RUN=full/2026-12-23-release-2.0 FULL_TIMEOUT=10800` from a clean
clone of 7378d63, which holds the rates_tx fix (a commit of the flow that the
shaper may grant waits out the grant cycle, and the send goes first in the
next), with an empty build folder.

| Part | Result |
|---|---|
| test | 113 passed, 3 failed, all three listed known misses (late_group_own_target, late_group_advance_write, late_group_drop_order), line coverage 96.9% |
| rates | passed: rates_tx at 1 Gb/s with 12-byte gaps only on every port, rates_ingress.2 and .3 listed (port 0 at 0.996864 and 0.993365 Gb/s) |
| netlist-smoke | passed |
| ooc-all | queue_manager 132.63, **119.50**, 125.64 MHz against 125; every other unit met every clock on all three seeds |
| full | seeds 1 and 4 met every clock; seeds 2 and 3 stopped while routing |

The queue manager's seed 2 path ran from the other operations' turn through the
new send priority into the engine's flow address:

    Source other_turn_TRELLIS_FF_Q.Q
    Net group_read_address_LUT4_Z_1_D[0] (52,12) -> (40,12)   send_step_LUT4_D.F
    Net engine_flow[3] (40,12) -> (43,12)                      queue_table LUT RAM
    Net queue_read[10] (43,9) -> (40,6)                        share_ok_now carry chain

The send's turn had put one more LUT between two registers and the state
tables' read address. The fix that followed (a926bb0) keeps a second copy of the
turn, other_first, that already leaves out the cycle after grant_near, so the
command's turn is again one register and cmd_valid. Alone the unit then met
130.77, 137.51 and 134.10 MHz.

## Full size

Synthesis 67,182 LUTs, 173 block RAMs; placement packed 76,276 of 83,640 logic
cells (91%). Clock figures in MHz after routing:

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst port (125) | Router1 (s) |
|---|---|---|---|---|---|---|
| 1, committed | 96.40 | 159.21 | 163.53 | 163.51 | 145.39 | 2,621 |
| 4 | 100.14 | 164.64 | 158.60 | 181.85 | 151.58 | 3,282 |

Seeds 2 and 3 were stopped after about 77 minutes, when the queue manager's fix
had changed the RTL, with router1 at 27,693 and 83,419 overused wires. The hold
and crossing check did not run, and no placement picture was kept.
