# Release 3.0

`make release` from a clean clone of commit 998e364 with an empty build folder:

    make release RUN=full/2026-12-23-release-3.0 FULL_TIMEOUT=9000

998e364 holds the groups kept in order of length (ordered and unordered groups),
the scan's drop of a whole head group, the head-path drop that strikes only its
own flow from the scan in flight, the queue manager's command register, the
rollover engine's skip of targets already written, the relay stage of the
distribution tree, and the floorplan's new receive region and near copies of the
tree in their ports' regions. The parts ran side by side. Two more nextpnr
processes (the seeds 2 and 3 below) and one CI dry run shared the machine from
the second hour on.

| Part | Result |
|---|---|
| test | 110 passed, 12 failed: late_group_all_flows, late_group_advance_write and late_group_out_of_order are listed known misses; late_group_tags, _shortest, _own_target, _falling_lengths, _refresh, _relock, resets_tx_visible and priority_lost_decisions still expected the release 2.0 rules; line coverage 97.0% |
| rates | rates_tx, rates_ingress, rates_uplink and rates_uplink_short passed; rates_ingress.2 and .3 listed (port 0 at 0.996868 and 0.99642 Gb/s, against 0.996864 and 0.993365 at release 2.0) |
| netlist-smoke | passed |
| ooc-all | every unit met every clock on all three seeds; queue manager 133.00, 136.04 and 136.48 MHz, port shaper 133.30, 131.04 and 129.27 MHz (3,617 LUTs against 3,626) |
| full | see below; the image did not close |

## Full size

Packing took 78,770 of 83,640 logic cells (94.2%), against 76,276 (91.2%) at
release 2.0, with 173 block RAMs. Clock figures in MHz:

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst port (125) | Hold | Run time (s) |
|---|---|---|---|---|---|---|---|
| 1, committed | **91.77** | 158.45 | 156.32 | 154.89 | 154.77 | met | 3,873 |
| 2 | placement failed | | | | | | |
| 3 | placement failed | | | | | | |
| 4 | still in router1 after 6,282 s (312,023 arcs left) when the session landed | | | | | | |

Seed 1 routed in 1,828 s of router1 after 661 s of placement, and missed core_clk
on the queue manager's store path, the same path that limited most seeds of the
earlier releases. The tree's near copy now sits inside port 1's region, but the
path still runs through ten LUTs of the queue manager's write side, spread over
its block RAM columns:

    Source u_tree.g_port[1].near_sop_TRELLIS_FF_Q.Q
    Net port_wr_sop[1] (15,20) -> (14,8)                              1.38 ns
    ... word_index, store_keep, write_word (14,8) -> (28,13)          1.46 ns
    ... allocate (19,6), store_link, append (17,7)
    Sink g_port[1].u_queue.send_release_valid_TRELLIS_FF_Q.CE
    2.19 ns logic, 8.70 ns routing

The hold and crossing check (hold_seed1.txt, run by hand with the command of
scripts/full_run.sh once seed 1 had finished) finds no hold violation (worst
slack 0.394 ns) and every bounded crossing within its bound, the largest 1.866
ns (X6, core_clk into tx_clk) against 8.00 ns. io_delays.txt and placement.png
are of seed 1 too.

Seeds 2 and 3 stopped in the placer's first legalization: "Unable to find legal
placement for cell 'g_port[0].u_rx.u_mac.word_data_TRELLIS_FF_Q_23'". The receive
region X88-124 Y46-93 shares its corner with the port 7 region and the
unconstrained uplink units. 689b13f widens it to X80-124 Y40-93, and with it
both seeds of the same netlist legalize. Those two seeds were then placed and
routed at 689b13f beside the release (below).

Seed 4 stalled in router1 (batches of 100 to 230 s) and had 312,023 arcs left after 6,282 s, when this record was written; its limit is 9,000 s.

## Seeds 2 and 3 with the wider receive region (689b13f)

Same synthesized netlist as the release, `nextpnr-ecp5` with the command of
scripts/full_run.sh and a limit of 5,700 s:

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst port (125) | Run time (s) |
|---|---|---|---|---|---|---|
| 2 | 96.23 | **139.63** | 152.09 | 176.83 | 147.91 | 4,571 |
| 3 | 97.27 | 152.09 | 149.90 | 168.32 | 157.78 | 4,428 |

## Cause and what comes next

The card packs 2,494 more logic cells than at release 2.0 (94.2% against
91.2%): the queue managers' last-group tables, the shapers' head group memory,
the rollover engine's lead memory and registers, and the tree's relay stage. The
routing cause record (runs/full/2026-12-23-routing-cause.md) already showed that
the seeds which stall are those whose corner of ports 2 and 3 fills past 93%. Two
changes are justified by these reports and were not made in this session: the
queue manager's store path needs a register between the frame's start and the
cell allocation, since its ten levels cross the unit's block RAM columns, and the
host-only copies of the queue manager's and shaper's tables (about 2,600 LUT
sites on the card) can go if host reads use the existing read ports.

## Not run or not checked

The release's own hold check of every seed, its bitstream step and its summary
run only after every seed has ended, which is after this record was written, so
only seed 1's check is here. The placer
estimate of seeds 2 and 3 with the narrow region was not reached.

Seed 3 at 689b13f met every clock and hold (hold_seed3_689b13f.txt, checked
with the command of scripts/full_run.sh). Seed 2 met core_clk but missed up_clk.
Since 689b13f changes only the region script, these two seeds are of the
release's netlist but not of the release commit.
