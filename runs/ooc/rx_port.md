# rx_port out of context

One receive port, with its MAC, its 4 KB receive FIFO and its eight Gray counts,
was placed and routed alone at commit 937bed2 with rgmii_rxc (rx_clk) at
166.7 MHz, up_clk at 200 MHz and core_clk at 125 MHz, a third above 125, 150 and
93.75 MHz. rx_clk and core_clk pass on all three seeds. up_clk fails on all three,
at 170 to 191 MHz, because of the block RAM read port.

nextpnr packs a DELAYG or an IDDRX1F only next to a top-level pad ("DELAYG
'g_lane[4].u_delay' must be connected directly to top level input or output"), so
these runs read scripts/ooc_io_rx_port.sv ahead of the RTL. It replaces the five
DELAYG by wires and the five IDDRX1F by one flop per output. The paths behind the
cells are timed that way, and the cells themselves only in the full design.

| Resource | Count |
|---|---|
| LUT4 | 387 |
| CCU2C | 43 |
| TRELLIS_FF | 426 |
| TRELLIS_DPR16X4 | 9 (the eight-word read queue, 35 bits) |
| DP16KD | 2 (the 1,024 x 35 FIFO as two 1,024 x 18 blocks side by side) |
| DELAYG, IDDRX1F | 5 each in the real design, stand-ins here |

nextpnr packs this into 565 TRELLIS_COMB, 426 TRELLIS_FF and 9 TRELLIS_RAMW. The
yosys figure of 509 LUTs in runs/ooc/rx_port.txt counts the LUTs of the CCU2C too.
Eight ports take 16 block RAMs, the two per port of the estimate.

Command, from the worktree:

    make ooc UNIT=rx_port CLOCKS="rgmii_rxc=166.7 up_clk=200 core_clk=125"

## Results at 937bed2

| Seed | rgmii_rxc (MHz) | up_clk (MHz) | core_clk (MHz) |
|---|---|---|---|
| 1 | 188.18 | 191.09 | 345.78 |
| 2 | 192.57 | 170.15 | 330.91 |
| 3 | 198.06 | 180.51 | 368.60 |

On every seed the worst up_clk path is the block RAM read port into the first
flop behind it, with no logic between them:

    Info:   clk-to-q  4.26  4.26 Source u_fifo.memory.0.1.DOB7
    Info:    routing  0.97  5.23 Net u_fifo.fetch_word[25] (46,22) -> (46,17)
    Info: 4.26 ns logic, 0.97 ns routing

At 200 MHz that leaves 0.74 ns of routing, which no seed found (0.97, 1.61 and
1.28 ns). The worst rx_clk path runs from the write pointer and the synchronized
read pointer through the full test into the write and publish pointers, 5.0 to
5.3 ns.

## What changed

In the first version the read queue was written straight from the RAM output. The
queue maps to LUT RAM, and its write port added a slice of routing to the RAM's
4.26 ns, 6.0 ns in all:

    Info:   clk-to-q  4.26  4.26 Source u_fifo.memory.0.1.DOB15
    Info:      setup  0.00  6.00 Source u_fifo.queue.0.8$DPRAM_COMB1.WD

Every word read now passes a plain flop (held_word) before the queue. A word takes
one more cycle to reach the queue, so the read side keeps six credits instead of
four, and the merge still gets one word every cycle from the first to the last.

| Run | rgmii_rxc (MHz) | up_clk (MHz) | core_clk (MHz) |
|---|---|---|---|
| queue written from the RAM (4d20e79), seed 1 | 213.58 | 166.75 | 355.24 |
| flop before the queue (937bed2), seeds 1 to 3 | 188.18 to 198.06 | 170.15 to 191.09 | 330.91 to 368.60 |

## Open

up_clk misses its out-of-context target of 200 MHz on every seed, though every
seed passes the 150 MHz that the card runs at. The remedy is the output register
of the DP16KD (REGMODE_B "OUTREG"), whose clock-to-out is 0.70 ns in the Trellis
timing data against 4.26 ns without it. yosys does not infer that register, so it
needs the block instantiated in the RTL and a DP16KD model in sim/ecp5, neither of
which exists yet.

Not checked here: the DELAYG and IDDRX1F cells and their pins, the routed delays
of the Gray pointers and of the published pointer against the bounds of the clock
and reset plan (X8, X11), and hold time, which these logs do not report.
