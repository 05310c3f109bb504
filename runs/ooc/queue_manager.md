# queue_manager out of context

One port's queue manager, with its SECDED decoder, was placed and routed alone
against core_clk at 125 MHz, a third above 93.75 MHz, before and after its host
reads were split over two cycles. Three seeds ran side by side with the heap
placer:

    make ooc UNIT=queue_manager FREQ=125

## Result

| Figure | Before (7171fbf) | After (e8d337e) |
|---|---|---|
| LUT4 | 1,633 | 1,658 |
| CCU2C | 100 | 100 |
| TRELLIS_DPR16X4 | 77 | 77 |
| TRELLIS_FF | 1,317 | 1,350 |
| DP16KD | 14 | 14 |
| TRELLIS_COMB after packing | 2,373 | 2,398 |
| Seed 1 | 136.56 MHz | 136.80 MHz |
| Seed 2 | 136.91 MHz | 135.54 MHz |
| Seed 3 | 140.27 MHz | 138.39 MHz |

The buffer maps as twelve 1,024 x 18 blocks and the link table as two. The
distributed RAM holds the flow state, the flow limits, the host copies and the
event FIFO.

## What changed

In the full design the eight queue managers decoded the same cfg_address, and
yosys kept one read_flow register for all of them, so one port's register drove
the host read of the others across the die (g_port[7].u_queue.read_flow to
g_port[4].u_queue.read_data, 11.0 ns, and to its own read_data, 11.6 ns, in
runs/full/2026-12-21-heap-hold). Each port now takes the configuration bus
through a register of its own in fh_top. Inside the unit the host copies of the
queue and share tables are read into registers in the strobe cycle, and the
answer is picked in the next, so read_data still comes two cycles after the
strobe. That adds 33 flip-flops.

Out of context the read path was never the worst one, since the unit is small
and its decode was never shared here, so the figures above differ only by
placement. The worst paths of both runs are inside the update engine: the link
table write data after the engine's hand-off and refresh flags (before seed 2,
after all seeds), the buffer's 4.26 ns clock-to-out into the decoder register
(before seed 1) and the issue-stage share check (before seed 3):

    Info:   clk-to-q  0.40  0.40 Source refresh_busy_TRELLIS_FF_Q.Q
    Info:      setup  0.18  7.38 Source links.0.0.DIA9
    Info: 1.83 ns logic, 5.54 ns routing

Earlier runs (3930e24 to 3a77b6c) moved the share compare, the flow limits, the
read-first bypass of the RAMs and the engine's operation pick out of the issue
path, taking the unit from 88 to above 125 MHz. The static placer did not
converge on this unit (none of 16 seeds at 3a77b6c), so it is placed with the heap
placer, as are the full-size runs.

## Not checked

Hold time, and the placement of the twelve buffer blocks against the distribution
tree's port registers, are only seen in the full design. Whether the shared decode
path is gone from the routed card is only known after the next full-size run.
