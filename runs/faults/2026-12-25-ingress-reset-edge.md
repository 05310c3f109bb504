# In_clk reset landing just before an in_clk edge

The in_clk reset is asserted asynchronously. In async_fifo the visible pointer's
next value was (visible_ptr != commit_ptr) ? visible_ptr + 1 : visible_ptr, and
the step was selected by wr_ready. The reset clears both commit_ptr and wr_ready.
When it landed a fraction of a nanosecond before an edge and the cleared
commit_ptr reached the compare while wr_ready had not yet reached the select,
that edge stepped visible_gray over the word at the old commit pointer, which was
never committed. A read side that took the stepped pointer an edge before its
request synchronizer showed the reset then read that word.

Mend (8439d68): the step is decided from commit_seen, a copy of commit_ptr a cycle
old that the reset does not clear, and from wr_ready, which can only stop it. A
word is in the block RAM an edge before the pointer covers it. memory_write is
now cleared by the write reset, because at the landing edge it can take a write
whose address comes from a torn write_ptr, which would land one edge later on a
word the reader has yet to read. The ingress FIFO hands words to the core one
in_clk cycle later (0.625 core cycles). The TX FIFOs, written in core_clk on
power-on reset alone, step towards commit_ptr as before (21c49a4, parameter
ASYNC_WRITE_RESET), because their extra cycle made a port start after its
predicted start in rates_ingress.3 (runs/full/2026-12-25-release-6.0-stopped.md).

## Check

ingress_reset_skew gained four edge kinds: the reset lands 0.02 to 0.18 ns
before an in_clk edge, the request reaches core_clk one edge late, and chosen
write-side flops keep their old value past the landing edge (wr_ready alone,
random FIFO flops, random writer flops, or both), multi-bit registers torn bit
by bit. Every word read is compared with all 71 bits written for it.

We put the async_fifo.sv of 9132eda back in a separate worktree (not committed)
and ran the bench with the same seeds as after the mend:

| Seed | Failed resets before (of 128, idle ones in brackets) | First error before | After |
|---|---|---|---|
| default | 12 (9) | read past the last commit took frame 65 word 0, a word lost uncommitted in a reset | pass |
| 1 | 11 (7) | read past the last commit took frame 91 word 0, a word lost uncommitted in a reset | pass |
| 2 | 10 (8) | read past the last commit took frame 38 word 1, a word already read | pass |
| 3 | 12 (7) | read past the last commit took frame 202 word 105, a word already read | pass |
| 4 | 8 (6) | read past the last commit took frame 690 word 0, a word lost uncommitted in a reset | pass |
| 5 | 12 (8) | read past the last commit took frame 245 word 0, a word lost uncommitted in a reset | pass |
| 6 | 10 (6) | read past the last commit took frame 447 word 60, a word already read | pass |

Seed 1 before the mend, by kind:

```
skew                     trials  pointer cleared  torn  stepped at the edge  reads before the hold  failed
edge, ready late         16      0                16    16                   28                     6
edge, FIFO flops late    16      0                16    7                    24                     2
edge, writer flops late  16      0                15    0                    22                     0
edge, all flops late     16      0                16    9                    31                     3
ERROR 38594921: read past the last commit took frame 91 word 0, a word lost uncommitted in a reset
ERROR 38605587: frame 91 starts but was never handed
ERROR 38637585: cut marker, but every handed frame is started or already counted
128 resets, 32 of them idle (7 failed, 32 with the visible pointer at a nonzero commit), 1131 frames handed, 1045 whole, 86 lost
rx_cut 109: 46 closes after fewer than four words, 33 after four or more, 23 markers
```

After the mend, seed 1: 128 resets, none failed, rx_cut 87 for 87 frames lost.
Every failure before the mend had wr_ready late. The four kinds without an edge
landing pass on both.

## Other crossings out of in_clk and rx_clk

We read the other flops that cross out of the two domains whose resets assert
asynchronously, for a next value that depends on flops the reset clears:

- frame_writer's handed_gray (base reset) steps on the writer's commit and
  wr_ready. A Gray step changes one bit, so the landing edge either hands the
  frame or not, and either way it is counted as the specification says (a handed
  frame never started is closed as cut, an unhanded one is lost with the link).
- event_transfer samples each in_clk event into a power-on flop of its own.
- The link_up, restart and activity synchronizers take single flops.
- On the rx_clk side, rx_mac's strobes are single power-on flops gated by the
  reset, and rx_frame_fifo's write side runs on power-on reset and the
  synchronized domain reset only. The receive Gray counts step on single
  strobe flops.

None needed a change.

## Stray block RAM write

The random kinds did not reproduce the stray write that the memory_write clear
removes. A directed kind, "edge, stray write", was then added: it waits for a
landing edge at which the source presents the ninth or a later word of a frame
and the address of a word that the core will read one or two core edges later
uses only bits set in write_ptr. Those missing bits clear before the edge, the
rest of write_ptr, wr_ready and the writer's flops clear after it, and the
request is late. With the async_fifo of the mend but memory_write left without a
reset (a local copy, not committed), the 12 trials of that kind fail on every
seed and no other kind fails:

| Seed | Errors | First error |
|---|---|---|
| default | 24 | read frame 52 word 29 (never written) where frame 52 word 27 was next |
| 1 | 24 | read frame 100 word 12 (never written) where frame 100 word 4 was next |
| 2 | 28 | read frame 72 word 32 (never written) where frame 72 word 28 was next |
| 3 | 28 | read frame 94 word 28 (never written) where frame 94 word 24 was next |
| 4 | 24 | read frame 103 word 36 (never written) where frame 103 word 34 was next |
| 5 | 25 | read frame 100 word 12 (never written) where frame 100 word 5 was next |
| 6 | 24 | read frame 125 word 11 (never written) where frame 125 word 4 was next |

With the mend the kind passes on all seven seeds, and in each run the aimed word
was read after the edge at which the stray write would have landed in 12 of 12
trials. On the async_fifo of 9132eda the bench with this kind fails 20 to 25 of
140 resets.

## Not checked

The bench holds a late flop at its old value for every load, so a clear that
reaches one load of a flop before another is not modelled. The source in the
bench relies on Verilator's ordering of its initial block, in which the writer
takes a word at the edge that presents it.
