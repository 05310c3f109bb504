# Out-of-context timing: rollover_engine

The rollover engine was placed and routed alone at 125 MHz on core_clk, a third
above its 93.75 MHz, before and after each port got its own walk, three seeds side
by side with the heap placer:

    make ooc UNIT=rollover_engine FREQ=125

## Result

| Figure | Before (7171fbf) | After (e8d337e) |
|---|---|---|
| LUTs (yosys, LUT RAM counted as LUTs) | 1,314 | 1,421 |
| Flip-flops | 753 | 1,005 |
| Block RAM | 1 DP16KD | 1 DP16KD |
| Seed 1 | 144.45 MHz | 183.12 MHz |
| Seed 2 | 161.84 MHz | 180.47 MHz |
| Seed 3 | 160.33 MHz | 180.47 MHz |

Every seed passed before and passes after. Out of context the unit never showed
the routed failure of the full design (u_timebase.boundary to
u_rollover.g_port[0].window, 11.92 ns on seed 2 of runs/full/2026-12-21-heap-hold),
but its worst path before had the same shape. One walk counter drove the read
address of all eight ports' LUT memories, through the boundary mux and the
read-ahead increment, to the window register of a far port:

    Info:   clk-to-q  0.40  0.40 Source walk_flow_TRELLIS_FF_Q.Q
    Info:    routing  1.78  5.78 Net read_flow[3] (59,6) -> (49,14)
    Info:      setup  0.00  6.92 Source g_port[2].window_TRELLIS_FF_Q_27.DI
    Info: 1.82 ns logic, 5.10 ns routing

## What changed

Each port now runs its own walk, started by its registered copy of the boundary
strobe (port_boundary from fh_top), and keeps its own copy of s and t_B, loaded
while the port is idle and held through the walk. The per-port memories are written
from the port's own copy of the configuration bus. The walk no longer looks at
hold, so it always comes back to flow 0, and hold only gates entry_write. Entries
are written one cycle later than before, flow f in cycle f + 2 after the
timebase's strobe.

The worst path after the change is the host read copy, the block RAM's 4.26 ns
clock-to-out into read_data:

    Info:   clk-to-q  4.26  4.26 Source shadow_memory.0.0.DOB4
    Info:      setup  0.00  5.54 Source read_data_TRELLIS_FF_Q_13.DI
    Info: 4.44 ns logic, 1.10 ns routing

The 252 added flip-flops are the eight walks and the copies of s and t_B.

## Not checked

The per-port copies exist to shorten the routes across the die, which an
out-of-context run cannot show. Whether the boundary path is gone from the full
design is only known after the next full-size run. The path from hold through the
entry_write gate into each shaper is not timed here either.

## Power-on clear of the memories

The per-port LUT memories of A, O and C and the block RAM copy of TIMING and
WINDOW are now written with zeros during power-on reset, one entry a cycle from
the memory_clear sweep of clock_reset. Each port registers the sweep on its own
(six kept flip-flops) and puts a 5-bit mux on the write address of its memories.
The host copy registers nine bits of the sweep and muxes its one port address. The
write data is not muxed, because cfg_data and the ports' copies of it are zero
while core_rst is asserted. Both runs used the out-of-context target with the heap
placer, at commits 9cb4758 (before) and 1d27687 (after):

    make ooc UNIT=rollover_engine FREQ=125

| Figure | Before (9cb4758) | After (1d27687) |
|---|---|---|
| LUTs (yosys, LUT RAM counted as LUTs) | 2,378 | 2,429 |
| TRELLIS_COMB (nextpnr) | 2,924 | 2,975 |
| Flip-flops | 1,119 | 1,171 |
| Block RAM | 1 DP16KD | 1 DP16KD |
| Seed 1 | 159.62 MHz | 169.29 MHz |
| Seed 2 | 166.11 MHz | 165.95 MHz |
| Seed 3 | 161.03 MHz | 164.61 MHz |

Every seed passes 125 MHz before and after. No worst path of either run goes
through the clear. Before, they were the range check of a far port (window to
first_bad, 6.26 ns), the close limit into entry_close (6.02 ns) and the host copy's
clock-to-output into read_data (6.21 ns). After, two seeds end on the host copy
again and one on the close limit:

    Info:   clk-to-q  4.10  4.10 Source shadow_memory.0.0.DOA5
    Info:      setup  0.00  6.07 Source read_data_TRELLIS_FF_Q_5.DI
    Info: 4.46 ns logic, 1.62 ns routing

A first version also muxed zeros into the write data of every memory. It took
3,231 TRELLIS_COMB cells, 256 more than the version kept, which relies on the
bus data being zero in reset instead.

The full design was not placed and routed with this change. In it, the address
mux sits between the ports' registered copies of the bus and their LUT memories,
and between host_spi's cfg_address and the host copy, one LUT in each case.

## Newest target per flow

The engine now skips a write whose target is not newer than the newest one it
has written for the flow, so that a TIMING write that lowers A no longer writes an
entry again with bounds one period later. All runs used the out-of-context target
with the heap placer on three seeds, pinned to three cores:

    make ooc UNIT=rollover_engine FREQ=125

The first version kept the newest 8-bit tag of each flow in a 32 x 8 LUT memory
per port and compared it with s + A in the walk cycle. It met 125 MHz but fell to
156.67, 153.59 and 152.91 MHz (2,841 LUTs, 1,315 flip-flops), with the add, the
subtract and the sign test in series into the memory's write enable:

    Info:   clk-to-q  0.40  0.40 Source g_port[4].advance_TRELLIS_FF_Q.Q
    Info:      setup  0.27  6.38 Source g_port[4].newest_memory.0.1$DPRAM_COMB3.WRE
    Info: 2.55 ns logic, 3.83 ns routing

We then kept how far the newest target lies ahead of the boundary instead. While
each boundary's tag follows the last, that lead is between 0 and 15, and the skip
test becomes lead > A, a 4-bit compare. The memory shrinks to 32 x 4 per port and
is written in every walk cycle, with A or the old lead less one. With that, the
worst paths went back to the ones the unit already had, and seeds 2 and 3 were
below the 166 MHz that a third of margin over 125 MHz asks for, as they had been
before the change. Two of those paths were cut with a register each:

* The range check's report is registered before it sets seen_bad and first_bad,
  so CONFIG_ERROR is updated one cycle later than before (it came from close_limit
  or window through the compare to first_bad's enable, 5.99 and 6.14 ns).
* The host copy's block RAM output is registered again before the answer mux
  (shadow_memory to read_data, 6.26 ns). The engine's answer now comes three cycles
  after cfg_read, like the port units', and host_spi still takes it.

| Figure | Before (3a5be37) | Lead only (98d0ce8) | With both registers |
|---|---|---|---|
| LUTs (yosys, LUT RAM counted as LUTs) | 2,429 | 2,724 | 2,775 |
| TRELLIS_COMB (nextpnr) | 2,975 | 3,334 | 3,385 |
| Flip-flops | 1,171 | 1,283 | 1,332 |
| Block RAM | 1 DP16KD | 1 DP16KD | 1 DP16KD |
| Seed 1 | 169.29 MHz | 166.86 MHz | 179.34 MHz |
| Seed 2 | 165.95 MHz | 159.69 MHz | 179.53 MHz |
| Seed 3 | 164.61 MHz | 162.97 MHz | 180.57 MHz |

Every seed passes 125 MHz in every column, and with both registers every seed is
above 166 MHz. The worst paths of the last run are the block RAM's clock-to-output
into its new register, the lead back into its LUT memory's write data across the
port, and the close limit into entry_close:

    Info:   clk-to-q  4.26  4.26 Source shadow_memory.0.0.DOB2
    Info:      setup  0.00  5.58 Source shadow_held_TRELLIS_FF_Q_20.DI
    Info: 4.44 ns logic, 1.13 ns routing

The full design was not placed and routed with these changes, so the routes from
the timebase and the configuration bus across the die are not checked here.
