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
testbench (every test of tests/sim_tests.txt, with line coverage), a four-state
run of the top level in Icarus and its three planted faults, synthesis of the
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
| make ooc UNIT=module FREQ=MHz | one unit placed and routed alone |
| make full RUN=name | place and route of the card on the four seeds of constraints/seeds.txt, side by side, with the record in runs/name |
| make release | from a clean checkout, synthesis, then test, every out-of-context unit and full side by side, each logged in build/release |

Stages are redone when the content of their inputs changes. `build/` holds every
result and may be a link to a folder elsewhere.

## Status

The full-size figures come from two runs of the complete card, at commits 6f65ffc
(runs/full/2026-12-21-complete) and 497c746 (runs/full/2026-12-21-complete-2), as
each run record says. Later commits changed no RTL. The test results are those of
a clean-clone run of .ci/run at commit 4fde4b6 (78 checks passed, three listed known misses).

### Met

- Specification, interface, pin, clock and review documents as listed above. The
  pin plan is frozen and checked against the Trellis database by
  scripts/check_pins.py, which is seen to fail on 27 bad plans, clock plans and
  flow scripts.
- Every unit of the card at full width and full count on the real top level:
  ingress link with DELAYF deskew and IDDRX2F, parser with classifier and
  admission, SECDED encoder and four-level distribution tree, eight queue managers
  with 24 KB buffers, eight scanning shapers, symbol timebase with PPS discipline,
  holdover and relock, rollover engine with the range check of O and C, eight
  RGMII transmit ports, eight RGMII receive MACs with 4 KB receive FIFOs, the
  uplink merge (round robin by frame, training blocks, the link's own format on
  ODDRX2F), the receive counters at 0x0040 to 0x007F, host SPI registers with the
  MDIO master, flow and global counters. Each clock domain has its own reset.
- Synthesis at 6f65ffc: 62,508 LUTs (74.7%), 36,884 flip-flops (44.1%), 149 block
  RAMs (71.6%), no multipliers. After packing the design takes 71,192 of 83,640
  logic cells (85%), 12 globals and 125 I/O.
- Hold: checked on every routed seed by scripts/sdf_timing.py on the routed SDF,
  because nextpnr-ecp5 0.11.1 gets hold wrong between clocks related through
  logic (tests/hold shows both of its errors, and the check catching a planted
  violation that nextpnr passes). No hold violation in any clock on any seed
  checked, worst slack 0.314 ns (core_clk). Every bounded clock crossing is at most
  2.0 ns against bounds of 6.67 and 8.00 ns.
- Out-of-context timing of each unit with a third of margin (runs/ooc): port
  shaper 137 to 142 MHz, queue manager 136 to 138, rollover engine 180 to 183,
  timebase 130 to 136, parser 151 to 153, statistics 162 to 165, host SPI 178 to
  184, receive counters 140 to 146, all against 125 MHz; transmit port 190 to 192
  against 167 MHz; uplink merge 234 to 243 against 200 MHz; receive port rx_clk 196
  to 206 against 167 MHz and core_clk 330 and more against 125.
- Top-level testbench under Verilator with the reference model and the receive
  model: 44 of 47 tests pass, among them the directed tests of
  review findings R1 to R6 and R9 to R11, of cases S2 and S3 and of the scanning
  shaper's cases T1 to T5, every drop kind, all eight ports with 32 flows each,
  receive traffic on all eight ports at their own ppm offsets with every uplink
  frame checked against the frames received, bad FCS, runts, giants, RX_ER and a
  receive clock stopped in mid-frame, R6 on three ports at 62% uplink load with no
  loss and on eight ports at 96% of the line rate with every drop predicted,
  numerologies 0 and 3, link loss and PPS loss with relock, resets of the in_clk,
  tx_clk, rx_clk and up_clk domains in mid-traffic, an access in the first cycle
  after the core_clk, tx_clk and in_clk resets aimed at the release taken from the
  design, O and C out of range, drifting clocks with receive and ingress traffic
  together, ECC injection and the register map. The three failing tests are a
  power-on reset from a loss of PLL lock, which leaves two tables uncleared, and
  the first access after the rx_clk and up_clk resets, whose frames do not reach
  the MACs (known issues).
- Resume after relock, measured: the first frame is admitted 1.00 symbol after
  the link relocks (link_loss_relock) and 1.10 symbols after PPS relocks
  (pps_loss_relock), against four allowed.
- Latency: the test latency sends frames of 64 to 1,518 bytes into open windows on
  idle ports. The longest of its 16 measurements, from the last byte on the LVDS
  pins to the first destination-address byte on TXD, is 78.6 core cycles
  (0.84 us) against the 187 (2 us) allowed, and t2_late_latency measures 71.5 to
  72.5 behind six late frames. The budget in the specification (Latency) is built
  from the measured steps, 91 cycles at worst.
- Unit testbenches written from the specification for the queue manager, SECDED,
  the timebase at the real one-second PPS period, the parser, the clock-crossing
  FIFO, the SPI host interface, the receive port and the uplink merge. All eight
  pass.
- Line coverage of the RTL by the top-level tests: 96.5% in the clean-clone
  run. make sim fails below 90% and was seen to fail on a run cut short (76.3%),
  and a failing test writes its coverage data too.
- Planted faults: nine rows drawn with seed 20261221, six in the RTL and three in
  the LPF, are each caught by their check in CI (runs/faults/2026-12-21.md). One of
  them, a wrong credit debit that smoke let through, led to the test credit_debit.
- Lint: Verilator -Wall and Icarus Verilog 13 on all RTL.

### Full-size runs

Place and route with the LPF and no allow-fail or allow-unconstrained option, heap
placer, four seeds side by side, each from a fresh checkout of its commit with an
empty build folder. Clock figures in MHz:

| Run, seed | core_clk (93.75) | up_clk (150) | tx_clk (125) | in_clk (150) | rx_clk worst port (125) | Hold |
|---|---|---|---|---|---|---|
| complete (6f65ffc), 1 committed | 91.95 | 147.08 | 127.13 | 164.47 | 148.43 | met |
| complete (6f65ffc), 2 | 86.61 | 149.84 | 130.60 | 168.80 | 148.77 | met |
| complete (6f65ffc), 3 | 82.22 | 154.77 | 128.22 | 158.58 | 145.10 | met |
| complete (6f65ffc), 4 | 90.03 | 143.37 | 129.10 | 154.92 | 149.08 | met |
| complete-2 (497c746), 1 committed | stopped at 5,400 s | | | | | |
| complete-2 (497c746), 2 | stopped at 5,400 s | | | | | |
| complete-2 (497c746), 3 | 89.72 | 166.47 | 119.83 | 166.53 | 158.30 | met |
| complete-2 (497c746), 4 | 85.48 | 131.18 | 128.63 | 152.72 | 139.88 | met |

No seed meets every clock, so the aim of the committed seed and one other is
missed. The second run removed the two paths it was made for, and its committed
seed and seed 2 did not finish routing within the limit. The failing paths and
their causes are in each record. At 85% of the logic cells the placer spreads
single units across the die, so the same logic fails on one seed and passes on
another.

### Open

- core_clk, up_clk and on one seed tx_clk are not met on the committed seed or any
  other (see the table above and the known issues). The fixes are known: a
  pipelined link memory port in the queue manager, the block RAM output register
  in the three FIFOs, and region constraints.
- The strict-priority class for control-plane messages is not built.
- No region constraints: the placement picture of each run shows where each port
  lands (review finding R12).
- No smoke test on the synthesized netlist, no four-state Icarus run of the top
  level in the flow, and no release run (make release) from a clean checkout. The
  full-size runs were each made from a fresh checkout.
- The planted-fault table has no row in scripts/synth.tcl or scripts/full_run.sh
  yet. The draw took its three flow rows from the LPF, which holds nearly all the
  candidate lines. Nothing checks `hierarchy -check` in scripts/synth.tcl.
- The hold test in tests/hold runs by hand, not in CI.
- The static placer never legalizes the block RAMs of this design
  (runs/full/2026-12-21-scan-static.md), so full runs use the heap placer.

## Known issues

| Issue | Reason |
|---|---|
| core_clk misses | Best 91.95 MHz against 93.75 (first complete run, committed seed). The failing paths are all in the queue manager's link memory port: the store path, seven LUT levels from the buffer-side tree register to the link write address with the logic spread over 50 columns (11.1 to 12.2 ns), and the choice of the read address among store, walk, send and refresh requests, about ten LUT levels (11.2 to 11.7 ns). Neither is pipelined yet. A third path, the shaper's CREDIT write decode into its grant (10.88 ns), was fixed in 497c746 and did not return. |
| up_clk misses | Best 166.47 MHz against 150 on one seed of the second run, but 131 to 149 MHz on others: a receive FIFO's block RAM (4.26 ns clock-to-out) feeds a word register up to 3.4 ns away. The block RAM's output register is not used, because yosys does not infer it. The published-pointer decode (6.80 ns) was registered in 497c746. |
| tx_clk misses on one seed | 119.8 MHz on seed 3 of the second run, 127 to 131 MHz elsewhere: the TX FIFO's block RAM clock-to-out of 4.26 ns and up to 4.1 ns of wire to the MAC, the same cause as up_clk. |
| Receive port out-of-context margin | up_clk reaches 174 to 191 MHz alone against the 200 MHz target, on the same 4.26 ns block RAM clock-to-out. Two changes were made (a plain flop behind the RAM, a flop-driven read side); the RAM's output register would be the third and is not done. |
| Ingress out-of-context margin | in_clk reaches 197.5 MHz on one of four seeds against the 200 MHz target. |
| Test reset_core fails | After a power-on reset from a loss of PLL lock, the flows' TIMING and WINDOW fields and the classifier table keep their old contents, where the specification clears every register and table at power-on reset. They are memories, loaded with zeros only at configuration, and nothing clears them at a later reset. Listed in tests/known_misses.txt. |
| Tests first_access_rx and first_access_up fail | They write their receive frames into the PHY model's lines through its hierarchy, which the receive PHY model now drives itself, so the frames never reach the MACs. Whether a frame whose RX_DV rises in the first rx_clk cycle, or one waiting when up_clk leaves reset, is served as the specification says is therefore not shown at the top level (the rx_port unit bench leaves the first case out too). Listed in tests/known_misses.txt. |
| Eight ports at full line rate | r6_eight_ports runs its sustained part at 96% of the line rate (66-byte gaps). At the full rate about 4 of 112 overflow decisions fall inside the receive model's timing bounds, so the model cannot predict them exactly. |
| Late frames queued in one flow | Late frames that are already queued behind each other are removed one every 16 to 18 core cycles, so a frame behind six or more of them can miss the 187-cycle latency limit. Late frames arriving at the link's rate cost nothing (the specification, Latency). |
| Units over their estimates | About 2,400 logic cells a queue manager after packing against 1,400 estimated, and 3,854 a port shaper against 2,300. The card takes 62,508 LUTs against the 54,600 of the estimate, and 149 block RAMs against 144. |
| Block RAMs | The parser takes six and the rollover engine one, because yosys maps a true dual-port memory to twice the blocks of a simple dual-port one. |
| Transmit reset count | A frame that ends without an error in the few cycles before a tx_clk reset takes effect is counted as cut. |
| Frame lost in the ingress FIFO | A frame whose first words became visible to the core side of the clock-crossing FIFO only about three core cycles before an in_clk reset, and which the parser has not started to read, is discarded with the FIFO and counted nowhere. Found by reading the FIFO and the frame reader, not simulated. |
| Receive cases not simulated | Preambles longer than seven bytes and bad frames around an up_clk reset. The receive tests keep 200 ns of margin around every reset edge, and tests that put frames on the uplink outside the receive model turn the uplink monitor's strict check off. |
| Timebase unit test is long | At the real one-second PPS period it runs for 7 to 10 minutes. |
| CI time | A clean-clone run of .ci/run at 4fde4b6 took 30 minutes on a machine loaded by two full-size runs (load 20 to 30): simulation 30 minutes (build and 47 tests, JOBS=12), planted faults 19, synthesis 14, unit testbenches 11, all in parallel. It has not been timed on an idle machine, so whether it keeps to the twenty-minute aim is not shown. |
