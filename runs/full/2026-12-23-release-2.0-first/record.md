# First release run of the late groups (stopped)

`make release RUN=full/2026-12-23-release-2.0 FULL_TIMEOUT=10800` from a clean
clone of 78c09f3, the late groups of one tag merged with release 1.0's RTL, with
an empty build folder. It decided two things: the card at 91% of the logic cells
routes and meets every clock on at least one seed, and rates_tx had regressed.

| Part | Result |
|---|---|
| test | 105 passed, 0 failed, line coverage 96.9% against 90% |
| rates | 3 passed, 3 failed: rates_ingress.2 and .3 (listed, port 0 at 0.996864 and 0.993365 Gb/s) and rates_tx, new |
| netlist-smoke | passed |
| ooc-all | every unit meets every clock on all three seeds; port_shaper 128.47 to 135.85 MHz (3,500 LUTs), queue_manager 134.07 to 141.18 MHz |
| full | seed 4 met every clock; seeds 1 to 3 stopped while routing (below) |

Synthesis took 67,131 LUTs (80.3%), 40,800 flip-flops and 173 block RAMs, and
placement packed 76,217 of 83,640 logic cells (91%).

## rates_tx

Ports 0, 1, 4 and 6 each showed one 13-byte gap in 1,188 back-to-back 64-byte
frames, so their rate over the run came to 0.99999 Gb/s against 1:

    RATE rates_tx port6_gap_max 13 bytes
    RATE rates_tx port6_line_rate 0.99999 Gb/s min 1 FAIL

A trace of port 6 around the gap (frame 302, ending in cycle 134135.5) showed a
commit of flow 30 taken in the grant cycle 134130, the send command of the same
flow arriving in 134131 and waiting for the engine (134131) and its write stage
(134132), taken in 134133 instead of 134131. Its first word reached the MAC two
cycles later than usual, and the MAC, which starts a frame as soon as the
transmit FIFO holds enough, lost the byte of lead it had over the shaper's plan.
No preamble came after its predicted start. With the groups, two operations on
one flow are three cycles apart, where release 1.0 merged a commit and a command
of one flow into one update.

The fix that followed (3b2a9b3 and 7378d63): the shaper names the flow it may
grant in m + 2, a commit of that flow waits out the cycle unless it has already
waited for a command, and the send command goes first in m + 3. rates_tx then
showed 12-byte gaps only on every port. A first try that kept every commit off
the engine in steps 1 and 2 and cleared the other operations' turn made the queue
manager's unit testbench overwrite 262 commit slots under its dense random
commands, which is how the testbench's new commit-slot check was seen to fail.

## Full size, seed 4

Clock figures in MHz after routing (2,091 s of router1, 4,285 s in all):

| Clock | Target | Seed 4 |
|---|---|---|
| core_clk | 93.75 | 97.39 |
| up_clk | 150 | 156.47 |
| in_clk | 150 | 171.97 |
| tx_clk | 125 | 154.85 |
| rx_clk, worst port (0) | 125 | 142.80 |

Seeds 1 to 3 were stopped after 86 minutes, once the RTL had changed, while
router1 still had 258,267, 89,828 and 173,509 overused wires. Their placer
estimates of core_clk were 80.84, 75.87 and 77.59 MHz, and seed 4's was 76.99.
The hold and crossing check did not run, because it follows the last seed. No
placement picture was kept.
