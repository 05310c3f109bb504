# distribution_tree out of context

The distribution tree was placed and routed alone against core_clk at 125 MHz on
three seeds side by side with the heap placer, before and after the relay register
was added:

    make ooc UNIT=distribution_tree FREQ=125

## Relay register

In full-size runs the start-of-frame copy at the buffer (near_sop) was placed near
the middle of the die, and its wire to a far port's queue manager used up the cycle
in front of that unit's store logic. Seed 4 of the release 2.0 third run is one
example:

    u_tree.g_port[5].near_sop -> g_port[5].u_queue.store_keep, 2.48 ns of routing from (29,53) to (19,84)

We added one more register per port, between the port register and the copy at the
buffer, on every signal of the write bundle (valid, data, start and end of frame,
bytes, good, abort, flow and tag). It loads on the port register's valid, as the
other levels do, so yosys keeps it apart from the copies of the other ports. Both
hops on either side of it are register to register with no logic, so the placer can
put the copy at the buffer beside the queue manager and still spend a whole cycle on
the long wire. The tree now takes five cycles rather than four. Nothing else in the
card is timed against the tree's output, because admission results, good and abort
travel with the words, and the statistics events of the parser are counted where
they are raised.

| Figure | Before (3a5be37) | After (9229217) |
|---|---|---|
| LUT4 | 11 | 11 |
| Flip-flops | 1,872 | 2,616 |
| Block RAM | none | none |
| Seed 1 | 326.90 MHz | 320.72 MHz |
| Seed 2 | 340.95 MHz | 302.39 MHz |
| Seed 3 | 334.45 MHz | 321.13 MHz |

The 744 new flip-flops are 93 for each of the eight ports. Synthesis of the whole
card (make synth) gives the same difference, 40,808 to 41,552 flip-flops (48.8% to
49.7%), with 67,182 and 67,124 LUTs before and after, so the 58 fewer LUTs come
from a different mapping elsewhere and not from the tree. Every seed keeps more
than a third of margin over 125 MHz (166.7 MHz). The worst path of each seed is
still a region or port load decode, one LUT with a long wire behind it:

    Info:    routing  0.86  1.25 Net g_region[0].port[2] (17,7) -> (18,9)
    Info:      logic  0.18  1.43 Source g_port[1].load_LUT4_Z.F
    Info:    routing  1.87  3.31 Net g_port[1].load (18,9) -> (2,19)
    Info: 0.57 ns logic, 2.73 ns routing

## Not checked here

An out-of-context run places the tree without the queue managers, so it cannot
show whether the new register closes the path into a far port's store logic. That
needs a full-size run, which was not made for this change. The region constraints
of the full-size flow bind no cell of the tree, so the placer alone decides where
the relay and the copy at the buffer go.
