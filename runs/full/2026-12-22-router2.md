# Router2 on the committed seed of the second complete run

The committed seed of the second complete run (497c746) did not finish routing
within 5,400 s under router1, with about 180,000 overused wires after 2,500 s of
routing. We placed the same netlist again on the same seed and routed it with
router2 on three threads, to see whether router2 could shorten the full-size runs:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json <497c746 netlist> --lpf constraints/fh_shaper.lpf \
        --placer heap --router router2 --threads 3 --seed 1

The machine was shared with eight simulation jobs, so the placer took 2,329 s
against about 830 s on a quieter machine. The placement is the same as the first
attempt's (identical post-placement estimates), so the two routers can be compared.

| Figure | Router1 (497c746, seed 1) | Router2 (same placement) |
|---|---|---|
| Routing time | stopped after about 2,500 s, not legal | 526 s, legal (checked by router1) |
| core_clk estimate after placement (MHz) | 72.82 | 72.82 |
| core_clk after routing (MHz) | none | 73.50 |
| up_clk after routing (MHz) | none | 135.65 |
| tx_clk after routing (MHz) | none | 118.25 |

Router2 overused 81,570 wires in its first pass and converged in 92 passes. It
routes five times faster, but its result stays at the placer's estimate, where
router1 raised core_clk from 70.9 to 89.7 MHz (seed 3) and from 66.7 to 85.5 MHz
(seed 4) of the same run. The worst core_clk path after router2 is the queue
manager's store path into the link memory address (13.6 ns, from the tree's sop
register to links ADA4), the path that router1 also left failing on other seeds.

We keep router1 for the full-size runs because its timing is far better, and
leave router2 as a way to see quickly whether a placement is routable. A try with
--tmg-ripup on the routed design could not be run, because nextpnr refused to
re-route the global clocks of a design loaded after routing.
