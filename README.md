# Fronthaul shaper card

FPGA image of an eight-port eCPRI fronthaul shaper on a Lattice LFE5U-85F-8BG381.
The card takes frames from the baseband device on a 4.8 Gb/s source-synchronous
LVDS link, holds them in per-port buffers, and sends each on its gigabit RGMII port
only inside its flow's window, within its byte credit and burst limit, earliest
deadline first, with the flows that the host marks as control plane ahead of the
others. The radio units' return traffic is merged onto a 4.8 Gb/s
LVDS uplink. A host configures the card over SPI, and 1PPS disciplines the symbol
timebase. All RTL is SystemVerilog and is built with open tools only.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | behaviour, every number that verification needs |
| doc/interface.rst | top-level ports, SPI protocol and timing, register map, requests that meet |
| doc/units.rst | modules and the signals between them |
| doc/pins.rst, constraints/fh_shaper.lpf | pin and bank plan (frozen) and its constraints |
| doc/clocks.rst | clock and reset plan, PLL settings, clock crossings |
| doc/io_timing.rst | I/O timing budgets: setup and hold margin at each external interface, with each figure's source |
| doc/floorplan.rst | where each unit and each port's block RAMs are placed, and the region constraints of make full |
| doc/design_review.rst | review findings with their fixes and covering tests |
| doc/verification.rst | testbench structure and the reference model's calls |
| runs/ | out-of-context and full-size run records |

The hand-off documents are the pin and bank plan, the clock and reset plan, the
floorplan, the interface document and the I/O timing budgets.

## Layout

| Folder | Content |
|---|---|
| rtl/ | the design, file list rtl/files.f, top module fh_top |
| sim/ecp5/ | behavioural models of the ECP5 primitives for simulation |
| tb/ | top-level testbench, pin models, reference model, tests |
| tests/ | test list, unit testbenches, known misses, test inputs (tests/cases) |
| scripts/ | flow scripts, report parsers, test runners, pin check |

## Build and test

The tools are those of this machine: yosys 0.69 (read_slang built in),
nextpnr-ecp5 0.11.1 with ecppack, Verilator 5.046 and Icarus Verilog 13.
`.ci/run` installs the Debian packages the flow needs and checks the tool
versions.

The test command is:

    make test

It runs, in parallel where it can: the flow's self-tests, lint (Verilator -Wall
and Icarus on all RTL), the pin check and its bad cases, the primitive models'
testbench, the reference model's unit checks, the unit testbenches, the top-level
testbench (every test of tests/sim_tests.txt, with line coverage), a four-state
run of the top level in Icarus and its three planted faults, the hold and
crossing check's own test on small routed designs, synthesis of the
whole design (read_slang, synth_ecp5 -nowidelut), packing for the device, and the
planted faults.
It ends with a line `N passed, N failed`, and fails when any check fails that is
not listed in tests/known_misses.txt.

make sim fails when the top-level tests hit fewer than 90% of the RTL's lines
(the make variable COVERAGE_MIN), or when a test left no coverage data. A failing
test still writes its coverage before it exits.

The test also plants each fault of tests/faults/table.csv in a copy of the
repository and fails unless the check named for that fault fails on it. The
faults are drawn at random by scripts/plant_faults.py from the RTL, the LPF and the
flow settings, and the verification document (Planted faults) gives the rules of
the table.

Other targets:

| Target | What it does |
|---|---|
| make lint, sim, unit, synth, pack | one stage of the test |
| make faults | the planted faults, each check also run once on the design without faults |
| make fourstate | four-state run of the top level in Icarus: no unknown output pin or domain reset after power-on reset |
| make fourstate-faults | the same run on three planted faults, each of which must fail it |
| make rates | the long rate runs of tests/rate_tests.txt on the simulation binary, figures in build/rates/figures.txt |
| make ooc UNIT=module FREQ=MHz | one unit placed and routed alone |
| make full RUN=name | place and route of the card on the four seeds of constraints/seeds.txt, side by side, with the floorplan's region constraints (FULL_REGIONS=0 places freely) and the record in runs/name |
| make netlist-smoke | the smoke test on the synthesized netlist with every output pin compared with the RTL's; NETLIST_FAULT=lut or output plants a netlist fault that must fail it |
| make release | from a clean checkout, synthesis and the simulation build, then test, rates, netlist-smoke, every out-of-context unit (make ooc-all) and full side by side, each logged in build/release |

Stages are redone when the content of their inputs changes. `build/` holds every
result and may be a link to a folder elsewhere.

## Status

The RTL at this commit is release 4.0 (ID 0x46480400). It mends three faults of
release 3.0 (998e364):

- A port with a backlog now sends at the line rate with frames of any length.
  The shaper books each frame's wire time in quarter cycles (specification,
  Earliest deadline and tie-break), where it booked whole cycles and lost up to a
  byte time a frame. backlog_line_rate sends 80 frames of 67 bytes at 696.00 ns a
  frame and a mixed backlog of 64 to 1,518 bytes, every gap 12 bytes, and failed
  on release 3.0's shaper with gaps of 12 to 16 bytes (0.989 Gb/s).
- A frame numbered after a numerology change or a frame-number load while
  synchronized waits for its own window entry. At a jump of the boundary tags the
  rollover engine clears the port's entries before its walk, as holdover does
  (specification, Window entries and the rollover engine). tag_jumps runs both
  jumps and failed before with all eight fresh frames dropped as late.
- A tx_clk or in_clk reset never makes or tears a count step. The transmit
  port's finished-frame count, the ingress drop totals and the receive MAC's and
  receive FIFO's end-of-frame counts step from one flop that the domain reset does
  not clear, fed by logic that an asserting reset can only pull low
  (specification, Resets). The unit testbenches tx_reset_skew and event_reset_skew
  clear the source flops 0.2 ns either side of a clock edge and failed before (96
  miscounted trials, totals torn by up to 8 bits).

The full-size layout of this RTL was not run. The last full-size run is of
8b286ed, which has the first two mends and not the reset-count changes or the new
ID (runs/full/2026-12-24-preview). Its committed seed meets every clock with hold
and the crossing bounds, seed 3 meets every clock, and seeds 2 and 4 miss core_clk
on the queue manager's store path:

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst port (125) | Hold | Time (s) |
|---|---|---|---|---|---|---|---|
| 1, committed | 97.43 | 157.28 | 159.95 | 158.88 | 143.49 | met, worst 0.314 ns | 4,515 |
| 2 | 91.07 | | | | 142.80 | met | 6,700 |
| 3 | 95.21 | 162.73 | 146.35 | 167.48 | 138.73 | met | 4,743 |
| 4 | 92.35 | 128.09 | 151.08 | 180.67 | 142.61 | met | 4,365 |

Units timed alone after the changes (runs/ooc): port shaper 127.05, 128.70 and
137.21 MHz against 125 at 3,737 LUTs, rollover engine 177 to 185, tx_port and
rx_port every clock on every seed, ingress_logic in_clk 197.86, 201.13 and 204.21
against 200, so seed 1 misses by 1% on the unchanged framer-to-packer path. The
other units were not rerun and keep release 3.0's figures. make test on the RTL
at 5a9e6fa: 123 passed and 3 failed, the three listed known misses with their
figures. Since then only documents changed and one flop of the transmit port was
renamed (d9005ed), after which lint, the tx_port and tx_reset_skew unit tests and
smoke, resets_tx, resets_tx_visible and resets_tx_last_byte passed. rates, netlist-smoke and ooc-all
were not run.

The last closed release image is release 2.0 (7378d63, runs/full/2026-12-23-release-2.0).
Release 3.0's record stays in runs/full/2026-12-23-release-3.0: its committed seed
missed core_clk at 91.77 MHz on the same store path.

### Met

- Specification, interface, pin, clock, floorplan, I/O timing and review documents
  as listed above. The pin plan is frozen and checked against the Trellis
  database by scripts/check_pins.py, which is seen to fail on 28 bad plans, clock
  plans and flow scripts.
- Every unit of the card at full width and full count on the real top level:
  ingress link with DELAYF deskew and IDDRX2F, parser with classifier and
  admission, SECDED encoder and four-level distribution tree, eight queue managers
  with 24 KB buffers and a registered link table port, eight scanning shapers
  with the strict-priority class (a CLASS register per flow, class 1 ahead of
  class 0, earliest deadline within a class, late class-1 heads dropped first),
  symbol timebase with PPS discipline, holdover and relock, rollover engine with
  the range check of O and C, eight RGMII transmit ports, eight RGMII receive MACs
  with 4 KB receive FIFOs, the uplink merge (round robin by frame, training
  blocks, the link's own format on ODDRX2F), the receive counters at 0x0040 to
  0x007F, host SPI registers with the MDIO master, flow and global counters. Each
  clock domain has its own reset, and power-on reset clears the classifier table
  and the flows' TIMING and WINDOW memories by writing zeros through them in its
  4,096 cycles.
- Every frame dropped is counted once at the domain resets: a frame handed to
  the core across the ingress FIFO is counted at an in_clk reset (a frame cut
  before its fourth word as an ingress reset drop, 0x0018), a frame whose last
  byte left TXD whole before a tx_clk reset counts as sent and not as cut, and a
  receive frame cut on the uplink by an up_clk reset in its last three up_clk
  edges counts as a reset drop. resets_in_visible, resets_tx_last_byte,
  resets_tx_visible and resets_rx_visible place the reset on every cycle of each
  boundary from the design's own signals; the first two failed on the design
  before the fixes.
- Late runs in groups: each flow's queue is kept in groups of consecutive frames
  of one tag, ordered while their lengths never fall and with one unordered group
  after a fall, with their records in a group table of three block RAMs a port
  (specification, Groups). The scan drops a late flow's whole head group when its
  shortest is the head's own, and the head path drops a late head group in one
  command, each counted as one late event with its frame count. An on-time frame
  behind a run of late frames already queued in its own flow leaves 74.4 to 81.2
  cycles after its last byte behind runs of 6 to 383 made late by credit, against
  187 (t6_late_run), 73.0 behind frames of its own target
  (late_group_own_target) and 75.3 to 80.3 behind a stale shortest length
  (late_group_stale_shortest). Late runs on three other flows on each side of F's
  flow cost it t0 + 136.5 (late_group_drop_order), and every run frame is counted
  once in the late counter and the traced drops. The design review holds the
  reviews before the RTL (rows L1 to L7, and J1 to J4 for the ordered groups)
  and after it (G1 and G2), what was built of each, and the tests that run them.
- A TIMING write that lowers A no longer rewrites an entry already written: the
  rollover engine skips a target that is not newer than the newest it wrote for
  the flow (late_group_advance_kept).
- Synthesis at 998e364: 69,356 LUTs (82.9%), 41,841 flip-flops (50.0%), 173
  block RAMs (83.2%), no multipliers. After packing the design takes 78,770 of
  83,640 logic cells (94.2%), against 76,276 (91.2%) at release 2.0.
- Strict-priority class: the port shaper alone took 3,357 LUTs at release 1.0
  against the 3,297 before the class, inside the tenth allowed (3,626), and at
  release 3.0 it takes 3,617. Late class-1 heads are dropped
  first, round robin within each class, with one class-0 drop forced after 31
  class-1 drops in a row, so no late head waits near its tag wrap (review cases
  P1 to P6; priority_late_drop puts case P4 on the pins and priority_drop_streak
  runs the streak).
- Test suite: at 5a9e6fa 123 checks passed, with line coverage 97.1% against
  the 90% gate. All 80 top-level tests pass but the three listed
  misses, and so do all fifteen unit testbenches, lint, the four-state run and its three planted
  faults, the primitive models, the pin check, the hold and crossing check's own
  test, synthesis and packing, and all eleven planted faults are caught.
- Netlist smoke test (make netlist-smoke): smoke passes on the synthesized
  netlist, with every output pin matching an RTL copy run beside it, and fails on
  each of its two planted netlist faults (a LUT of port 0's transmit MAC inverted,
  and TXD[0] tied low) at the pin they break.
- Top-level testbench under Verilator with the reference model and the receive
  model: the directed tests of review findings R1 to R6 and R9 to R11, of cases
  S2 and S3 and of the scanning shaper's cases T1 to T5, every drop kind, all
  eight ports with 32 flows each, receive traffic on all eight ports at their own
  ppm offsets with every uplink frame checked against the frames received, bad
  FCS, runts, giants, RX_ER and a receive clock stopped in mid-frame, R6 on three
  ports at 62% uplink load with no loss and on eight ports at the full line rate
  with every frame counted once per port (108 of 112 overflow decisions predicted
  exactly, 4 inside the model's timing bounds taken from the uplink), numerologies
  0 and 3, link loss and PPS loss with relock, a power-on reset from a loss of PLL
  lock in mid-traffic, resets of the in_clk, tx_clk, rx_clk and up_clk domains in
  mid-traffic and at a frame's edge, an access in the first cycle after each
  reset, O and C out of range, drifting clocks with receive and ingress traffic
  together, ECC injection, the register map (with an MDIO command written while
  busy, ignored whole on the pins), and the strict-priority class (the order of
  both classes on the pins, CLASS writes around a grant and a scan drop, late
  drops by class, and the worst wait of a class-1 frame, 1,185.5 cycles from its
  head report to TXD against the 1,195 of the specification, 1,192.25 to 1,208.5
  when a scan drop, a head-path drop or a CREDIT or CLASS write took one to three
  of its decisions, inside the 8 cycles a decision that the specification adds).
  The reference model checks every grant against the invariants, the scan-drop
  order by class, and requires a grant from every mask-stage cycle that must
  decide (known issues say where it cannot tell).
- Rate runs (make rates, in the release): the ingress link carried 18,000 frames
  of 64 and 65 bytes back to back over 2 ms at 4.691 Gb/s of frame bytes (4.689
  required) with every frame admitted and sent; every RGMII port sent at exactly
  1 Gb/s with 12-byte gaps over 1,188 frames; the uplink carried 4.289 Gb/s of
  4.326 offered with no loss, and 4.769 Gb/s (392.7 kframes/s) of 7.632 offered,
  with each of the 230 overflows predicted by the receive model. Once the groups
  were merged, rates_tx showed one 13-byte gap on four ports, because a commit of
  the granted flow held its send command for two cycles. A commit of the flow
  that the shaper may grant now waits out the grant cycle and the cycle after it,
  and the send, held in the queue manager's command register, goes first in m +
  4 (specification, Port buffer and queues). Release 3.0 shows 12-byte gaps only
  on every port.
- Resume after relock, measured: the first frame is admitted 1.00 symbol after
  the link relocks (link_loss_relock) and 1.10 symbols after PPS relocks
  (pps_loss_relock), against four allowed.
- Latency: the test latency sends frames of 64 to 1,518 bytes into open windows on
  idle ports. The longest of its 16 measurements, from the last byte on the LVDS
  pins to the first destination-address byte on TXD, is 81.3 core cycles
  (0.87 us) against the 187 (2 us) allowed, and t2_late_latency measures 81.0 and
  97.0 behind six late frames that arrive at the link's rate. The budget in the
  specification (Latency) is built from the measured steps, 92 cycles at worst.
  Behind late frames already queued in its own flow it is met as well (Late runs
  in groups, above), except in the cases listed in the Known issues.
- Out-of-context timing of each unit, three seeds each, in the release
  (runs/full/2026-12-23-release-3.0/record.md, runs/ooc): every unit meets every
  clock on every seed, the port shaper at 129.3 to 133.3 MHz (3,617 LUTs against
  the 3,626 allowed), the queue manager at 133.0 to 136.5, the timebase at 130.3
  to 136.3 and the rollover engine at 179.3 to 180.6 against 125 MHz, and the
  ingress in_clk at 205.6 to 209.5 MHz against 200. The queue manager's send
  path now starts from its own command register, so its turn and flow address
  come from registers.
- Unit testbenches written from the specification for the queue manager, SECDED,
  the timebase at the real one-second PPS period, the parser, the rollover engine,
  the clock-crossing FIFO, the SPI host interface, the receive port, the uplink
  merge, the ingress FIFO at an in_clk reset, the transmit port at a tx_clk reset,
  the uplink cut at an up_clk reset, the distribution tree, and the transmit
  port and the in_clk drop counts with reset clears that straddle a clock edge.
- Four-state run (make fourstate, in the test): the top level in Icarus from
  power-on, no unknown value on any output pin or domain reset after release,
  seen failing on three planted faults.
- Hold and crossings: checked on every routed seed by scripts/sdf_timing.py on
  the routed SDF, because nextpnr-ecp5 0.11.1 gets hold wrong between clocks
  related through logic. tests/hold shows both of its errors, the check catching
  a planted violation that nextpnr passes, and the crossing check failing on a
  crossing above its bound, on one with no path and on an endpoint that matches
  no row. The committed seed of release 3.0 has no hold violation (worst slack
  0.394 ns), and every bounded crossing is at most 1.866 ns against bounds of
  6.67 and 8.00 ns. The clock and reset plan still gives release 1.0's figure for
  each crossing (Open).
- I/O timing budgets for every external interface, each figure marked as routed,
  derived, required or assumed (doc/io_timing.rst). Every margin is positive but
  that of the uplink lanes in bank 3 (Known issues).
- Floorplan: doc/floorplan.rst, and region constraints for each port, the
  receive ports, the ingress link and the parser, on in make full; review finding
  R12 is covered by the port 6 and 7 regions.
- Planted faults: eleven rows, six in the RTL and three in the LPF drawn with seed
  20261221 and one each in scripts/synth.tcl and scripts/full_run.sh drawn with
  seed 20261222, are each caught by their check in CI (runs/faults).
- Lint: Verilator -Wall and Icarus Verilog 13 on all RTL.
- CI: a clean-clone run of .ci/run at 445e9d9, whose RTL and synthesis are the
  release's, with an empty HOME passed (119 passed, three listed known misses) in
  21.2 minutes, against the twenty-minute aim, while three place-and-route runs
  shared the machine.

### Full-size run of release 3.0

Place and route of the card at 998e364 (runs/full/2026-12-23-release-3.0), with
the LPF, the floorplan's region constraints and no allow-fail or
allow-unconstrained option, heap placer and router1, four seeds side by side and
a limit of 9,000 s. Clock figures in MHz:

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst port (125) | Hold | Time (s) |
|---|---|---|---|---|---|---|---|
| 1, committed | 91.77 | 158.45 | 156.32 | 154.89 | 154.77 | met | 3,873 |
| 2 | placement failed | | | | | | |
| 3 | placement failed | | | | | | |
| 4 | still in router1 after 6,282 s (312,023 arcs left) when the session landed | | | | | | |

The committed seed routed in 1,828 s of router1, far quicker than the stalled
seeds of release 2.0, but missed core_clk on the queue manager's store path, from
the tree's near copy of port 1's start of frame through ten LUTs of the write
side (2.19 ns of logic, 8.70 ns of routing). Seeds 2 and 3 could not legalize a
receive MAC flop in the new receive region. 689b13f widens that region, and
seeds 2 and 3 of the same netlist, placed and routed with it beside the release,
gave seed 3 every clock met with hold (core_clk 97.27 MHz, hold worst slack 0.394 ns, crossings at most 1.998 ns) and seed 2 core_clk 96.23 MHz but up_clk 139.63 against 150. The card packs 94.2% of the logic cells against 91.2% at release 2.0.

### Full-size run of release 2.0

Place and route of the card at 7378d63 (runs/full/2026-12-23-release-2.0), with
the LPF, the floorplan's region constraints and no allow-fail or
allow-unconstrained option, heap placer and router1, four seeds side by side.
Clock figures in MHz:

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst port (125) | Hold |
|---|---|---|---|---|---|---|
| 1, committed | 96.40 | 159.21 | 163.53 | 163.51 | 145.39 | met |
| 2 | stopped | | | | | |
| 3 | stopped | | | | | |
| 4 | 100.14 | 164.64 | 158.60 | 181.85 | 151.58 | met |

The committed seed and seed 4 meet every clock, so the release target (the
committed seed and at least one of three others) is met, and ecppack packs the
committed seed's bitstream. Seeds 2 and 3 were stopped after about 77 minutes of
place and route, with router1 still at 27,693 and 83,419 overused wires, when the
next run was started, so only two seeds have figures. The hold check, the
summary and the picture were made afterwards from the run's build folder. At
91.2% of the logic cells router1 takes 45 to 80 minutes a seed and stalls on
some: in the run that followed (a926bb0, runs/full/2026-12-23-release-2.0-third)
seeds 1, 2 and 4 missed core_clk at 89.72, 91.65 and 92.70 MHz on paths between
units, and seed 3 stalled. Release 1.0, at 86.5%, met three seeds of four
(runs/full/2026-12-22-release-1.0).

### Open

- The full-size layout of release 4.0's RTL: no place and route of this commit was
  run, so no image of it is closed and no release run (all four seeds, rates,
  netlist-smoke, ooc-all) exists for it. The nearest is the run of 8b286ed above.
- core_clk on the queue manager's store path: it limited seeds 2 and 4 at 8b286ed
  and the committed seed of release 3.0 (ten LUTs from the tree's near copy of the
  start of frame to a release register's enable, 8.6 to 8.8 ns of routing). A
  register in the store path and the removal of the host-only table copies (about
  2,600 LUT sites) are the next changes the reports justify; neither was made.
- ingress_logic alone misses in_clk on seed 1 (197.86 MHz against 200) on the
  unchanged framer-to-packer path.
- Latency behind late runs on more than six other flows ahead in the drop order,
  and behind runs committed out of target order (Known issues).
- The static placer never legalizes the block RAMs of this design
  (runs/full/2026-12-21-scan-static.md), so full runs use the heap placer. Router2
  routes five times faster than router1 but leaves core_clk at the placer's
  estimate (runs/full/2026-12-22-router2.md), so full runs keep router1.
- The crossing figures of the clock and reset plan, the routed figures of the I/O
  timing budgets and the floorplan's unit positions come from release 1.0's
  committed seed. The run of 8b286ed holds the same reports for its committed seed
  (hold_seed1.txt, io_delays.txt, summary.txt), and the documents have not been
  brought over to them.

## Known issues

| Issue | Reason |
|---|---|
| Late class-1 heads not always dropped first | The scan drops late class-1 heads ahead of late class-0 heads, except that after 31 class-1 drops in a row that passed over a late class-0 flow the next scan drops a class-0 flow. A late class-1 head therefore waits for up to 33 scan drops, and a late class-0 head for up to 991, far short of the tag wrap (the specification, Late drops at the head). Only priority_drop_streak runs the streak, once. |
| Eight ports at full line rate, decisions within the bounds | r6_eight_ports runs at the full line rate, and 4 of its 112 overflow decisions fall inside the receive model's timing bounds, so the model takes them from the uplink and checks only that every frame of the port is counted once and the forwarded counter matches the uplink. A receive FIFO 8 or 16 words too small changes only such decisions and passes the test (seen in a scratch copy); 32 words short fails it. rates_uplink and rx_up_reset_kinds still run at 96% of the line rate. |
| Latency behind late runs, remaining cases | Behind a run of late frames queued in its own flow an on-time frame leaves within 187 cycles of its last byte (74.4 to 81.2 behind runs of 6 to 383, t6_late_run), also behind frames of its own target (late_group_own_target) and after a group's shortest frame was sent (late_group_stale_shortest). Three cases of the specification's Limits still use up the margin. Every other flow of the port with a late run that the scan reaches before F's flow costs F a scan decision of 16 cycles, so the limit holds with up to six of them: behind every other flow of the port F left at t0 + 568.2 (late_group_all_flows, known miss), against a derived bound of t0 + 585 with no lost decision. Flows behind F's flow in the drop order no longer cost it their head-path drops (late_group_drop_order, t0 + 136.5). A run whose tags alternate goes one frame every 17.6 cycles, and behind 383 such frames F is itself dropped as late (late_group_out_of_order, known miss). An unordered group keeps a stale shortest length (late_group_shortest, t0 + 179.3, within the limit). Removing the scan's 16 cycles a flow would need a scan that drops every late flow in one pass and a queue manager with more than one refresh; neither was attempted. |
| late_group_advance_write cannot pass | The test waits for the rewrite of an entry already written after a TIMING write that lowers A, to check that a group judged on the old entry is not dropped. The rollover engine no longer makes that rewrite, so the test fails on its own precondition (listed known miss) while its model reports no drop as not late. late_group_advance_kept checks the new rule on every port. A TIMING write that raises A now skips targets, and their frames are dropped as late (specification, Limits). |
| Reference model guesses admission | Where the cells free at a commit depend on when a drop's cells came back, the model takes the frame as admitted. late_group_refresh meets this on port 1 (7 frames short of cells, 7 ambiguous) and passed, but with scan group drops on an earlier build the guess was wrong once and the model reported errors on a later grant. |
| Monitor checks not seen to fail | The group monitor's check that a head-path drop of one frame comes only from a group whose shortest is below its head, and priority_lost_decisions' check of the port's state in m + 1 when a held command was taken, were not seen to fail. |
| Full-size runs at 94% | Release 3.0 packs 78,770 of 83,640 logic cells (94.2%). Its committed seed routed in 1,828 s but missed core_clk at 91.77 MHz on the queue manager's store path (ten LUTs from the tree's near copy of the start of frame to send_release_valid, 8.70 ns of routing), seeds 2 and 3 did not place in the receive region of the release (widened in 689b13f), and seed 4 was still in router1 after 6,282 s with 312,023 arcs left. The routing cause record (runs/full/2026-12-23-routing-cause.md) finds the stalls where ports 2 and 3 share block RAM row 22 and their logic fills past 93% of the sites. |
| Units over their estimates | The card takes 69,356 LUTs at release 3.0 against the 54,600 of the estimate, and 173 block RAMs against 144, 24 of them the queue managers' group tables. The queue manager and the shaper keep host-only copies of four tables in distributed RAM (54 TRELLIS_DPR16X4 a port, about 2,600 LUT sites on the card), which host reads through the existing read ports would remove; this was not done. |
| Block RAMs | The parser takes six and the rollover engine one, because yosys maps a true dual-port memory to twice the blocks of a simple dual-port one. |
| Frame cut before it reaches the core | A frame cut by an in_clk reset before its 64th byte, so before the ingress FIFO hands it to the core, is counted nowhere, because it cannot be told from a runt. Every frame handed to the core is counted once: under its admission decision, as a flush drop, or as an ingress reset drop (0x0018) when it is cut before its fourth word (resets_in_visible). |
| Receive cases not simulated | A good frame within the timing bounds of an up_clk reset edge is not predicted: the receive model takes its outcome from the uplink and checks only that exactly one counter moved. A frame that starts or ends within those of an rx_clk reset edge without the release cycle given is not predicted either, except a good frame ending at the start of the reset in a test that sets rx_edges_either (resets_rx_visible), which is treated like one at an up_clk edge. An up_clk reset that begins in a frame's last cycles is run only in the unit testbench uplink_cut, not at the top level. A receive clock stop inside a frame that an up_clk reset refused, and a second rx_clk reset fewer than three cycles after a first-cycle frame started (below what SPI can reach), are not run. |
| Rate runs under overload | The two overload variants of rates_ingress (the link's frames on six and on four ports) send every frame inside its window and the model finds no error, but the loaded ports run up to 0.014% and 0.065% below the shaper's plan (port 0 at 0.996868 and 0.99642 Gb/s, against 0.993365 for the four-port run at release 2.0), because a scan drop moves the next decision to m + 16 and a held command can let m pass. The specification does not promise a port's line rate while it drops late frames. Listed in tests/known_misses.txt; they are release runs, not part of make test. The ingress rate check has 0.03% of margin, which is the specification's 0.8% allowance for training blocks and not a property of the design. |
| Required grants checked in part | The reference model requires a grant from every mask-stage cycle with the gate open, a flow surely eligible and no reason to pass, and it is seen to catch a shaper that skips every fourth grant. It skips a cycle where a reason may apply (199 of 3,342 judged cycles over the test list, with 3,027 checked and 116 excused), it does not require scan drops, it takes the event queue's fill from an assumption (at most one event when ev_valid was last low, two per grant or drop since), and it relies on the design's own head reports, so a head reported late makes cycles unsure rather than failing them. |
| Priority cases not run | A decision lost to a busy command port or a full event queue is not simulated in the worst wait of a class-1 frame: from the pins the nearest case held a head-path drop's command four cycles behind a refresh, where about ten are needed, and a full event queue needs most of the statistics unit's groups saturated at once (the verification document says why), and the reference model leaves the grant at a holdover edge ambiguous, so only priority_hold_reset's own check covers it. priority_wait, priority_class_write, priority_lost_decisions, priority_hold_reset and priority_late_drop watch signals inside the design, so they cannot run on the netlist. |
| Uplink bank 3 eye margin | The I/O timing budgets give the uplink lanes in bank 3 (data 4 to 7 and the frame lane) -0.009 ns of setup and hold at a receiver built like the card's, because they rest on an assumed ±0.10 ns drift between the two banks' edge clocks after training, for which no figure was found. The bank 2 lanes keep 0.090 ns. The budget proposes tracking each lane on the training blocks while the link is up. The ingress margin of 0.090 ns is thin too, and no figure of either budget comes from a board. |
| Ingress FIFO pointer at an in_clk reset | The in_clk reset clears the write side's visible pointer asynchronously. If the reset's request flag reaches core_clk slower than the pointer bits by more than their skew, the read side can sample the cleared or torn pointer one core edge before it sees the request and read one word past the last commit. That word can join the frame being closed, or with a stale start flag make the handed-frame comparison send extra markers. Keeping the pointer through the reset needs a step enable that the reset can only lower, a compare of next-cycle pointers in in_clk, where ingress_logic has about 4% of margin out of context, so it was not done. Zero-delay simulation cannot show it. |
| Frames queued across a jump of the tags | After a numerology change or a frame-number load while synchronized, a frame queued before the jump is judged against tags of the new numbering. With a tag difference of 1 to 80 it waits until an entry's tag equals its own and can then be granted in the window of another symbol. tag_jumps keeps its queued frames at differences of 120 or more, so this case is not run, nor a fresh frame left to the scan, nor a load at numerology 0. |
| Numerology taken at once by the parser | The parser and the rollover engine's range check use a written numerology at once, while the timebase takes it at the next half-subframe boundary, so a frame classified in between is numbered in the new numerology. Seen in an early version of tag_jumps; not changed. |
| Transmit port counts modulo 16 | count_cut, frames_taken and the finished count are 4 bits, so more than 15 frames taken and not finished at a tx_clk reset would wrap the cut count. The shaper keeps about two frames in flight; the specification does not state the limit. |
| Reset-count changes proved by reasoning in part | tx_reset_skew and event_reset_skew clear chosen flops 0.2 ns either side of one edge only. The receive MAC's and receive FIFO's changes for the same cause rest on reasoning and the existing receive tests, with no forced-skew bench. |
| Rate runs on the old plan | rates_common.sv's line-rate check still asks for the whole-cycle plan, weaker than the quarter-cycle booking for lengths not a multiple of four, rates_tx still runs 64-byte frames only, and make rates was not run at this commit. backlog_line_rate, in make test, checks the backlog rate. |
| Receive timing of the merge's rule 3 | The specification's delay from the pins to the point where a received frame counts for the merge (five rx_clk and nine to ten up_clk cycles) is traced from the RTL and not measured in simulation. |
| Timebase unit test is long | At the real one-second PPS period it runs for 6 to 10 minutes. |
