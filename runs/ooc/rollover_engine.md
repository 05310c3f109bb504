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
