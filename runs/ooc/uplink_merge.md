# Out-of-context timing: uplink_merge

The uplink merge was placed and routed alone at 200 MHz on up_clk, a third above
its 150 MHz, at commit 32c419a, three seeds side by side with the heap placer:

    make ooc UNIT=uplink_merge CLOCKS="up_clk=200"

The serializers are not in this run. nextpnr cannot pack an ODDRX2F out of context
any more than the ODDRX1F of the transmit port, and uplink_tx only adds one register
stage between the merge's lane registers and the ODDRX2F. They are timed in the
full-size run.

## Result

| Figure | Value |
|---|---|
| LUT4 (yosys, carry cells counted twice) | 353 (319 LUT4, 17 CCU2C) |
| Flip-flops | 145 |
| Block RAM | none |
| Seed 1 | 238.66 MHz |
| Seed 2 | 233.70 MHz |
| Seed 3 | 243.13 MHz |

The worst path of every seed starts at a bit of the one-hot port being read, picks
up_last and up_bytes of that port, forms the end of the item and sets the next
port to read. It has five LUT levels, 1.29 ns of logic and 2.8 to 3.0 ns of routing:

    Info:   clk-to-q  0.40  0.40 Source up_read_TRELLIS_FF_Q_7.Q
    Info:      setup  0.00  4.28 Source up_read_TRELLIS_FF_Q_3.DI
    Info: 1.29 ns logic, 2.98 ns routing
    Info: Max frequency for clock 'up_clk': 233.70 MHz (PASS at 200.00 MHz)

## What changed

The first version, not committed, kept the last port served as a 3-bit number and
found the next waiting port after it with a loop over the eight ports. yosys built
that as a chain of eight multiplexers, and the path from the waiting flags to the
candidate register took six LUT levels and 5.4 to 6.2 ns. We now keep a mask of the
ports after the last one served and register the waiting flags twice, once masked.
The candidate is then the lowest masked port, or the lowest port when none is
masked, which is three levels.

| Run | Round-robin search | LUT4 | FF | Seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|
| 1 | loop from the last port (not committed) | 383 | 137 | 172.35, 160.62, 185.77 |
| 2 | mask of later ports (32c419a) | 353 | 145 | 238.66, 233.70, 243.13 |

## Not checked here

Input and output delays: out of context the port signals arrive at time zero. In
the card up_last and up_bytes come from the receive FIFOs on the same cycle, so
those paths are only timed in the full-size run. Hold time is not reported by
nextpnr-ecp5 0.11.1.
