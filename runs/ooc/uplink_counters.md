# Out-of-context timing: uplink_counters

The receive counters unit was placed and routed alone at 125 MHz on core_clk, a
third above its 93.75 MHz, at commit 72288ad, three seeds side by side with the
heap placer:

    make ooc UNIT=uplink_counters FREQ=125

## Result

| Figure | Value |
|---|---|
| LUT4 (yosys, carry cells counted twice, LUT RAM four times) | 714 (510 LUT4, 22 CCU2C, 40 TRELLIS_DPR16X4) |
| Flip-flops | 680, of which 512 are the synchronizers of the 64 Gray counts |
| Block RAM | none |
| Seed 1 | 144.86 MHz |
| Seed 2 | 145.52 MHz |
| Seed 3 | 140.15 MHz |

The 64 entries of 40 bits (total and the two counts taken) sit in 40 LUT RAM
cells. The worst path of every seed starts at the second Gray count of the fold
stage, converts it to binary, forms the 5-bit gain and runs through the 32-bit
carry chain into the read register or the write data of the LUT RAM:

    Info:   clk-to-q  0.40  0.40 Source fold_second_TRELLIS_FF_Q.Q
    Info: 2.67 ns logic, 4.46 ns routing
    Info: Max frequency for clock 'core_clk': 140.15 MHz (PASS at 125.00 MHz)

The first version passed, so there is no before-and-after table.

## Not checked here

The routed delays of the Gray counts against the bounds of crossings X9 and X10
(8.00 and 6.67 ns) need the full design, where the sources sit in the receive
ports. Hold time is not reported by nextpnr-ecp5 0.11.1.
