Fronthaul shaper card: verification
====================================

The card is verified by a self-checking top-level testbench under Verilator. It
drives the real top level, fh_top, through its pins, and a reference model written
from the specification predicts every drop and counter and checks the three
invariants on every frame that leaves a port.

Testbench structure
-------------------

==========================  =======================  ===========================================
Part                        File                     What it does
==========================  =======================  ===========================================
Harness                     tb/tb_top.sv             fh_top, the 25 MHz reference, the models
                                                     below, the test selected by +TEST=<name>
ECP5 primitives             sim/ecp5/*.sv            behavioural PLL, edge clock, DDR and delay
                                                     cells, with an eye window on IDDRX2F
Baseband LVDS source        tb/bfm/lvds_source.sv    training blocks, frames, per-lane skew,
                                                     forwarded clock with a ppm offset
RGMII PHYs (x8)             tb/bfm/rgmii_phy.sv      capture of every transmitted frame with its
                                                     pin times, receive clock with a ppm offset
Uplink monitor              tb/bfm/lvds_sink.sv      checks the uplink training pattern
SPI host                    tb/bfm/spi_host.sv       register writes and reads at 12.5 MHz
PPS source                  tb/bfm/pps_source.sv     pulses with a ppm offset, gaps on request
Frame builder               tb/tb_frames.sv          Ethernet and eCPRI headers, FCS, bad FCS,
                                                     runts, giants, fragments
Reference model             tb/model/*.sv            timebase, admission, queues, shaper rules,
                                                     counters, invariant checks
Tests                       tb/tests/*.sv            one task per test
==========================  =======================  ===========================================

Time base of the checks
~~~~~~~~~~~~~~~~~~~~~~~

All checks count in core cycles. The harness reads the design's free-running cycle
counter (u_timebase.cycle_count) and records the simulation time of the core_clk
edge at which it was zero. A pin event at time t is then at (t - t0) / 10,666.67 ps
core cycles, as a real number. A byte on TXD occupies one tx_clk period from the
rising edge that carries its low nibble.

Reference model interface
~~~~~~~~~~~~~~~~~~~~~~~~~

The model is a package of classes with one object, ``model``, in the harness. The
harness and the models of the pins call:

=========================================  ============================================
Call                                       When
=========================================  ============================================
model.host_write(address, data, cycle)     a register write takes effect
model.ingress_frame(bytes, flag_lengths,   the last byte of a flag pulse leaves the LVDS
last_byte_cycle)                           source (frames, runts, giants, fragments)
model.egress_frame(port, bytes,            the last byte of a frame leaves TXD, with the
first_preamble_cycle, first_data_cycle,    time of its first preamble byte, of its first
end_cycle, tx_error)                       destination-address byte, and of the end of its
                                           last byte
model.pps_seen(cycle)                      the design's timebase saw a pulse (from its
                                           trace)
model.boundary_seen(cycle, symbol)         the design's boundary strobe, for comparison
model.decision_seen(cycle, flow, result)   the parser's admission decision trace
model.grant_seen(port, flow, mask_cycle,   a shaper grant trace, with the cycle in
start, cycle)                              which it was seen
model.late_seen(port, flow, mask_cycle,    a shaper late-drop trace, likewise
cycle)
model.link_seen(up, cycle)                 the ingress link went up or down
model.check_counters()                     end of test, after the harness has read every
                                           counter over SPI into model.read_counter()
model.errors                               number of mismatches so far
=========================================  ============================================

The model computes its own timebase, admission decisions and flow queues. Where
the rule depends on the exact cycle of a decision, the model takes that cycle from
the design's trace and recomputes the decision itself, so the decision is checked
and not copied.

Hold and clock crossings
------------------------

Setup is judged from nextpnr's own report, but hold and the clock crossings are
judged from the routed SDF by scripts/sdf_timing.py. Every full-size run passes
``--sdf`` to nextpnr and runs the check on each seed, and the run summary lists
both verdicts.

We do not take hold from nextpnr alone. Its source (the timing analyser in
common/kernel/timing.cc) does run a min-delay analysis after routing, with the
routed delay of each clock pin included, and prints ``N Hold/min time
violations`` only when N is above zero. The analysis has three gaps on the
ECP5, which the test in tests/hold shows:

* Two clocks that come from one net through logic are related by the cell
  delays between them only, and the difference is applied with the wrong sign. A
  flop pair whose capture clock passes six LUTs (2.6 ns of hold violation) is
  passed, and the same pair with the launch clock delayed is flagged, although it
  is safe.
* Outputs of one PLL are not related at all, so no hold check is made between
  them. The card has no synchronous path between PLL outputs, because every such
  crossing is an asynchronous FIFO or a handshake.
* Every routed delay enters the analysis as one value, the slowest of the speed
  grade's figures.

The SDF check traces each clock pin back to its source, which is an input pad, a
PLL output, a CLKDIVF output or a flop used as a clock, through every buffer, LUT
and edge clock cell on the way. Two flops belong to one clock when their pins
reach the same source, and the whole traced delay of each side counts. For
every endpoint in one clock it takes the earliest data arrival (launch clock,
clock-to-out, routing and logic) and requires it to come after the capture clock
arrival plus the flop's hold figure from the SDF's SETUPHOLD entry. The check is
made in each of the three columns of the SDF triples, with launch and capture in
the same column. The shared part of a global clock network cannot be told apart
in the SDF, so no on-chip variation is applied between launch and capture. A path
from the falling edge to the rising edge of one clock is checked as if both were
the rising edge, which can only add pessimism.

For a crossing, the check takes the largest delay from the launching flop's clock
pin to the first destination flop (clock-to-out, routing and logic, slowest
column) over every endpoint of the crossing. scripts/crossings.txt assigns each
endpoint to a crossing of the clock and reset plan by its launch clock, capture
clock and instance name, with the bound from the clock and reset plan (Routed
delay bounds). An endpoint that no row matches, and a bounded crossing with no
path in the routed design, fail the check.

============================  ===================================================
Case (tests/hold/run.sh)      Expected result
============================  ===================================================
Clean pair                    SDF check passes, nextpnr reports no hold violation
Capture clock through 6 LUTs  SDF check fails, nextpnr reports nothing
Launch clock through 6 LUTs   SDF check passes, nextpnr reports a violation
Crossing, 10 ns bound         passes
Crossing, 0.1 ns bound        fails
Crossing not in the table     fails as unlisted
Garbled or missing SDF        check stops with an error (exit 2)
============================  ===================================================

The nextpnr rows pin down the tool's present behaviour. If a later nextpnr
changes it, the test fails and the gaps above must be established again. The
test takes about 25 s and is run by hand (``bash tests/hold/run.sh <folder>``),
not in CI.

Reset tests
-----------

A reset of core_clk is the card's power-on reset, so the testbench makes it the
way the board would: it forces LOCK of PLL A or PLL B low for a few microseconds
while the PLL model keeps its clocks running. The cycle counter restarts with the
reset, so the harness stops feeding the model while core_rst is held, then finds
cycle zero again and starts a fresh model. Nothing the model knew before the reset
can be true afterwards, and the old model must have no error at that point.

The first-access tests take each release cycle from the design and aim the access
at it, then check that it landed there. A miss fails the test.

==================  ==============================================  ===============================================
Test                Release taken from                              Landed when
==================  ==============================================  ===============================================
first_access_core   u_clock_reset.por_count, 16 cycles ahead, and   exactly three core_clk edges lie between the
                    the fall of core_rst                            first SCK rise at the pin and the fall of
                                                                    core_rst, and the SPI slave shows the bit in
                                                                    the next cycle
first_access_rx     the soft reset bit of the port, one core cycle  RX_DV at the MAC is low at the last edge with
                    before rx_request falls, and rx_rst             rx_rst high and high at the first edge with it
                                                                    low
first_access_tx     tx_port_reset of the port, the shaper's input   the first grant carries the first mask-stage
                                                                    cycle at or after ten cycles past the first
                                                                    cycle with tx_port_reset low
first_access_up     up_rst                                          the frames ended on the RX pins at least 2 us
                                                                    before the up_clk reset was set
first_access_in     in_rst of the ingress logic                     the LVDS source is still sending training
                                                                    blocks 1 us after the first in_clk cycle
==================  ==============================================  ===============================================

The plusarg +AIM_SHIFT=1 moves each aim by one cycle (one RXC period for a
receive port, one core cycle for SPI, training stopped before the in_clk release,
frames sent after the up_clk reset has begun), and +CORRUPT_EXPECTATION spoils
one expected value in the other tests. Each test fails with either.

Receive frames are driven on the RX_CTL and RXD lines of one port's PHY model, in
step with its RXC and 2 ns ahead of each edge. A force on the pins of tb_top did
not take hold under Verilator, so the lines are written through the model's
hierarchy, which leaves them idle otherwise. Uplink frames are taken from
the pins as every flag run longer than four bit times, sampled like the uplink
monitor does. Both stay in tb/tests/reset_helpers.sv until the pin models can
drive and parse receive traffic themselves. The uplink monitor knows only training
blocks, so the tests that put frames on the uplink turn its strict check off.
