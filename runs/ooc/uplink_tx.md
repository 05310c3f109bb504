# uplink_tx out of context

The uplink transmitter is small: the edge clock start-up, the divider reset and
the word registers in front of ten ODDRX2F. It is placed and routed alone with
core_clk at 125 MHz and the edge clock at 200 MHz:

    make ooc UNIT=uplink_tx CLOCKS="core_clk=125 up_eclk=200"

The release list had it with up_eclk at 400 MHz and no stand-ins, and nextpnr
stopped in packing on every seed:

    ERROR: ODDRX2F 'g_lane[9].u_serializer' Q output must be connected only to a top level output

Like the transmit and receive ports, the run now reads scripts/ooc_io_uplink_tx.sv
ahead of the RTL. Its ECLKBRIDGECS, ECLKSYNCB and CLKDIVF pass the clock through,
and each ODDRX2F is one flop on SCLK. up_eclk and up_clk are then one net, so the
200 MHz target is a third above up_clk's 150 MHz. The 300 MHz edge clock is timed
in neither this run nor the full design.

| Seed | core_clk (MHz, target 125) | up_clk (MHz, target 200) |
|---|---|---|
| 1 | 343.05 | 629.72 |
| 2 | 327.01 | 660.07 |
| 3 | 318.07 | 594.88 |

Synthesized alone it takes 41 LUTs and 67 flops, so both clocks have several
times the margin they need.
