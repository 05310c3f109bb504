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
| doc/design_review.rst | review findings with their fixes and covering tests |
| doc/verification.rst | testbench structure and the reference model's calls |
| runs/ | out-of-context and full-size run records |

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
| make full RUN=name | place and route of the card on the four seeds of constraints/seeds.txt, side by side, with the record in runs/name |
| make netlist-smoke | the smoke test on the synthesized netlist with every output pin compared with the RTL's; NETLIST_FAULT=lut or output plants a netlist fault that must fail it |
| make release | from a clean checkout, synthesis and the simulation build, then test, rates, netlist-smoke, every out-of-context unit (make ooc-all) and full side by side, each logged in build/release |

Stages are redone when the content of their inputs changes. `build/` holds every
result and may be a link to a folder elsewhere.

## Status

The image is closed with the strict-priority class: in the full-size run of the
card with the class, every one of the four seeds meets every clock, hold
included, on the frozen pinout, and every other part of the release passes on the
same RTL.

The figures come from these runs, each from a clean clone with an empty build
folder:

| Part | Commit | Record |
|---|---|---|
| full-size run, four seeds side by side | f2d17df | runs/full/2026-12-22-priority-2 |
| test suite, rate runs, netlist smoke test, every out-of-context unit (make release without full) | 50e8913 | runs/full/2026-12-22-priority-2/other_parts.md |
| CI (.ci/run with an empty HOME), the whole test suite | 4a3b7f0 | figures below |

f2d17df, 50e8913 and 4a3b7f0 have the same RTL, constraints and flow scripts.
Between 50e8913 and 4a3b7f0 come two more priority tests, the reference model's
check of required grants, a rule of the pin check with its bad case, two planted
faults in the flow scripts and the draw option that aimed them, and documents. The first release without
the class (fb261f4, runs/full/2026-12-22-release) was run again in full on a new
machine at 2ed6c8c with identical full-size figures
(runs/full/2026-12-22-release-2).

### Met

- Specification, interface, pin, clock and review documents as listed above. The
  pin plan is frozen and checked against the Trellis database by
  scripts/check_pins.py, which is seen to fail on 28 bad plans, clock plans and
  flow scripts.
- Every unit of the card at full width and full count on the real top level:
  ingress link with DELAYF deskew and IDDRX2F, parser with classifier and
  admission, SECDED encoder and four-level distribution tree, eight queue managers
  with 24 KB buffers and a registered link table port, eight scanning shapers
  with the strict-priority class (a CLASS register per flow, class 1 ahead of
  class 0, earliest deadline within a class),
  symbol timebase with PPS discipline, holdover and relock, rollover engine with
  the range check of O and C, eight RGMII transmit ports, eight RGMII receive MACs
  with 4 KB receive FIFOs, the uplink merge (round robin by frame, training
  blocks, the link's own format on ODDRX2F), the receive counters at 0x0040 to
  0x007F, host SPI registers with the MDIO master, flow and global counters. Each
  clock domain has its own reset, and power-on reset clears the classifier table
  and the flows' TIMING and WINDOW memories by writing zeros through them in its
  4,096 cycles. The TX and receive FIFOs read their block RAMs through the RAM's
  output register (DP16KD instantiated, REGMODE OUTREG).
- Synthesis at f2d17df: 63,148 LUTs (75.5%), 37,422 flip-flops (44.7%), 149 block
  RAMs (71.6%), no multipliers. After packing the design takes 71,834 of 83,640
  logic cells (85.9%), 12 globals and 125 I/O.
- Strict-priority class: the port shaper synthesized alone takes 3,343 LUTs with
  the class against 3,297 without, 1.4% more against the tenth allowed (3,626),
  and meets 136 to 144 MHz alone (runs/ooc/port_shaper.md). Its review found six
  cases (P1 to P6 of the review table), fixed in the specification, one left as a
  stated limit (known issues).
- Test suite in CI at 4a3b7f0: all 95 checks pass (91 in the release parts at
  50e8913, before the last two priority tests and the two flow faults). All 52
  top-level tests pass, with line coverage 96.5% against the 90% gate, all nine unit
  testbenches, lint, the four-state run and its three planted faults, the
  primitive models, the pin check, the hold check's own test, synthesis and
  packing, and all eleven planted faults are caught.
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
  ports at 62% uplink load with no loss and on eight ports at the full line
  rate with every frame counted once per port (108 of 112 drops predicted
  exactly), numerologies 0 and 3, link loss and PPS loss
  with relock, a power-on reset from a loss of PLL lock in mid-traffic, resets of
  the in_clk, tx_clk, rx_clk and up_clk domains in mid-traffic, an access in the
  first cycle after the core_clk, in_clk, tx_clk, rx_clk and up_clk resets aimed
  at the release taken from the design, O and C out of range, drifting clocks
  with receive and ingress traffic together, ECC injection, the register map, and
  the strict-priority class (the order of both classes seen on the pins, CLASS
  writes around a grant and a scan drop, and the worst wait of a class-1 frame,
  1,185.5 cycles from its head report to TXD against the 1,195 of the
  specification, or 1,192.5 to 1,208.5 cycles when a scan drop or a CREDIT or
  CLASS write took one to three of its decisions, inside the 8 cycles a
  decision that the specification adds, and class-1 frames at a holdover edge,
  after the flush and around tx_clk resets of their port). The reference model
  checks every grant against the invariants and requires a grant from every
  mask-stage cycle that must decide (known issues say where it cannot tell).
- Rate runs (make rates, in the release): the ingress link carried 18,000 frames
  of 64 and 65 bytes back to back over 2 ms at 4.691 Gb/s of frame bytes (4.689
  required) with every frame admitted and sent; every RGMII port sent at exactly
  1 Gb/s with 12-byte gaps over 1,188 frames; the uplink carried 4.289 Gb/s of
  4.326 offered with no loss, and 4.769 Gb/s (392.7 kframes/s) of 7.632 offered,
  with each of the 230 overflows predicted by the receive model.
- Resume after relock, measured: the first frame is admitted 1.00 symbol after
  the link relocks (link_loss_relock) and 1.10 symbols after PPS relocks
  (pps_loss_relock), against four allowed.
- Latency: the test latency sends frames of 64 to 1,518 bytes into open windows on
  idle ports. The longest of its 16 measurements, from the last byte on the LVDS
  pins to the first destination-address byte on TXD, is 78.6 core cycles
  (0.84 us) against the 187 (2 us) allowed, and t2_late_latency measures 71.5 to
  72.5 behind six late frames. The budget in the specification (Latency) is built
  from the measured steps, 91 cycles at worst. Behind late frames already queued
  in its own flow the run is removed in groups of one tag, and the limit is met
  (known issues for the test's own failing check).

  | Late frames queued ahead (64 bytes) | 6 | 12 | 48 | 383 (credit) | 381 (busy wire) |
  |---|---|---|---|---|---|
  | Latency, core cycles (t6_late_run) | 99.3 | 101.2 | 96.2 | 97.6 | 77.3 |
- Out-of-context timing of each unit, three seeds each, in the release run
  (runs/ooc, with the class): port shaper 136 to 144 MHz, queue manager 137 to
  141, timebase 130 to 136, rollover engine 165 to 169, parser 139 to 141, statistics 134 to 148,
  host SPI 189 to 190, distribution tree 327 to 341, receive counters 140 to 146,
  all against 125 MHz; transmit port tx_clk 200 to 221 against 167 MHz; receive
  port rx_clk 187 to 196 against 167 MHz and up_clk 205 to 217 against 200; uplink
  merge 234 to 243 against 200 MHz; uplink serializer up_eclk 595 to 660 against
  200; ingress core_clk 163 to 167 against 125 and in_clk 191 to 200 against 200,
  met on one seed of three (known issues).
- Unit testbenches written from the specification for the queue manager, SECDED,
  the timebase at the real one-second PPS period, the parser, the rollover engine,
  the clock-crossing FIFO, the SPI host interface, the receive port (including
  frames aimed at the first rx_clk cycle after a reset) and the uplink merge.
- Four-state run (make fourstate, in the test): the top level in Icarus from
  power-on, no unknown value on any output pin or domain reset after release,
  seen failing on three planted faults.
- Hold: checked on every routed seed by scripts/sdf_timing.py on the routed SDF,
  because nextpnr-ecp5 0.11.1 gets hold wrong between clocks related through
  logic. tests/hold shows both of its errors and the check catching a planted
  violation that nextpnr passes, and it runs in the test suite. No seed of the
  release has a hold violation in any clock (worst slack 0.314 ns), and every
  bounded clock crossing is at most 1.88 ns against bounds of 6.67 and 8.00 ns.
- Planted faults: eleven rows, six in the RTL and three in the LPF drawn with seed
  20261221 and one each in scripts/synth.tcl and scripts/full_run.sh drawn with
  seed 20261222, are each caught by their check in CI (runs/faults). A wrong credit
  debit that smoke let through led to the test credit_debit, and a dropped
  hierarchy -check that no check saw led to a new rule of the pin check.
- Lint: Verilator -Wall and Icarus Verilog 13 on all RTL.
- CI: a clean-clone run of .ci/run at 4a3b7f0 with an empty HOME passed all 95
  checks in 12.5 minutes on an otherwise idle machine, against the twenty-minute
  aim. At 3d59def, before the priority tests, it took 10.2 minutes.

### Full-size runs

Place and route of the card with the class (runs/full/2026-12-22-priority-2), with
the LPF and no allow-fail or allow-unconstrained option, heap placer and router1,
four seeds side by side. Clock figures in MHz:

| Seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst port (125) | Hold |
|---|---|---|---|---|---|---|
| 1, committed | 100.47 | 174.83 | 139.26 | 176.49 | 156.74 | met |
| 2 | 103.44 | 163.77 | 149.54 | 181.23 | 150.97 | met |
| 3 | 102.92 | 165.65 | 148.35 | 160.08 | 155.86 | met |
| 4 | 100.40 | 162.02 | 158.40 | 173.64 | 152.86 | met |

Every seed meets every clock, so the release target (the committed seed and at
least one of three others) is met, and ecppack packs the committed seed's
bitstream. The first build of the class reached only 88.78 to 97.84 MHz on
core_clk, because synthesis merged the eight shapers' copies of one input flop
into one (runs/full/2026-12-22-priority). Kept per port, together with a
register in front of the receive counters' read decode, the worst core_clk path
of the committed seed moved out of the shapers and queue managers into the
timebase. The first release without the class reached 90.66 to 97.79 MHz, with
seed 3 below the target.

### Open

- No region constraints: the placement picture of each run shows where each port
  lands (review finding R12).
- The static placer never legalizes the block RAMs of this design
  (runs/full/2026-12-21-scan-static.md), so full runs use the heap placer. Router2
  routes five times faster than router1 but leaves core_clk at the placer's
  estimate (runs/full/2026-12-22-router2.md), so full runs keep router1.

## Known issues

| Issue | Reason |
|---|---|
| Late drops ignore the class | The scan drops late flows in round-robin order whatever their class, so a late class-1 head waits its turn behind late class-0 heads, and a 1,518-byte class-0 frame can take the wire first, 1,154 cycles, before the class-1 frame behind that head (review case P4, the specification, Priority class). priority_late_drop builds the case and is listed in tests/known_misses.txt. |
| Ingress out-of-context margin | in_clk reaches 191.2 to 200.3 MHz alone against the 200 MHz target, met on one of three seeds in the release run, on the framer's lane flags into the packer's bank enables and on the lane trainer's offset load. The card's in_clk (150 MHz) is met on every full-size seed at 160.1 MHz or more. A second register before the packer, tried after the release, met two seeds of three (197.4 to 218.3 MHz) with seed 1 then limited by the lane trainer's timer, and was not landed (runs/ooc/ingress_link.md). |
| Eight ports at full line rate, decisions within the bounds | r6_eight_ports runs at the full line rate, and 4 of its 112 overflow decisions fall inside the receive model's timing bounds, so the model takes them from the uplink and checks only that every frame of the port is counted once and the forwarded counter matches the uplink. A receive FIFO 8 or 16 words too small changes only such decisions and passes the test (seen in a scratch copy); 32 words short fails it. rates_uplink and rx_up_reset_kinds still run at 96% of the line rate. |
| Late frames queued in one flow | Late frames already queued in a flow are removed in groups of one tag, a group in one command, and an on-time frame behind 6 to 383 of them left 77.3 to 101.2 core cycles after its last byte against 187 (table under Latency above). t6_late_run still fails on its count of one drop trace a frame and stays in tests/known_misses.txt. The specification's Limits give four cases that use up the margin: a group's stale shortest length after a send, late heads of other flows, frames of F's own target, and frames committed out of target order. With the groups the card takes 66,549 LUTs and packs to 75,603 of 83,640 logic cells (90.4%), against 63,148 and 85.9% without them, with 173 block RAMs. That is 327 cells above 90%. The queue manager and the shaper each meet 125 MHz alone on all three seeds (runs/ooc/late_groups.md). No full-size run was made. |
| Units over their estimates | About 2,400 logic cells a queue manager after packing against 1,400 estimated, and 3,933 a port shaper with the class against 2,300. The card takes 63,148 LUTs against the 54,600 of the estimate, and 149 block RAMs against 144, before the groups of late frames, and 68,415 LUTs and 173 block RAMs with them. |
| Block RAMs | The parser takes six and the rollover engine one, because yosys maps a true dual-port memory to twice the blocks of a simple dual-port one. |
| Transmit reset count | A frame that ends without an error in the few cycles before a tx_clk reset takes effect is counted as cut. |
| Frame lost in the ingress FIFO | A frame whose first words became visible to the core side of the clock-crossing FIFO only about three core cycles before an in_clk reset, and which the parser has not started to read, is discarded with the FIFO and counted nowhere. Found by reading the FIFO and the frame reader, not simulated. |
| Receive cases not simulated | A good frame within the timing bounds of an up_clk reset edge, and a frame that starts or ends within those of an rx_clk reset edge without the release cycle given, are not predicted: the receive model takes the first outcome from the uplink and checks only that exactly one counter moved. An up_clk reset that begins in a frame's last cycles, a receive clock stop inside a frame that an up_clk reset refused, and a second rx_clk reset fewer than three cycles after a first-cycle frame started (below what SPI can reach) are not run. |
| Rate runs under overload | The two overload variants of rates_ingress (the link's frames on six and on four ports) send every frame inside its window and the model finds no error, but the loaded ports run 0.005% to 0.021% and about 0.4% below the shaper's plan, because late drops take decisions (a scan drop moves the next decision to m + 16, and a head-path drop in cycles m - 8 to m - 1 lets m pass). The specification does not promise a port's line rate while it drops late frames. Listed in tests/known_misses.txt; they are release runs, not part of make test. The ingress rate check has 0.03% of margin, which is the specification's 0.8% allowance for training blocks and not a property of the design. |
| Required grants checked in part | The reference model requires a grant from every mask-stage cycle with the gate open, a flow surely eligible and no reason to pass, and it is seen to catch a shaper that skips every fourth grant. It skips a cycle where a reason may apply (199 of 3,342 judged cycles over the test list, with 3,027 checked and 116 excused), it does not require scan drops, it takes the event queue's fill from an assumption (at most one event when ev_valid was last low, two per grant or drop since), and it relies on the design's own head reports, so a head reported late makes cycles unsure rather than failing them. |
| Priority cases not run | A decision lost to a busy command port or a full event queue is not simulated in the worst wait of a class-1 frame (the verification document says why and how near the test came), and the reference model leaves the grant at a holdover edge ambiguous, so only priority_hold_reset's own check covers it. priority_wait, priority_class_write, priority_lost_decisions, priority_hold_reset and priority_late_drop watch signals inside the design, so they cannot run on the netlist. |
| Uplink bank 3 eye margin | The I/O timing budgets give the uplink lanes in bank 3 (data 4 to 7 and the frame lane) -0.009 ns of setup and hold at a receiver built like the card's, because they rest on an assumed ±0.10 ns drift between the two banks' edge clocks after training, for which no figure was found. The bank 2 lanes keep 0.090 ns. The budget proposes tracking each lane on the training blocks while the link is up. The ingress margin of 0.090 ns is thin too, and no figure of either budget comes from a board. |
| Timebase unit test is long | At the real one-second PPS period it runs for 6 to 10 minutes. |
