# Planted hold violation: nextpnr 0.11.1 against the SDF check

The full-size records said hold was unchecked, because no nextpnr log of the card
had a hold line. nextpnr prints `N Hold/min time violations` only when N is above
zero, so we read its timing analyser and then planted a violation to see whether
the silence means anything.

The source (common/kernel/timing.cc) runs a min-delay analysis in the final
timing report, with each clock pin's routed delay added to its side. Two clocks
that reach back to one net through logic are related by the summed cell delays
between them, and that figure is added to the hold slack with the sign that a
later capture clock would need to be subtracted. Outputs of one PLL are never
related.

## Experiment

tests/hold/hold_pair.sv is a launch flop and a capture flop on the clock pin A19
(100 MHz), each clock optionally taken through a chain of kept buffer LUTs. It
was routed on the LFE5U-85F-8BG381, seed 1, without `--timing-allow-fail`, and
checked with scripts/sdf_timing.py on the routed SDF.

    bash tests/hold/run.sh build/hold

| Case | nextpnr exit | nextpnr hold report | SDF check, worst hold slack |
|---|---|---|---|
| Clean pair | 0 | none | 0.396 ns, pass |
| Capture clock through 6 LUTs (planted) | 0 | none | -2.600 ns, 1 violation |
| Launch clock through 6 LUTs | 1 | 1 violation | 3.475 ns, pass |

For the planted case nextpnr only lists the pair as a cross-domain path, with the
LUT delay added to the data path as if the launch clock were late:

    Info: Critical path report for cross-domain path 'posedge clk$TRELLIS_IO_IN' -> 'posedge capture_clock':
    Info: clk-to-clk  1.08  1.08 Net  (119,2) -> (120,2)
    Info:   clk-skew  0.66  1.74 Net  (119,2) -> (120,2)
    Info:   clk-to-q  0.40  2.14 Source launch_TRELLIS_FF_Q.Q
    Info: No Fmax available; no interior timing paths found in design.
    Info: Program finished normally.

For the safe case, where the capture flop clocks first, it stops with an error:

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge launch_clock' -> 'posedge clk$TRELLIS_IO_IN':
    Info: clk-to-clk -1.08 -1.08 Net  (119,2) -> (120,2)
    Info:       hold -0.23 -0.79 Source capture_TRELLIS_FF_Q.M

The SDF check traces both clock pins back to the pad, so the capture side carries
the whole chain (six LUTs and the routing between them, 4.11 ns in the max
column against 0.97 ns for the launch clock):

    Clock                                    Endpoints  Violations  Worst slack  Corner
    clk$TRELLIS_IO_IN                                2           1       -2.600  max
    hold clk$TRELLIS_IO_IN: 1 violations, worst slack -2.600 ns

The figure was checked by hand from the SDF: data at 0.969 + 0.395 + 0.380 =
1.744 ns, capture clock at 4.113 ns, hold 0.231 ns.

## Outcome

nextpnr's silence on hold is meaningful only within one clock net, which is where
every flop of the card sits, because its clocks come from pads, PLLs and CLKDIVF
and never through logic. It is not enough on its own, so every full-size run now
writes the routed SDF and runs the SDF check on each seed, and the summary shows
both. The routed data delays in nextpnr's hold analysis are also the slowest
figure of the speed grade, where the SDF check uses each column.

## Full-size run

The design at commit 7171fbf was synthesized again and routed on seed 1 with the
full-run command line (heap placer) plus `--sdf`, 2,783 s. nextpnr missed
core_clk (89.10 MHz against 93.76 MHz) and printed no hold line after a complete
timing report, which is 0 hold violations in its own analysis. The SDF check took
63 s and 1.8 GB and found no hold violation in any clock
(full_seed1_hold_check.txt):

    hold core_clk: 0 violations, worst slack 0.317 ns
    hold tx_clk: 0 violations, worst slack 0.394 ns
    hold u_ingress.in_clk: 0 violations, worst slack 0.394 ns
    hold up_clk: 0 violations, worst slack 0.398 ns
    hold rgmii_rxc[1]$TRELLIS_IO_IN: 0 violations, worst slack 0.398 ns

The worst core_clk path ends on a block RAM address pin
(g_port[2].u_queue.buffer.0.6/ADB4), with the flop's clock-to-out and a short
route against the block RAM's hold figure. Every bounded crossing that has a
path is at or under 1.733 ns against bounds of 6.67 ns and 8.00 ns (the clock and
reset plan, Routed delay bounds). The check still fails, because X8, X10, X11
and X12 have no path in the routed design and the up_clk activity toggle into
core_clk is not in the crossing table.

## Not checked

On-chip variation between launch and capture, which the SDF cannot separate on a
shared global network. Falling-edge launch paths, which are checked as rising
edge. I/O hold against external devices, which belongs to the interface budgets.
