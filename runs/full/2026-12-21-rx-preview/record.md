# One-seed routing with the receive ports and the uplink merge

Commit 6d2e595, the card with the receive MACs, receive FIFOs, uplink merge and
receive counters merged in, but before the per-port configuration copies. It was
synthesized (55,958 LUTs, 33,230 flip-flops, 149 block RAMs) and placed and
routed on seed 1 only, heap placer, LPF, with `--sdf`, to see early where the new
units would fail:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json fh_top.json \
        --lpf constraints/fh_shaper.lpf --placer heap --seed 1 --write routed.json --sdf routed.sdf

| Clock | Target (MHz) | Routed (MHz) |
|---|---|---|
| core_clk | 93.75 | 90.69 |
| in_clk | 150 | 127.34 |
| up_clk | 150 | 144.15 |
| tx_clk | 125 | 138.31 |
| rx_clk, ports 0 to 7 | 125 | 130.6, 121.9, 126.1, 126.9, 116.6, 118.4, 147.2, 162.9 |

Four new paths failed, and each got its fix before the four-seed run:

- rx_clk (port 4, 8.57 ns): the IDDRX1F output of RX_CTL at the left edge
  (0,47) ran 5.4 ns to the receive MAC, which the placer had pulled next to the
  uplink merge at (96,76), then four LUT levels. Fix: two flop stages behind the
  IDDRX1F outputs.
- up_clk (6.94 ns): the receive FIFO's head word was a LUT RAM read at an added
  address, and the merge's last-word decision ran through it and back into every
  port's take logic. Fix: the FIFO's read-side outputs come from flops.
- in_clk (7.85 ns): the frame writer's write enable crossed from (9,53) to the
  clock-crossing FIFO's block RAM at (69,70) through two LUTs. Fix: the FIFO
  registers its memory write.
- core_clk (11.03 ns): port 6's tree register drove the queue manager's store
  logic 3 ns away, then seven LUT levels to the link memory. Fix: a fourth tree
  register at each buffer.

The hold and crossing check on this routing (hold_crossings.txt, written with
the crossing table of commit 982414e) finds no hold violation in any clock, worst
slack 0.317 ns in core_clk, and every bounded crossing at 1.5 ns or less against
6.67 and 8.00 ns. Only seed 1 was run, so this says nothing about the spread over
seeds.
