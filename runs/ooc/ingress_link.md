# Ingress link, out-of-context timing

The unit was timed without its I/O primitives, as `ingress_logic`, which holds all
of the fabric of `ingress_link` in both clock domains. In the full unit in_clk is
the output of CLKDIVF, so here it is a port of its own. in_clk (150 MHz) was
constrained to 200 MHz and core_clk (93.75 MHz) to 125 MHz. The figures below are
from commit 65971db.

```
yosys -q -p "read_slang rtl/fh_pkg.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv \
    rtl/ingress/ingress_clocking.sv rtl/ingress/lane_trainer.sv rtl/ingress/framer.sv \
    rtl/ingress/packer.sv rtl/ingress/crc32.sv rtl/ingress/frame_writer.sv \
    rtl/ingress/frame_reader.sv rtl/ingress/event_transfer.sv rtl/ingress/ingress_logic.sv \
    --top ingress_logic; synth_ecp5 -nowidelut -top ingress_logic -json ingress_logic.json"
printf 'ctx.addClock("core_clk", 125)\nctx.addClock("in_clk", 200)\n' > clk.py
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json ingress_logic.json --out-of-context \
    --placer static --seed N --pre-pack clk.py --report report.json > log.txt 2>&1
```

## Result

| Resource | Count |
|---|---|
| LUT4 | 2,577 |
| CCU2C | 271 |
| TRELLIS_FF | 2,126 |
| DP16KD | 2 |
| TRELLIS_COMB after packing | 3,425 |

| Seed | in_clk (MHz) | core_clk (MHz) |
|---|---|---|
| 1 | 197.47 | 189.90 |
| 2 | 200.88 | 188.64 |
| 3 | 204.88 | 186.46 |
| 4 | 207.56 | 183.05 |

core_clk meets 125 MHz on every seed. in_clk meets 200 MHz on seeds 2 to 4 and
misses it by 1.3% on seed 1. The worst in_clk path of seed 1 (5.06 ns, 1.50 ns of
logic and 3.57 ns of routing) starts at the frame writer's room flags and runs
through its accept decision and the FIFO write enable to the write address of the
block RAM:

```
Info: clk-to-q  0.40  0.40 Source u_writer.wrote_..._TRELLIS_FF_Q.Q
Info:    logic  0.18  3.40 Source u_fifo.wr_en_LUT4_Z.F
Info:    setup  0.20  5.06 Source u_fifo.memory.0.1.ADA2
```

## Block RAMs instantiated

The clock-crossing FIFO now instantiates its two 512 x 36 DP16KD blocks instead
of leaving the memory to yosys, because the transmit port's copy of async_fifo
needs the RAM's output register. The ingress copy keeps REGMODE NOREG, so its
read latency and the frame reader are unchanged. Both runs below are
`make ooc UNIT=ingress_logic CLOCKS="in_clk=200 core_clk=125"` (heap placer),
before at 9cb4758 and after with the change:

| Run | in_clk, seeds 1 to 3 (MHz) | core_clk, seeds 1 to 3 (MHz) | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|
| before (9cb4758) | 200.40, 202.43, 194.51 | 184.88, 163.53, 166.28 | 2,579 | 2,208 | 2 |
| after | 196.93, 200.28, 191.20 | 162.63, 165.37, 166.67 | 2,583 | 2,208 | 2 |

core_clk is limited by the RAM's read port in both runs, 4.26 ns of clock-to-out
and about 1.8 ns of wire into the frame reader's output flops (6.0 to 6.2 ns after,
5.4 to 6.1 ns before), well inside the 10.67 ns of the real core_clk:

    Info:   clk-to-q  4.26  4.26 Source u_fifo.g_block[0].u_ram.DOB12
    Info:      setup  0.00  6.00 Source u_reader.rx_data_TRELLIS_FF_Q_32.M

in_clk misses 200 MHz on two seeds after and one before. Its worst paths are in
the framer, packer and lane trainer, or the writer's enable into the FIFO, as in
the runs below, and they move with the placement. The three seeds after are
each 2 to 3 MHz below the same seed before. None of their worst in_clk paths
passes through the FIFO (framer to packer on seeds 1 and 2, lane trainer on
seed 3), so we put the difference down to placement. Adding the
output register here would take the 4.26 ns out of core_clk at the cost of a
core cycle on every frame's latency. We left it out because core_clk has room.

## What changed between runs

The first version ran at 90 to 94 MHz. Its worst path was the CRC data term, which
synthesis had built from the bit-serial loop as a chain of 14 LUTs. After that,
each run removed the path that limited the one before.

| Run | Change | in_clk (MHz), seeds | LUT4 |
|---|---|---|---|
| 1 | first version | 93.6, 89.6, 91.5, 92.0 | 3,758 |
| 2 | CRC terms as XOR reductions over constant masks | 98.6 (seed 1) | |
| 3 | rotated bank writes in the packer, 16-cycle rotation search, registered free count, visible pointer steps towards the registered commit | 110.0, 109.6 | 2,612 |
| 4 | candidate pick of the lane alignment pipelined over four cycles | 133.1, 130.5 | |
| 5 | bytes-left count replaces the 12-bit index compares of the giant cut | 144.2, 143.5 | 2,605 |
| 6 | bytes-left count reduced to a four-or-more flag and two low bits | 176.3, 177.4 | 2,616 |
| 7 | framer pulse descriptors registered before the packer | 140.9, 160.5, 158.5, 164.4 | 2,620 |
| 8 | room compares moved a cycle earlier into three flags | 147.5, 158.3, 157.0, 153.6 | 2,621 |
| 9 | centring by per-lane move counters instead of tap compares | 194.4, 176.4, 192.3, 182.1 | 2,619 |
| 10 | eye-scan run compare without the add, lane masks and cut flag moved into the framer, CRC data term in two halves | 192.9, 190.1, 192.5, 177.1 | 2,576 |
| 11 | residue compare as a reduction, registered FIFO ready | 190.6, 185.6, 186.5, 184.9 | 2,587 |
| 12 | residue check registered, seed folded into the data term | 190.7, 181.6, 189.0, 200.4 | 2,570 |
| 13 | writer's link and FIFO state registered, candidate rotation indexed | 197.5, 200.9, 204.9, 207.6 | 2,577 |

Run 7 got worse even though its own path was gone. The four seeds then moved
between framer, trainer and writer paths, so placement was the main cause. The
registered stages of runs 7 and 12 each add one in_clk cycle to the latency, so a
1,518-byte frame now reaches rx_eop 11.8 to 12.8 core cycles after its last byte at
the pins, measured in simulation with the ECP5 models of the repository.

## A second register before the packer (not landed)

After the release, seeds 1 and 3 of `make ooc UNIT=ingress_logic CLOCKS="in_clk=200
core_clk=125"` missed 200 MHz, seed 1 on the framer's lane data through five LUT
levels into a packer bank's clock enable (5.08 ns) and seed 3 on the lane
trainer. We tried a second register stage between the framer and the packer,
on all ten of the framer's pulse outputs, in the same make target at main
50e8913 with that one change:

| Run | in_clk, seeds 1 to 3 (MHz) | core_clk, seeds 1 to 3 (MHz) | LUTs alone | FF |
|---|---|---|---|---|
| release (50e8913) | 196.93, 200.28, 191.20 | 162.63, 165.37, 166.67 | 3,125 | 2,208 |
| second register before the packer | 197.36, 202.55, 218.29 | 191.42, 165.29, 167.73 | 3,114 | 2,267 |

Seed 3 gained 27 MHz, but seed 1 still misses by 1.3%, now on the lane trainer's
training timer (5.07 ns, five LUT levels from its state decode into the timer's
clear, 3.77 ns of it wire):

    Info:      setup  0.00  5.07 Source u_trainer.timer_TRELLIS_FF_Q_3.DI
    Info: 1.29 ns logic, 3.77 ns routing

The change does not meet the target on every seed and would cost the card a new
full-size run and a step of the latency budget, so it was not landed. The next
step would be the trainer's timer compares registered a cycle ahead of its state
machine; it was not tried.

## Not checked

The I/O primitives were not placed, so the edge clock, the IDDRX2F capture and the
DELAYF range were not timed. Paths between in_clk and core_clk are not timed out of
context. They are the FIFO's Gray pointers, the reset handshake, the count snapshot
and the single-bit synchronizers, and their routed delays are left to the full-chip
run. Hold times were not reported.

## Count of handed frames (799e019)

frame_writer keeps a 2-bit Gray count of the frames handed to the core, and
frame_reader compares it with the frames it started when the FIFO goes into hold.
`make ooc UNIT=ingress_logic CLOCKS="in_clk=200 core_clk=125"` on three seeds:

| Run | in_clk, seeds 1 to 3 (MHz) | core_clk, seeds 1 to 3 (MHz) | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|
| previous record | 196.93, 200.28, 191.20 | 162.63, 165.37, 166.67 | 3,125 | 2,208 | 2 |
| 799e019 | 208.38, 205.63, 209.47 | 156.54, 163.53, 174.13 | 3,105 | 2,220 | 2 |

in_clk meets 200 MHz on all three seeds this time. The change adds two flops and
their increment in in_clk, far from the framer, packer and lane trainer paths
that limited the earlier runs, so we put the gain down to placement and do not
count the known in_clk margin issue as fixed. The worst paths of this run were
not read.

## Drop counts sampled before the totals (4e785a9)

event_transfer now samples each in_clk event in a flop on power-on reset before
its total adds it, so an in_clk reset can no longer tear a total. That adds five
flops in in_clk and leaves the framer, packer and lane trainer alone. Same make
target on three seeds:

| Run | in_clk, seeds 1 to 3 (MHz) | core_clk, seeds 1 to 3 (MHz) | LUTs alone | FF |
|---|---|---|---|---|
| 799e019 | 208.38, 205.63, 209.47 | 156.54, 163.53, 174.13 | 3,105 | 2,220 |
| 4e785a9 | 197.86, 201.13, 204.21 | 168.78, 163.59, 180.80 | 3,128 | 2,225 |

Seed 1 misses 200 MHz by 1.1% on the path that limited seed 1 after the
release, the framer's lane data through five LUT levels into a packer bank's
clock enable, most of it wire:

    Info:      setup  0.00  5.05 Source u_packer.bank[0]_TRELLIS_FF_Q_53.CE
    Info: 1.29 ns logic, 3.76 ns routing

None of that path changed, so we count it as the known in_clk margin issue
coming back with the placement, not as a cost of the change. The real in_clk is
150 MHz, which seed 1 still clears by 32%. The worst paths of seeds 2 and 3 were
not read.
