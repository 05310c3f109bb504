# Full-size run of the complete card

Commit 6f65ffc, the first commit with every unit of the card: the receive MACs
and FIFOs, the uplink merge and the receive counters, the per-port copies of the
configuration bus and boundary strobe, the shaper fixes of the review cases T1 to
T5, the range check of O and C, the fourth tree register and the registered
write of the clock-crossing FIFO. Synthesis gives 62,508 LUTs (74.7%), 36,884
flip-flops and 149 block RAMs; packed, 71,192 of 83,640 logic cells (85%). The run
was made from a fresh checkout of the commit with an empty build folder:

    make full BUILD=<folder> RUN=full/2026-12-21-complete FULL_PLACER=heap FULL_TIMEOUT=7200

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk, worst port (125) | Run time (s) |
|---|---|---|---|---|---|---|
| 1 (committed) | 91.95 | 147.08 | 127.13 | 164.47 | 148.43 | 3,336 |
| 2 | 86.61 | 149.84 | 130.60 | 168.80 | 148.77 | 6,934 |
| 3 | 82.22 | 154.77 | 128.22 | 158.58 | 145.10 | 3,475 |
| 4 | 90.03 | 143.37 | 129.10 | 154.92 | 149.08 | 6,123 |

Every rx_clk passes on every seed (summary.txt). No seed meets every clock, so the
aim of the committed seed and one other is missed. Seeds 2 and 4 routed for over
an hour and a half while the four seeds, a second run and the test suite shared
the machine.

Hold was checked on the routed SDF of every seed that routed (hold_seed*.txt):
no violation in any clock, worst slack 0.314 ns in core_clk. Every bounded
crossing passes, the largest at 1.95 ns (X11, no bound) and 1.79 ns (X1, bound
6.67 ns).

## Failing paths

| Seed | Clock | Path | Delay (ns) | Cause |
|---|---|---|---|---|
| 1 | core_clk | port 5's copy of the configuration address, the CREDIT decode, the shaper's grant and command logic, its event entry | 10.88 | the CREDIT write of the shaper's cancel rule enters the grant unregistered, behind three LUTs of address decode |
| 1 | up_clk | port 1's receive FIFO, published Gray pointer through its compare and decode | 6.80 | nine LUT levels in one up_clk cycle |
| 3 | core_clk | port 2's buffer-side tree register (54,13), the queue manager's store decisions at (108,13) to (92,9), its link memory at (62,22) | 12.16 | seven LUT levels and 10 ns of wire, with the queue manager's logic spread over 50 columns |
| 2, 4 | core_clk | the same store path on ports 2 and 7 | 11.55, 11.11 | as on seed 3 |
| 2, 4 | up_clk | a receive FIFO's block RAM output into the read side's word register | 6.67, 6.97 | 4.26 ns clock-to-out of the block RAM and 2.4 to 2.7 ns of wire |

The transmit ports pass with little margin (127.1 and 128.2 MHz against 125): the
TX FIFO's block RAM has a 4.26 ns clock-to-out, and on seed 3 its word ran
3.5 ns from (64,22) to port 3's MAC at (118,5).

## Fixes that followed

The first two paths got their fixes in 497c746, which the second run places and
routes (runs/full/2026-12-21-complete-2): the shaper takes its CREDIT write as a
strobe decoded in the port's register stage, and the receive FIFO registers its
published-pointer compare and decode. The queue manager's store path is not
changed yet. Its fix would register the cell allocation ahead of the link write,
and region constraints that keep each queue manager beside its buffer blocks would
help it as well.

## Not run or not checked

The 300 MHz edge clocks are not timed by nextpnr. Hold and crossings were checked
on the SDF only, not by nextpnr. No region constraints were used.
