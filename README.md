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

Release 2.0 is commit 7378d63. One `make release` from a clean clone of it with
an empty build folder ran every part side by side, so every figure below comes
from that one commit unless it says otherwise (runs/full/2026-12-23-release-2.0):

| Part | Result |
|---|---|
| test | 113 checks passed; the three failures (late_group_own_target, late_group_drop_order, late_group_advance_write) are listed known misses |
| rates | 4 passed; the two overload variants of rates_ingress are listed known misses |
| netlist-smoke | passed, every output pin matching the RTL |
| ooc-all | every unit meets every clock with a third of margin on all three seeds, except the queue manager on seed 2 (119.50 MHz against 125) |
| full | the committed seed and seed 4 meet every clock with hold; seeds 2 and 3 were stopped while routing |

The ID register of release 2.0 reads 0x46480200 (version 2.0). The major version
goes up because the head path now drops a queued run of late frames in groups of
one tag, which changes what the card drops and sends (interface document, ID).
The image is closed: the committed seed and one other meet every clock, hold
included, on the frozen pinout with the floorplan's region constraints, and
ecppack packs the committed seed's bitstream. The latency requirement now holds
behind the worst run of late frames queued in an on-time frame's own flow, and
it still fails in two cases of the specification's Limits (Known issues).

One release run of the late groups came before this one, and one after it. The
earlier one (78c09f3) found one 13-byte gap in rates_tx, fixed in 7378d63. The one
after (a926bb0) made the queue manager meet 125 MHz alone on every seed but
missed core_clk on three seeds at full size, so that change was taken back
(ce4200a). Each has its record in runs/full (2026-12-23-release-2.0-first and
-third). Commits after 7378d63 change documents, run records and the known
misses' text, and take back a926bb0. No RTL, constraint or flow script of the
release differs, and the only test change after it moves four waits and W(L)
that two tests had copied into common_setup.sv, with no check changed. CI ran
the whole suite at 9208d79 (Met, below).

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
  of one tag, with their records in a group table of three block RAMs a port, and
  the head path drops a late head group in one command, counted as one late event
  with its frame count (specification, Groups). An on-time frame behind a run of
  late frames already queued in its own flow leaves 99.3, 101.2, 96.2 and 97.6
  cycles after its last byte behind runs of 6, 12, 48 and 383 made late by credit,
  against 187 (t6_late_run), and every run frame is counted once in the late
  counter and the traced drops. The design review holds the review of the
  proposal before its RTL (rows L1 to L7) and a second review of the design as
  built (rows G1 and G2), and every row has a top-level test of its own
  (late_group_*, listed with their results in the review).
- Synthesis at 7378d63: 67,182 LUTs (80.3%), 40,808 flip-flops (48.8%), 173
  block RAMs (83.2%), no multipliers. After packing the design takes 76,276 of
  83,640 logic cells (91.2%), 12 globals and 125 I/O.
- Strict-priority class: the port shaper alone took 3,357 LUTs at release 1.0
  against the 3,297 before the class, inside the tenth allowed (3,626), and with
  the late groups it takes 3,498. Late class-1 heads are dropped
  first, round robin within each class, with one class-0 drop forced after 31
  class-1 drops in a row, so no late head waits near its tag wrap (review cases
  P1 to P6; priority_late_drop puts case P4 on the pins and priority_drop_streak
  runs the streak).
- Test suite in the release: 113 checks pass, with line coverage 96.9% against
  the 90% gate. All 73 top-level tests pass but the three listed misses, and so
  do all twelve unit testbenches, lint, the four-state run and its three planted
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
  that the shaper may grant now waits out the grant cycle and the send goes first
  in the next (specification, Port buffer and queues), and the release shows
  12-byte gaps only.
- Resume after relock, measured: the first frame is admitted 1.00 symbol after
  the link relocks (link_loss_relock) and 1.10 symbols after PPS relocks
  (pps_loss_relock), against four allowed.
- Latency: the test latency sends frames of 64 to 1,518 bytes into open windows on
  idle ports. The longest of its 16 measurements, from the last byte on the LVDS
  pins to the first destination-address byte on TXD, is 78.6 core cycles
  (0.84 us) against the 187 (2 us) allowed, and t2_late_latency measures 71.5 to
  72.5 behind six late frames that arrive at the link's rate. The budget in the
  specification (Latency) is built from the measured steps, 91 cycles at worst.
  Behind late frames already queued in its own flow it is met as well (Late runs
  in groups, above), except in the cases listed in the Known issues.
- Out-of-context timing of each unit, three seeds each, in the release
  (runs/full/2026-12-23-release-2.0/record.md): every unit meets every clock on
  every seed but the queue manager on one, the port shaper at 131.3 to 139.7 MHz
  (3,498 LUTs against the 3,626 allowed), the queue manager at 132.6 and 125.6
  (119.5 on seed 2, Known issues) and the timebase at 130.3 to 136.3 against
  125 MHz, and the ingress in_clk at 205.6 to 209.5 MHz against 200.
- Unit testbenches written from the specification for the queue manager, SECDED,
  the timebase at the real one-second PPS period, the parser, the rollover engine,
  the clock-crossing FIFO, the SPI host interface, the receive port, the uplink
  merge, the ingress FIFO at an in_clk reset, the transmit port at a tx_clk reset
  and the uplink cut at an up_clk reset.
- Four-state run (make fourstate, in the test): the top level in Icarus from
  power-on, no unknown value on any output pin or domain reset after release,
  seen failing on three planted faults.
- Hold and crossings: checked on every routed seed by scripts/sdf_timing.py on
  the routed SDF, because nextpnr-ecp5 0.11.1 gets hold wrong between clocks
  related through logic. tests/hold shows both of its errors, the check catching
  a planted violation that nextpnr passes, and the crossing check failing on a
  crossing above its bound, on one with no path and on an endpoint that matches
  no row. No routed seed of the release has a hold violation (worst slack
  0.314 ns), and every bounded crossing of the committed seed is at most 2.045 ns
  against bounds
  of 6.67 and 8.00 ns (the clock and reset plan gives each one's figure).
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
- CI: a clean-clone run of .ci/run at 9208d79, whose RTL and flow are the
  release's, with an empty HOME passed (113 passed, three listed known misses) in
  15.3 minutes, against the twenty-minute aim.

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

- Latency in two cases of the specification's Limits (Known issues): an on-time
  frame queued behind frames of its own target that are dropped as late, and
  late runs on more than three other flows of the port.
- A TIMING write that lowers A can drop a head group that fits the rewritten
  window (Known issues).
- The static placer never legalizes the block RAMs of this design
  (runs/full/2026-12-21-scan-static.md), so full runs use the heap placer. Router2
  routes five times faster than router1 but leaves core_clk at the placer's
  estimate (runs/full/2026-12-22-router2.md), so full runs keep router1.
- The receive ports' block RAMs are not bound to a region, which cost seed 3 of
  release 1.0 its up_clk (runs/full/2026-12-22-release-1.0).
- The crossing figures of the clock and reset plan and the routed figures of the
  I/O timing budgets come from release 1.0's committed seed. Release 2.0's record
  holds the same reports for its own image (hold_seed*.txt, io_delays.txt), and
  the documents have not been brought over to them.

## Known issues

| Issue | Reason |
|---|---|
| Late class-1 heads not always dropped first | The scan drops late class-1 heads ahead of late class-0 heads, except that after 31 class-1 drops in a row that passed over a late class-0 flow the next scan drops a class-0 flow. A late class-1 head therefore waits for up to 33 scan drops, and a late class-0 head for up to 991, far short of the tag wrap (the specification, Late drops at the head). Only priority_drop_streak runs the streak, once. |
| Eight ports at full line rate, decisions within the bounds | r6_eight_ports runs at the full line rate, and 4 of its 112 overflow decisions fall inside the receive model's timing bounds, so the model takes them from the uplink and checks only that every frame of the port is counted once and the forwarded counter matches the uplink. A receive FIFO 8 or 16 words too small changes only such decisions and passes the test (seen in a scratch copy); 32 words short fails it. rates_uplink and rx_up_reset_kinds still run at 96% of the line rate. |
| Latency behind late runs, remaining cases | Behind a run of late frames queued in its own flow an on-time frame now leaves within 187 cycles of its last byte, because the head path drops a late run in groups of one tag: 99.3, 101.2, 96.2 and 97.6 cycles behind runs of 6, 12, 48 and 383 made late by credit (t6_late_run). Four cases of the specification's Limits still use up the margin. F queued behind frames of its own target is dropped as late once they no longer fit (late_group_own_target, dropped at t0 + 149, known miss). Late runs on other flows of the port cost 16 to 32 cycles each wherever they fall in the drop order. Behind three to five of them F left 140.3 to 172.5 cycles after t0 (late_group_four_flows, late_group_six_flows, late_group_drop_order), but behind six, three on each side of F's flow, at t0 + 199.5 (late_group_drop_order, known miss). A group whose shortest frame was sent is dropped one frame at a time (late_group_shortest, t0 + 168.3, within the limit). Runs committed out of target order go one frame every 18 cycles and are not simulated. The proposed fix for other flows, a head-path drop that cancels only its own flow's decision, was not made. |
| Group dropped after a write that lowers A | A TIMING write that lowers A makes the next boundary rewrite entries already written, with the same tag and a window one period later. A head group reported in the four cycles before that rewrite is dropped as late on the old entry although its frames fit the new window (late_group_advance_write, groups of two on six of eight ports, known miss; the reference model reports it when the rewrite falls in the report cycle). The proposed fix, a rollover engine that leaves an entry with the same or a newer tag alone, was not made. |
| Group tests share little | The late group tests have two shared files, tb/tests/late_group_common.sv (drop trace and counts) and tb/tests/late_group_monitor.sv (head groups rebuilt from the stored frames), whose drop logs overlap. |
| Queue manager alone on one seed | In the release the queue manager met 132.63 and 125.64 MHz alone but 119.50 on seed 2, against the 125 that leaves a third of margin over core_clk. The path runs from the other operations' turn through the send's priority of the rates_tx fix into the engine's flow address and the share compare. Keeping the turn in one register (a926bb0) gave 130.77 to 137.51 MHz alone, but that image missed core_clk at full size on three seeds (runs/full/2026-12-23-release-2.0-third), so it was taken back. The card met core_clk at full size with the release's queue manager. |
| Full-size runs at 91% | At 91.2% of the logic cells router1 takes 45 to 80 minutes a seed and stalls on some, and core_clk varies from 89.7 to 100.1 MHz between seeds and between netlists that differ in a few LUTs. The release reports two seeds with figures; its seeds 2 and 3 were stopped. The limiting paths cross between units: the distribution tree's start of frame into a queue manager's write side, and the shaper's cmd_valid into the queue manager's engine. |
| Units over their estimates | The card takes 67,182 LUTs at release 2.0 against the 54,600 of the estimate, and 173 block RAMs against 144, 24 of them the queue managers' group tables. After packing, about 2,400 logic cells a queue manager against 1,400 estimated, and about 3,900 a port shaper with the class against 2,300 (measured at f2d17df, before the groups). |
| Block RAMs | The parser takes six and the rollover engine one, because yosys maps a true dual-port memory to twice the blocks of a simple dual-port one. |
| Frame cut before it reaches the core | A frame cut by an in_clk reset before its 64th byte, so before the ingress FIFO hands it to the core, is counted nowhere, because it cannot be told from a runt. Every frame handed to the core is counted once: under its admission decision, as a flush drop, or as an ingress reset drop (0x0018) when it is cut before its fourth word (resets_in_visible). |
| Receive cases not simulated | A good frame within the timing bounds of an up_clk reset edge is not predicted: the receive model takes its outcome from the uplink and checks only that exactly one counter moved. A frame that starts or ends within those of an rx_clk reset edge without the release cycle given is not predicted either, except a good frame ending at the start of the reset in a test that sets rx_edges_either (resets_rx_visible), which is treated like one at an up_clk edge. An up_clk reset that begins in a frame's last cycles is run only in the unit testbench uplink_cut, not at the top level. A receive clock stop inside a frame that an up_clk reset refused, and a second rx_clk reset fewer than three cycles after a first-cycle frame started (below what SPI can reach), are not run. |
| Rate runs under overload | The two overload variants of rates_ingress (the link's frames on six and on four ports) send every frame inside its window and the model finds no error, but the loaded ports run 0.005% to 0.021% and about 0.4% below the shaper's plan, because late drops take decisions (a scan drop moves the next decision to m + 16, and a head-path drop in cycles m - 8 to m - 1 lets m pass). The specification does not promise a port's line rate while it drops late frames. Listed in tests/known_misses.txt; they are release runs, not part of make test. The ingress rate check has 0.03% of margin, which is the specification's 0.8% allowance for training blocks and not a property of the design. |
| Required grants checked in part | The reference model requires a grant from every mask-stage cycle with the gate open, a flow surely eligible and no reason to pass, and it is seen to catch a shaper that skips every fourth grant. It skips a cycle where a reason may apply (199 of 3,342 judged cycles over the test list, with 3,027 checked and 116 excused), it does not require scan drops, it takes the event queue's fill from an assumption (at most one event when ev_valid was last low, two per grant or drop since), and it relies on the design's own head reports, so a head reported late makes cycles unsure rather than failing them. |
| Priority cases not run | A decision lost to a busy command port or a full event queue is not simulated in the worst wait of a class-1 frame: from the pins the nearest case held a head-path drop's command four cycles behind a refresh, where about ten are needed, and a full event queue needs most of the statistics unit's groups saturated at once (the verification document says why), and the reference model leaves the grant at a holdover edge ambiguous, so only priority_hold_reset's own check covers it. priority_wait, priority_class_write, priority_lost_decisions, priority_hold_reset and priority_late_drop watch signals inside the design, so they cannot run on the netlist. |
| Uplink bank 3 eye margin | The I/O timing budgets give the uplink lanes in bank 3 (data 4 to 7 and the frame lane) -0.009 ns of setup and hold at a receiver built like the card's, because they rest on an assumed ±0.10 ns drift between the two banks' edge clocks after training, for which no figure was found. The bank 2 lanes keep 0.090 ns. The budget proposes tracking each lane on the training blocks while the link is up. The ingress margin of 0.090 ns is thin too, and no figure of either budget comes from a board. |
| Timebase unit test is long | At the real one-second PPS period it runs for 6 to 10 minutes. |
