# Third release run of the late groups (did not close)

`make release RUN=full/2026-12-23-release-2.0 FULL_TIMEOUT=10800` from a clean
clone of a926bb0, which keeps a second copy of the queue manager's turn so that a
command's turn is one register and cmd_valid, with an empty build folder.

| Part | Result |
|---|---|
| test | 113 passed, 3 failed, all three listed known misses, line coverage 96.9% |
| rates | passed, with rates_ingress.2 and .3 listed |
| netlist-smoke | passed |
| ooc-all | every unit met every clock on all three seeds; queue_manager 130.77, 137.51, 134.10 MHz, port_shaper 137.55, 139.74, 131.25 |
| full | seeds 1, 2 and 4 missed core_clk, seed 3 stopped while routing |

Clock figures in MHz (summary.txt):

| Seed | core_clk (93.75) | up_clk (150) | Run time (s) |
|---|---|---|---|
| 1, committed | **89.72** | **145.33** | 6,293 |
| 2 | **91.65** | 166.53 | 5,216 |
| 3 | stopped | | |
| 4 | **92.70** | 163.83 | 4,796 |

The failing paths cross between units in the denser regions:

    seed 1: 11.15 ns, u_tree.g_port[6].near_sop -> g_port[6].u_queue.send_release_valid.CE
    seed 1: 6.88 ns, g_port[3].u_rx.u_fifo.fetch_ptr -> g_port[3].u_rx.u_fifo.g_block[0].u_ram.CEB
    seed 2: 10.91 ns, g_port[0].u_shaper.cmd_valid -> g_port[0].u_queue.apply_share_ok.DI
    seed 4: u_tree.g_port[5].near_sop -> g_port[5].u_queue.store_keep, 2.48 ns of routing from (29,53) to (19,84)

Seed 1's up_clk miss is the receive FIFO's fetch enable to a far block RAM, as on
seed 3 of release 1.0, because the receive ports' block RAMs are not bound to a
region. Seed 3 sat at about 153,000 overused wires from 2,200 s on and was
stopped at 4,165 s, once the other seeds had ended, so that the record could be
written. No seed has a hold violation (worst 0.314 ns) and the committed seed's
crossings are inside their bounds.

The netlist differs from 7378d63 only in the queue manager's turn, and 7378d63's
run met every clock on seeds 1 and 4, so we read the spread as placement at 91%
of the logic cells rather than as the change. The change was taken back
(ce4200a) so that the release is the image that closed.
