# queue_manager out of context

One port's queue manager, with its SECDED decoder, was placed and routed alone
against core_clk at 125 MHz, a third above 93.75 MHz, on three seeds side by side
with the heap placer:

    make ooc UNIT=queue_manager FREQ=125

## Registered link table ports

In both full-size runs of the complete card the core_clk paths that failed were
in the link table's ports: the store side's cell allocation into the write address
(seven LUT levels, 11.1 to 12.2 ns once spread over the die) and the choice among
the walker, head refresh and send into the read address (about ten levels, 11.15
to 11.7 ns). Out of context the unit already passed 125 MHz, but its worst path on
every seed still ended at the link table:

    Info:   clk-to-q  0.40  0.40 Source commit_release_valid_TRELLIS_FF_Q.Q
    Info:      setup  0.18  7.30 Source links.0.0.DIA5
    Info: 1.83 ns logic, 5.47 ns routing

Both ports are now driven from registers. The write that the store side, the
frame-end entries, the link patch or an append chooses is held one cycle in a
register and written from there. The read port's grant is made from registered
requests and its address registered, and a link that arrives for the walker or
the refresh goes back into the address register as their next read, so the
walker still moves a cell every two cycles and a head refresh still takes its
three reads in six cycles. The first refresh read is asked for while the refresh
is queued, which keeps the head report after a command at its old cycle. Every
address, data and write-enable pin of the two link blocks is now driven by a flop
(44, 29 and 2 pins in the netlist, where all came from LUTs before). The walker
reads the head's link before it knows whether the head is the tail and drops the
read in the next cycle if it was. Such a read can meet the write of the same link,
so the testbenches check that no read that is used does (see the verification
document, Link port check).

| Figure | Before (9cb4758) | After (141f4de) |
|---|---|---|
| LUT4 | 1,644 | 1,649 |
| CCU2C | 100 | 100 |
| TRELLIS_DPR16X4 | 77 | 77 |
| TRELLIS_FF | 1,351 | 1,416 |
| DP16KD | 14 | 14 |
| TRELLIS_COMB after packing | 2,384 | 2,389 |
| Seed 1 | 134.92 MHz | 137.85 MHz |
| Seed 2 | 136.91 MHz | 141.02 MHz |
| Seed 3 | 135.39 MHz | 137.06 MHz |

| Seed | Worst path before | Worst path after |
|---|---|---|
| 1 | done_length compare (carry chain) and 4 LUTs into links ADA11, 7.41 ns | other_flow through the queue table's read and the share compare (carry chain) into apply_share_ok, 7.25 ns |
| 2 | commit_release_valid, 7 LUTs into links DIA5, 7.30 ns | buffer block output, 2 LUTs into raw_word, 7.09 ns |
| 3 | done_length compare and 4 LUTs into links ADA6, 7.39 ns | buffer block output, 2 LUTs into raw_word, 7.30 ns |

One queue manager grows by 65 flip-flops (the write register of 40 bits, the read
address, the tail of the previous cycle, and the walker's and refresh's new stage
flags) and by 5 LUTs. The eight ports add 520 flip-flops and 40 LUTs to the card.
No path into the link table is among the worst ones now. The worst path on seeds
2 and 3 is the buffer's 4.26 ns clock-to-out into the decoder register. It is
the same kind of path as the receive FIFO reads left in the second full-size run,
since yosys does not use the block RAM's output register.

Hold, and the placement of the link blocks against the logic in the full card,
are only seen in a full-size run, which was not made for this change.

## Host reads over two cycles

The run before and after the host reads were split over two cycles:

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

### What changed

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

### Not checked

Hold time, and the placement of the twelve buffer blocks against the distribution
tree's port registers, are only seen in the full design. Whether the shared decode
path is gone from the routed card is only known after the next full-size run.

## Groups kept in order of length

The unit was run before and after the ordered and unordered groups went in. The
before figures are those of the branch the change started from. Seed 1 of it was
run again here and gave the same 127.24 MHz, and seeds 2 and 3 were not repeated.

| Figure | Before (109780e) | After |
|---|---|---|
| LUT4 | 1,932 | 1,954 |
| CCU2C | 110 | 110 |
| TRELLIS_DPR16X4 | 87 | 97 |
| TRELLIS_FF | 1,752 | 1,750 |
| DP16KD | 17 | 17 |
| LUTs in all (LUT4, 2 per CCU2C, 4 per DPR16X4) | 2,500 | 2,562 |
| TRELLIS_COMB after packing | 2,760 | 2,842 |
| Seed 1 | 127.24 MHz | 133.00 MHz |
| Seed 2 | 131.61 MHz | 136.04 MHz |
| Seed 3 | 135.98 MHz | 136.48 MHz |

### What changed

The join test now needs the last group's length and flag even when the last
group is the head group, whose record is rewritten at a new cell by every refresh
and may be in flight. So we keep a copy of the last group's tag, length and flag
per flow (32 x 20 in LUT RAM, the ten extra DPR16X4) and run the test in the
apply stage, where it reads only registers and that copy. The write stage takes a
registered join bit in place of its old tag compare and minimum.

Every seed meets 125 MHz, and none reaches 166 MHz, a third above it. The worst
paths are the ones the branch already had: the issue stage's share check from
command_flow through the queue table (seeds 1 and 2), and the group table's
clock-to-out into the refresh's carry flag (seed 3, and seed 1 before the change):

    Info:   clk-to-q  4.26  4.26 Source group_table.0.1.DOB11
    Info:      setup  0.00  7.33 Source refresh_queued_carry_TRELLIS_FF_Q.DI
    Info: 4.80 ns logic, 2.52 ns routing

The block RAM's 4.26 ns clock-to-out leaves about 1.7 ns for anything behind it
at 166 MHz, so this path alone rules out that aim unless the output register is
used.

### Not checked

Hold time, and the unit's timing in the full card, are only seen in a full-size
run, which was not made for this change.
