# Fronthaul shaper card

FPGA image of an eight-port eCPRI fronthaul shaper on a Lattice LFE5U-85F-8BG381.
The card takes frames from the baseband device on a 4.8 Gb/s source-synchronous
LVDS link, holds them in per-port buffers, and sends each on its gigabit RGMII port
only inside its flow's window, within its byte credit and burst limit, earliest
deadline first. The radio units' return traffic is merged onto a 4.8 Gb/s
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
testbench (every test of tests/sim_tests.txt, with line coverage), synthesis of
the whole design (read_slang, synth_ecp5 -nowidelut), packing for the device, and
the planted faults.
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
| make ooc UNIT=module FREQ=MHz | one unit placed and routed alone |
| make full RUN=name | place and route of the card on the four seeds of constraints/seeds.txt, side by side, with the record in runs/name |
| make release | test, every out-of-context unit and full, from a clean checkout |

Stages are redone when the content of their inputs changes. `build/` holds every
result and may be a link to a folder elsewhere.

## Status

The full-size figures come from commits 25ccbd6 and 57f985d, as each run record
under runs/full says. Later commits changed the RTL only in how a transmit reset is
counted (71cc1a7) and have not been placed and routed. The test results are those
of a clean-clone run of .ci/run at commit 692706a.

### Met

- Specification, interface, pin, clock and review documents as listed above. The
  pin plan is frozen and checked against the Trellis database by
  scripts/check_pins.py, which is seen to fail on 15 bad plans.
- The main path at full width and full count on the real top level: ingress link
  with DELAYF deskew and IDDRX2F, parser with classifier and admission, SECDED
  encoder and distribution tree, eight queue managers with 24 KB buffers, eight
  scanning shapers, symbol timebase with PPS discipline, holdover and relock,
  rollover engine, eight RGMII transmit ports, host SPI registers with the MDIO
  master, flow and global counters, and the uplink edge clock sending the link's
  training pattern. Each clock domain has its own reset.
- Synthesis of the whole design at e8d337e: 51,962 LUTs (62%), 30,602 flip-flops
  (37%), 133 block RAMs (64%), no multipliers. The ports' copies of the
  configuration bus and the boundary strobe, the rollover engine's per-port walks
  and the queue managers' read registers added 388 LUTs and 1,072 flip-flops
  against 7171fbf (51,574 and 29,530).
- Full-size place and route with the LPF and no allow-fail or allow-unconstrained
  option, heap placer, four seeds side by side. core_clk in MHz against 93.75:

  | Run | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
  |---|---|---|---|---|
  | runs/full/2026-12-21-scan-heap (25ccbd6) | 95.93 | 80.83 | 98.32 | 91.47 |
  | runs/full/2026-12-21-heap-hold (57f985d) | 95.17 | 83.87 | 86.08 | 90.93 |

  Every other clock passes on every seed: tx_clk 139 to 155 MHz against 125,
  in_clk 177 to 190 against 150, up_clk 274 to 310 against 150, rx_clk 258 and
  more against 125. The first run meets every clock on the committed seed and one
  other, the second on the committed seed only. After packing the design takes
  58,499 of 83,640 logic cells, 12 globals and 125 I/O. Each seed took 36 to 63
  minutes on a loaded machine.
- Out-of-context timing of each unit with a third of margin (runs/ooc): port
  shaper 144 to 149 MHz, queue manager 125 to 135 (heap placer), timebase 142 to
  143, rollover engine 148 to 156, parser 151 to 157, statistics 162 to 165, host
  SPI 171 to 181, all against 125 MHz; transmit port 190 to 192 against 167 MHz;
  ingress link in_clk 198 to 208 against 200 MHz.
- Top-level testbench under Verilator with the reference model: 25 of 26 tests
  pass (make test at ff7f1fb), among them the directed tests of review findings R1
  to R5 and R9 to R11 and of cases S2 and S3, every drop kind, a burst of one flow
  within its credit, all eight ports with 32 flows each,
  numerologies 0 and 3, link loss and PPS loss with relock, resets of the tx_clk,
  rx_clk and up_clk domains in mid-traffic, drifting clocks, ECC injection and the
  register map. The scoreboard is seen to fail on a corrupted expectation
  (runs/scoreboard_selfcheck.md).
- Latency: the test latency sends frames of 64 to 1,518 bytes into open windows on
  idle ports. The longest of its 16 measurements, from the last byte on the LVDS
  pins to the first destination-address byte on TXD, is 78.6 core cycles
  (0.84 us) against the 187 (2 us) allowed.
- Unit testbenches written from the specification for the queue manager (R4,
  R11), SECDED, the timebase at the real one-second PPS period (S1: pulses in
  frames f, f+100, f+200, f+44 and relock after an outage, every boundary at
  numerologies 0 to 3), the parser, the clock-crossing FIFO and the SPI host
  interface. All six pass, and each caught faults planted in a copy of its unit.
- Line coverage of the RTL by the top-level tests: 95.8% (2,701 of 2,820 lines) in
  make test at commit ff7f1fb, the failing test resets_in_clk included. make sim
  fails below 90%, and a failing test writes its coverage data too.
- Planted faults: nine rows drawn with seed 20261221, six in the RTL and three in
  the LPF, are each caught by their check (runs/faults/2026-12-21.md). One of them,
  a wrong credit debit that smoke let through, led to the test credit_debit.
- Lint: Verilator -Wall and Icarus Verilog 13 on all RTL.

### Open

- Uplink merge, receive MACs and receive FIFOs are not built. The receive ports
  only capture RGMII with IDDRX1F and DELAYG, count frames and watch their clock,
  and the uplink sends training blocks. Review finding R6 is in the test plan only.
- The strict-priority class for control-plane messages is not built.
- core_clk is not met on three seeds of the latest run. The fix, a registered copy
  of the configuration bus and of the boundary strobe for each port, is in since
  e8d337e but has not been placed and routed at full size.
- Hold timing is unchecked: nextpnr-ecp5 0.11.1 prints no hold analysis.
- Routed delay bounds of the clock crossings are not measured or checked, and the
  300 MHz edge clocks are not listed by nextpnr.
- No region constraints: port 6 is placed in the middle of the right edge, below
  bank 2, rather than in the upper right (review finding R12).
- What the top-level testbench does not yet exercise: receive traffic and the
  uplink (the PHY models send no frames), a register access in the very first
  cycle after a reset ends (over SPI the first access lands about 2 us later; the
  first frame after the reset is exact), and every one of the 4,096 classifier
  entries and 2,048 flow registers (samples and bursts only).
- No smoke test on the synthesized netlist, no four-state Icarus run of the top
  level in the flow, and no release run from a clean checkout.
- The planted-fault table has no row in scripts/synth.tcl or scripts/full_run.sh
  yet. The draw took its three flow rows from the LPF, which holds nearly all the
  candidate lines.
- Nothing checks `hierarchy -check` in scripts/synth.tcl. With every module
  present, dropping it changes nothing.
- The static placer never legalizes the block RAMs of this design
  (runs/full/2026-12-21-scan-static.md), so full runs use the heap placer.

## Known issues

| Issue | Reason |
|---|---|
| core_clk misses on some seeds | In the last full-size run the configuration read decode was shared by yosys between the eight queue managers, so one port's decode drove another's read register across the die (11.0 to 12.4 ns), and the boundary strobe fanned out to the rollover engine's eight window memories (11.9 ns). Each port now has its own kept copy of both, which no full-size run has checked yet. |
| Short frames take longer through ingress | A 64-byte frame is held in the clock-crossing FIFO until it reaches 64 bytes, so it reaches the core about 19 core cycles after its last byte, against 15 in the latency budget. The measured end-to-end latency is still 78.6 cycles at most. |
| Late frames queued in one flow | Late frames that are already queued behind each other are removed one every 16 to 18 core cycles, so a frame behind six or more of them can miss the 187-cycle latency limit. Late frames arriving at the link's rate cost nothing (the specification, Latency). |
| Ingress out-of-context margin | in_clk reaches 197.5 MHz on one of four seeds against the 200 MHz target. |
| Units over their estimates | About 2,400 logic cells a queue manager after packing against 1,400 estimated, and 3,854 a port shaper against 2,300. The card as a whole is below the 54,600 of the estimate. |
| Block RAMs | 133 used: the parser takes six and the rollover engine one, because yosys maps a true dual-port memory to twice the blocks of a simple dual-port one. |
| Transmit reset count | A frame that ends without an error in the few cycles before a tx_clk reset takes effect is counted as cut. |
| Frame lost in the ingress FIFO | A frame whose first words became visible to the core side of the clock-crossing FIFO only about three core cycles before an in_clk reset, and which the parser has not started to read, is discarded with the FIFO and counted nowhere. Found by reading the FIFO and the frame reader, not simulated. |
| Timebase unit test is long | At the real one-second PPS period it runs for 7 to 10 minutes. |
| CI time | A clean-clone run of .ci/run took 16 minutes at commit 692706a (44 checks passed, one known miss) and up to 21 minutes on a machine loaded by other work. all_ports alone simulates 5 ms. make test at ff7f1fb, with the planted faults, JOBS=4 and SIM_BUILD_JOBS=4 on a machine at a load of 15 to 28 from other work, took 60 minutes: simulation 60, planted faults 40 (two at a time), unit tests 19, synthesis 28. It has not been timed on an idle machine. |
| Queue manager bench build time-out | In that run the queue manager unit bench hit the 600 s build limit, the one unlisted failure. The limit is now 1,800 s (0d9d750), and make test has not been run again since. |
