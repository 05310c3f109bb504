# Groups of late frames: sizing

The queue manager and the port shaper with groups of one tag (commit 753e249)
were placed and routed alone against core_clk at 125 MHz on three seeds with the
heap placer, and the whole card was synthesized and packed:

    make ooc UNIT=queue_manager FREQ=125
    make ooc UNIT=port_shaper FREQ=125
    make synth
    make pack

The card packs to 92.9% of the logic cells, above the 92% at which we decided
not to go on to a full-size run, so none was made. The figures before the change
are those of the committed records (queue manager at 141f4de, shaper with the
class, card at f2d17df).

## Resources

| Figure | Before | After |
|---|---|---|
| queue_manager LUT4 | 1,649 | 1,992 |
| queue_manager CCU2C | 100 | 149 |
| queue_manager TRELLIS_DPR16X4 | 77 | 87 |
| queue_manager TRELLIS_FF | 1,416 | 1,844 |
| queue_manager DP16KD | 14 | 17 |
| queue_manager LUTs, counted | 2,157 | 2,638 |
| port_shaper LUTs, counted | 3,343 | 3,492 |
| port_shaper TRELLIS_FF | 1,300 | 1,440 |
| Card LUTs (make synth) | 63,148 (75.5%) | 68,415 (81.8%) |
| Card TRELLIS_FF | 37,422 | 42,065 |
| Card DP16KD | 149 | 173 (83.2%) |
| Card TRELLIS_COMB after packing | 71,834 (85.9%) | 77,677 (92.9%) |

LUTs are counted as LUT4 plus twice the CCU2C plus four for each DPR16X4. The card
grows by 5,267 LUTs, 658 a port, against the 550 that the review's sketch gave,
and it packs 1.14 cells a LUT as before. The shaper stays inside its limit of
3,626 LUTs. The queue manager's growth is mostly the write stage: every sum that
depends on a record (count, bytes, groups, the join test and the shortest length)
is now done there from registers, beside the sums that the apply stage already
had, and the stage holds a copy of the operation's operands (428 more flip-flops).

## Timing out of context

| Unit | Seed 1 | Seed 2 | Seed 3 | Before |
|---|---|---|---|---|
| queue_manager | 118.96 | 115.29 | 125.53 | 137.85, 141.02, 137.06 |
| port_shaper | 141.68 | 123.03 | 140.45 | 136.11, 140.61, 144.30 |

Only one seed of each unit meets 125 MHz on all three. Every seed stays well above
93.75 MHz.

The first queue manager used the group table's output in the apply cycle. The
block's 4.26 ns clock-to-out then led into the count and bytes subtractions and
the head report's enable, and the unit reached only 87.55 to 93.34 MHz:

    Info:   clk-to-q  4.26  4.26 Source group_table.0.1.DOB14
    Info:      setup  0.00  11.11 Source stage_queue_data_TRELLIS_FF_Q_36.DI
    Info: 5.99 ns logic, 5.12 ns routing

We moved every sum on the record into the write stage, took the group drop's
"flow now empty" from the flow's own group count (a flow with one group empties),
and left the apply stage only the record's last cell and the "more than one frame"
test. That gave 123.53 to 126.73 MHz, with the record's last cell passing three
muxes into engine_release_last (8.10 ns). One mux on registered selects fixed
that, and the next worst path was the one-cycle wait for the flow in the write
stage, compared against engine_flow ahead of take_any (9.34 ns on seed 3). The
wait now compares cmd_flow directly and takes the other operations' match from a
register. The worst paths of the final unit are no longer in the new logic. They
run from the store side's cell allocation through the append arbitration into
engine_release_valid, 7.97 to 8.67 ns with 5.95 to 6.66 ns of routing, a path
that the unit had before and met with room. The unit is a fifth larger and has
three more block RAMs for its engine to reach, so we read this as placement.

The shaper's failing seed ends in the credit unit, which did not change:

    Info:   clk-to-q  0.40  0.40 Source refill_flow_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  8.13 Source debit_valid_TRELLIS_FF_Q.CE
    Info: 1.65 ns logic, 6.47 ns routing

## Not run

No full-size run was made, so whether the card places and meets core_clk at
92.9% is not known. No image of the card has been routed above 86.5%, and the
parallel shaper's 94% did not place. The ways of making the units smaller that we
can see (one subtractor for the count and bytes of a send and of a group drop,
one adder for the group count, narrower stage copies, the late events' amount kept
outside the shaper's event queue) were not tried.
