# Out-of-context timing: timebase

The timebase was placed and routed alone at 125 MHz on core_clk, a third above its
93.75 MHz clock, with the default PPS_PERIOD_TS of 30,720,000 Ts. The latest run
is at commit e8d337e, three seeds side by side with the heap placer:

    make ooc UNIT=timebase FREQ=125

## Result

The timebase itself has not changed since 0fcf494. Its boundary strobe now drives
the eight ports' registered copies in fh_top instead of the eight window walks and
shapers, which only the full design can show.

| Figure | 0fcf494, static placer | e8d337e, heap placer |
|---|---|---|
| LUTs (yosys, carry cells as two) | 1,305 | 1,305 |
| Flip-flops | 634 | 634 |
| Block RAM | 0 | 0 |
| Seed 1 | 142.57 MHz | 130.33 MHz |
| Seed 2 | 143.00 MHz | 136.31 MHz |
| Seed 3 | 141.72 MHz | 136.28 MHz |
| Seed 4 | 142.57 MHz | not run |

Every seed passes 125 MHz with both placers. The heap placer leaves less margin on
the same netlist. Its worst path (seed 1, 7.67 ns) runs from the rate accumulator
through the Ts advance into the enable of the half-subframe counter, and on seeds 2
and 3 from step_offset through the 21-bit step adder and its wrap into
ts_position, the worst path of the static runs as well:

    Info:   clk-to-q  0.40  0.40 Source accumulator_TRELLIS_FF_Q_11.Q
    Info:      setup  0.00  7.67 Source half_count_TRELLIS_FF_Q_9.CE
    Info: 2.67 ns logic, 5.00 ns routing

## Earlier runs

The first complete version (58016ed) failed on two seeds, at 122.14 to 133.49 MHz.
Its critical path went from mu_active through first_length() into the comparison
that splits off the first symbol of a half subframe, and on into the enable of the
divider's remainder. Since 7585e63 the two symbol lengths of the active numerology
are registered, and the divider steps and the split share one subtraction whose
sign picks the result (135.81 to 143.39 MHz). 0fcf494 added one flip-flop.

The LUT count is above the plan's estimate of 1,200 for timebase and rollover
engine together. Most of it is the 28-bit rate arithmetic (accumulator, M - K,
4K - M, the period counter) and the 32-bit cycle counter, which the design needs as
they are. The short-period configuration of the testbench (15,360 Ts) was
synthesized but not timed.
