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
outside the shaper's event queue) were not tried here. They were tried next, below.

## Smaller write stage and event queue

We first looked for the cost on the queue manager alone, with yosys's coarse cells
grouped by source line and then by synthesizing it with one piece of logic taken
out at a time. The write stage had 13 adders and compares with 151 bits of carry
chain, because the send, the group drop and the commit each had their own
count, bytes and group sums. Taking pieces out of the final unit gives what the
groups still cost there, in LUTs as counted below:

| Piece of the final queue manager | LUTs |
|---|---|
| Join of a commit to the last group (tag test, shortest, record sums) | 104 |
| Record carried by a refresh (count and bytes less the sent frame) | 37 |
| Head report's choice between carried record and table word | 34 |
| Group table read address (head, last group or next head) | 19 |
| Special case of a commit to an empty flow | 12 |

The last one was kept, because it saves little and taking it out would rely on
an empty flow's bytes and groups being zero. These changes were made, and none
of them changes what either unit does at its ports (commits 4086c3f and 08b034c):

* The count and the bytes each use one carry chain for a send, a group drop
  and a commit. The subtract flag inverts the operand and enters as the carry
  below the low bit. The group count uses one adder with a step of -1, 0 or +1.
  This took the unit from 149 to 110 CCU2C.
* The write stage keeps no copies of the commit's length, first and last cell,
  since the front data register holds them already (a command puts its head
  length there). A refresh's own registers hold still until the cycle after its
  write stage, so its first cell and carried record are read from them directly.
  This took 106 flip-flops off the unit.
* The group table has no bypass. An operation on the flow in the write stage
  waits that cycle, and live records of different flows sit at different cells,
  so a read that meets the pending write is always of a stale cell. In the unit
  testbench this happened in none of 11,863 engine operations. Both testbenches
  now fail when a record that the apply stage uses was read in the cycle its
  write landed, and the unit testbench does fail on a copy that reads the
  pending write's address. Removing the bypass saved 79 LUT4 and shortened the
  record's path.
* The shaper keeps a late event's amount in an eight-word LUT RAM written at the
  event's own slot, and its queue entries shrink from 16 to 7 bits. The head
  test and the group test share one margin, the entry plus the inverted
  grant_now, because grant_now always equals now + GRANT_LATENCY and now counts
  every cycle.

| Figure | Before (f816bc3) | After (08b034c) |
|---|---|---|
| queue_manager LUT4 | 1,992 | 1,913 |
| queue_manager CCU2C | 149 | 110 |
| queue_manager TRELLIS_DPR16X4 | 87 | 87 |
| queue_manager TRELLIS_FF | 1,844 | 1,737 |
| queue_manager LUTs, counted | 2,638 | 2,481 |
| queue_manager logic cells after packing alone | 2,926 | 2,741 |
| port_shaper LUTs, counted | 3,492 | 3,448 |
| port_shaper TRELLIS_FF | 1,440 | 1,376 |
| port_shaper logic cells after packing alone | 4,098 | 4,056 |
| Card LUTs (make synth) | 68,415 (81.8%) | 66,549 (79.6%) |
| Card TRELLIS_FF | 42,065 | 40,697 |
| Card DP16KD | 173 | 173 |
| Card TRELLIS_COMB after packing | 77,677 (92.9%) | 75,603 (90.4%) |

| Unit at 125 MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| queue_manager before | 118.96 | 115.29 | 125.53 |
| queue_manager after | 141.18 | 140.21 | 134.07 |
| port_shaper before | 141.68 | 123.03 | 140.45 |
| port_shaper after | 137.59 | 139.49 | 137.63 |

Both units now meet 125 MHz alone on all three seeds. The queue manager's worst
paths run from a block RAM's output, through the group table's record into
refresh_queued_carry on seed 1 and through the buffer's read word on seeds 2
and 3:

    Info:   clk-to-q  4.26  4.26 Source group_table.0.1.DOB11
    Info:      setup  0.00  7.08 Source refresh_queued_carry_TRELLIS_FF_Q.DI
    Info: 4.80 ns logic, 2.28 ns routing

The shaper's worst paths end in logic that did not change (row_wire, row_length
and the host read data), and its failing seed before was placement, in the
credit unit.

The card packs to 75,603 cells, 2,074 fewer than before but still 327 above
90.0% of 83,640. What is left of the groups is mostly the join and the refresh's
record, which the feature needs, and 10 more TRELLIS_DPR16X4 a port for the
queue table's two new columns (60 cells a port). Note also that nextpnr counts
the card's RAM LUTs at 10,012 of 10,455 (95%, 9,916 before), and each shaper's
amount table adds three TRELLIS_DPR16X4 to them.

Not run or not checked: the figures above are of this branch, not of main, which
has moved on (class-first scan drops in the shaper, reset-count fixes in the
ingress, transmit and receive ports). No full-size run was made. The top-level
testbench's group table check was not seen to fail: with the planted read of the
pending write's address, smoke, r4_commit_pop and t1_late_heads still pass,
so those tests never issue an operation that uses a record while a record write
is pending, and only the unit testbench covers this case.

On the final RTL, t2_late_latency, t1_late_heads, latency, r4_commit_pop, drops,
smoke and the queue manager's unit testbench pass with the figures of before
(latency 78.6 cycles at worst, t2_late_latency 71.5 to 72.5). t6_late_run
measures 77.3 to 101.2 cycles as before and still fails only on its count of
drop traces, as listed in the known misses.

