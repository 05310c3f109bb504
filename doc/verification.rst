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
ECP5 primitives             sim/ecp5/\*.sv           behavioural PLL, edge clock, DDR and delay
                                                     cells, with an eye window on IDDRX2F, and
                                                     the DP16KD block RAM of the netlist run
Baseband LVDS source        tb/bfm/lvds_source.sv    training blocks, frames, per-lane skew,
                                                     forwarded clock with a ppm offset
RGMII PHYs (x8)             tb/bfm/rgmii_phy.sv      capture of every transmitted frame with its
                                                     pin times, receive frames on a clock with a
                                                     ppm offset, with their faults
Uplink monitor              tb/bfm/lvds_sink.sv      decodes frames and training blocks from the
                                                     uplink pins and checks the link format
SPI host                    tb/bfm/spi_host.sv       register writes and reads at 12.5 MHz
PPS source                  tb/bfm/pps_source.sv     pulses with a ppm offset, gaps on request
Frame builder               tb/tb_frames.sv          Ethernet and eCPRI headers, FCS, bad FCS,
                                                     runts, giants, fragments
Reference model             tb/model/\*.sv           timebase, admission, queues, shaper rules,
                                                     counters, invariant checks; receive MACs,
                                                     receive FIFOs, merge and receive counters
Tests                       tb/tests/\*.sv           one task per test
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

Receive path and uplink
-----------------------

Each PHY model sends its queue of receive frames on RXC, RX_CTL and RXD, with
the data changed 2 ns ahead of each RXC edge, as a PHY with its own clock delay
does. A queued frame gives its bytes from the destination address to the FCS and
the faults to apply: the preamble length, no SFD, RX_ER on one line byte, RXC
stopped after a given byte, and RX_ER with RX_DV low (false carrier). The PHY
reports what it put on the pins, byte by byte with its time, to the receive model
(tb/model/uplink_model_pkg.sv). The uplink monitor samples both edges of the
forwarded clock, finds the word boundary from the first whole training block, and
then decodes every word as part of a block or a frame. It fails a test on any
break of the link format it can see:

* a word that starts neither a frame nor a block, a bad block, or a frame whose
  last word is not frame bytes followed by gap bytes (flag low, 0x00);
* a frame longer than 1,518 bytes;
* a frame that starts more than 512 words after the start of the last block;
* a frame inside the first TRAINING_CYCLES up_clk cycles after the up_clk reset
  ends (the harness watches u_clock_reset.up_rst, and the testbench sets
  TRAINING_CYCLES to 1,500).

A frame that stops when the up_clk reset begins is reported as cut.

At the end of every test the harness waits until the PHYs have sent everything
and the uplink has carried no frame for 30 us. The model then decides every
receive frame, and the harness reads the 64 receive counters (0x0040 to 0x007F)
in one SPI burst and compares each with the model's count. A test with no receive
traffic expects them all at zero. The model works in this order:

1. The MAC rules of the specification give each frame its kind (error, runt,
   giant, bad FCS or good) from the bytes on the pins.
2. A frame being received when its port's rx_clk reset or the up_clk reset
   begins, or started during an up_clk reset, is a reset drop. A frame sent
   entirely while its port's rx_clk domain is held is seen by no MAC and counted
   nowhere. A frame cut by its stopped RXC is a reset drop, and each stop of more
   than 1 us is one clock loss.
3. Each uplink frame is matched by its bytes to the earliest unmatched good frame
   of one port, so frames leave each port in order. An uplink frame that matches
   none, or repeats one, is an error.
4. The receive FIFO of each port is rebuilt from the receive pin times and the
   uplink word times, and each good frame either fits or overflows.
5. Every frame predicted to be forwarded must have been matched whole, and no
   other frame may be. The frame in progress on the uplink when the up_clk
   reset begins must be cut, and only that one.
6. At each decision of the merge after training, the uplink must hold the frame
   of the first port after the last one served whose frame was surely whole,
   or a block when none was. Decisions within the timing bounds below are left
   open and counted.

The model's timing bounds cover what the pins do not show. A prediction that
depends on where inside a bound an event fell is an error that asks for more
margin in the stimulus, never a pass.

===================================================  ======================
Bound                                                Range
===================================================  ======================
Uplink word read as the MAC sees it, against the     -100 to +300 ns
last byte of the word written on the receive pins
Words the read side holds ahead of the merge         0 to 8
FIFO size at which a word finds it full              1,023 or 1,024 words
Last frame byte on the pins to frame whole at the    20 to 400 ns
merge
Merge decision to the first word on the pins         0 to 150 ns
Reset register write to the rx_clk reset, at either  -50 to +150 ns
edge; up_rst to the receive side's view of it
Receive clock stop counted as a loss                 over 1 us, none under
                                                     0.5 us
Frame start after a released reset                   200 ns of margin
===================================================  ======================

The eight-word read-ahead comes from the read side showing the first word of a
waiting frame at once. The specification does not give its depth.

``+UPLINK_BAD_INPUT=byte`` flips a byte of the first good frame before the
uplink frames are matched, and ``+UPLINK_BAD_INPUT=count`` adds one to the
predicted forwarded count of port 0. Either must make every receive test fail.
``+UPLINK_MODEL_VERBOSE`` prints each FIFO decision with the room left at read
delays from -100 to +400 ns.

Receive tests
~~~~~~~~~~~~~

================  ================================================================
Test              Stimulus and checks
================  ================================================================
rx_uplink_basic   twelve good frames of 64 to 1,518 bytes on each port, with short
                  preambles on some, the ports from -80 to +81 ppm at 30% of line
                  rate; all forwarded
rx_errors         bad FCS, runts, giants, RX_ER in the preamble, in mid-frame and
                  on the last byte, no SFD, a broken preamble, precedence between
                  the kinds, and false carrier; each counted as its kind, none
                  forwarded, the good frames between them forwarded
rx_clock_stop     port 3's RXC stopped for 10 us, 700 bytes into a maximum frame,
                  while the other ports send; STATUS shows the clock absent and
                  present again, one clock loss and one reset drop, and the port's
                  later frames forwarded
r6_three_ports    ten aligned maximum frames back to back on ports 0, 3 and 6;
                  none lost, uplink load 62%
r6_eight_ports    three aligned maximum frames on every port, none lost, then
                  fourteen at 96% of line rate, each drop predicted
rx_uplink_resets  an rx_clk reset of port 2 while its next frame arrives and a
                  whole frame waits, with a frame sent while it is held; an
                  up_clk reset while the merge sends and every port receives, and
                  short frames started during it; what is forwarded, cut, refused
                  and counted, and the order after training
drift_rx          fifty frames of 64 to 1,000 bytes on each port with the PHYs at
                  +60 to -59 ppm, together with the ingress traffic of drift
================  ================================================================

Not covered: a frame whose RX_DV rises in the first rx_clk cycle after a reset
ends (the receive frames keep 200 ns from every reset edge), a preamble longer
than seven bytes, a frame that is not good around an up_clk reset (the MAC rules
do not order a refusal against the kinds), and overflows at the full line rate
of all eight ports, whose decisions drift across the read delay.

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

Line coverage gate
------------------

Every test runs with Verilator line coverage, and ``make sim`` merges the files of
all tests of the test list. It fails when fewer than 90% of the lines of the RTL
of rtl/files.f are hit (the make variable COVERAGE_MIN), or when a test of the
list left no coverage file. The report ends in a line such as
``Gate: 95.5% of RTL lines against the required 90.0%: PASS``, which the CI suite
counts as the check sim:coverage.

A failing test writes its coverage as well. The main loop that Verilator generates
writes the file only after the final blocks and then always returns 0, so the
harness's final block calls ``exit_with_coverage`` (tb/sim_exit.cpp), which writes
the file named by ``+verilator+coverage+file+`` and exits with status 1. A test
that crashes or is stopped at its time-out leaves no file, and the gate names it.

Netlist smoke test
------------------

``make netlist-smoke`` runs the test smoke on the synthesized netlist of the whole
card, in the same harness and against the same reference model as on the RTL. It
passes only on the test's own PASS line and a zero exit, as every top-level test
does. It is part of ``make release`` and not of ``make test``, because it takes far
more than five minutes on top of synthesis (see Run time below).

The netlist
~~~~~~~~~~~

The card's own netlist has the one-second PPS period, and its timebase would need
over two seconds of simulated time to lock. The stage netlist-synth therefore runs
scripts/synth.tcl again, unchanged, with the testbench's two top-level parameters
(PPS_PERIOD_TS 15,360 and TRAINING_CYCLES 1,500, read from tb/tb_top.sv) given
to read_slang. Only the logic sized by those two numbers changes:

================  ==================  ==================
Cell              Card (make synth)   Netlist smoke
================  ==================  ==================
LUT4              40,729              40,746
CCU2C             6,033               6,008
TRELLIS_DPR16X4   2,399               2,399
TRELLIS_FF        36,989              36,926
DP16KD            149                 149
I/O and clock     as listed below     the same
================  ==================  ==================

scripts/write_netlist.tcl reads the JSON netlist, renames its top to
fh_top_netlist and writes it with ``write_verilog -noattr``. Synthesis, writing,
the Verilator build and the run are stages of their own, each redone only when
its inputs change.

Cell models
~~~~~~~~~~~

The logic cells are simulated with the models of the installed yosys, read from
``yosys-config --datdir`` where they lie. Where yosys has no model that can be
simulated, the project's own model in sim/ecp5 is used:

===========================================  ===============================================
Cells                                        Model
===========================================  ===============================================
LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4     yosys, ecp5/common_sim.vh and ecp5/ccu2c_sim.vh
$_TBUF_ (drivers of mdio and spi_miso)       yosys, simcells.v
DP16KD (149)                                 sim/ecp5/DP16KD.sv
EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF,   sim/ecp5, the models of the RTL run
DELAYF, DELAYG, IDDRX1F, IDDRX2F, ODDRX1F,
ODDRX2F
===========================================  ===============================================

The yosys cell library declares DP16KD in ecp5/cells_sim.v as a black box with
parameters and no behaviour, so its outputs would never be driven, and the I/O and
clock cells exist only as black boxes in ecp5/cells_bb.v. The harness therefore
reads common_sim.vh and ccu2c_sim.vh, which cells_sim.v includes, rather than
cells_sim.v itself, whose DP16KD would clash with ours. Verilator ignores the
specify blocks of the yosys models, so the netlist runs with zero cell delay, like
the RTL.

sim/ecp5/DP16KD.sv covers what yosys places: no output register, widths of 1 to
18 bits with byte enables at 18, the 36-bit pseudo dual-port mode (written on port
A, read on port B, used by 11 of the 149 blocks), the NORMAL, WRITETHROUGH and
READBEFOREWRITE write modes, synchronous and asynchronous output reset, chip
select and INITVAL. Any other setting, and two different widths below nine bits,
stop the simulation. The first netlist run stopped that way on the 36-bit blocks,
which the model did not cover yet. A read on one port of a word that the other
port writes at the same edge returns the old word. The dp16kd checks of the
primitive testbench (tests/prim) cover the INITVAL layout, byte enables, write
modes, the 36-bit mode, clock enable and reset, and were seen to fail on a model
whose WRITETHROUGH port returned the old word and on one with the INITVAL rows 18
bits apart instead of 20.

Hierarchy the netlist has lost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The harness reads these signals inside the design. The netlist keeps none of them
under that name, and synthesis removes the trace outputs, since nothing on the
card reads them:

=============================================  ================================================
Signal                                         Used for
=============================================  ================================================
u_clock_reset.core_clk                         the clock of every trace
u_timebase.cycle_count                         cycle zero of every check
u_timebase.trace_pps, boundary, symbol         model.pps_seen and model.boundary_seen, and the
                                               target symbol of each smoke frame
u_parser.trace_decision and its fields         model.decision_seen
u_ingress.link_up, trace_lane_tap              model.link_seen, and the log
g_port[p].u_shaper.trace_grant, trace_late     model.grant_seen and model.late_seen
and their fields
u_clock_reset.up_rst                           the uplink monitor's training window after an
                                               up_clk reset, and the receive model
=============================================  ================================================

The watchers that other tests add to the harness (t1_late_heads, t3_credit_write,
t4_reset_grant, reset_core) read more of the design, but take no part in smoke.

Built with the define NETLIST (Verilator's ``-DNETLIST``), tb_top puts the netlist
on the pins and a copy of the RTL, fed from the same input pins, in place of dut.
The signals above come from the copy. Every pin model, the LVDS source and sink,
the PHYs, the SPI host and the PPS source, works on the netlist's pins. From core
cycle zero on, each of the netlist's 62 output bits (spi_miso only while spi_cs_n
is low) is compared with the copy's 1 ps after every change of either side, and
one difference fails the test. The 1 ps lets the two sides settle in different
delta cycles of one time step. Before cycle zero the netlist's flops hold their
reset values, as on the device, while the RTL's hold zero until their reset
reaches them, so the outputs during power-on reset are not compared.

So the netlist run makes these checks of the RTL smoke run on the netlist itself:
every frame's bytes, order, TX_ER, window, start time and latency against the
model (the PHY models capture the netlist's TXD), every counter that the model
predicts (read over the netlist's SPI), and the training blocks on its uplink. It
does not check the admission decisions, grants, late drops, boundaries and PPS
pulses of the netlist directly. The model checks them on the copy's traces, and
the netlist is held to them through its pins, which must match the copy's at
every change. A difference inside the netlist that never reaches a pin during the
test is not seen, as in any simulation.

Planted netlist faults
~~~~~~~~~~~~~~~~~~~~~~

``make netlist-smoke NETLIST_FAULT=lut`` inverts the truth table of the first LUT,
by name, that feeds the line byte register of port 0's transmit MAC, and
``NETLIST_FAULT=output`` ties rgmii_txd[0] low. Each builds in a folder of its own
(build/netlist-fault-lut and so on) and must make the run fail.

=====================  ==========================================================
Netlist                Result of make netlist-smoke
=====================  ==========================================================
as synthesized         PASS. The model checked 10 frames, 10 grants, 10
                       decisions, 61 boundaries and 31 counters with no error,
                       and every output pin change matched the RTL copy.
NETLIST_FAULT=lut      not yet seen to fail: the netlist is written (INIT
                       16'b1111111110101000 of the LUT becomes
                       16'b0000000001010111) and built, and its run has not
                       finished
NETLIST_FAULT=output   written and checked in the netlist text (rgmii_txd[0]
                       tied to 1'h0), not built or run
=====================  ==========================================================

Run time
~~~~~~~~

Icarus Verilog 13 was tried first on a bench that held the netlist alone with
free-running input clocks. Its elaboration of the netlist had not finished after
35 minutes and was stopped, so the run uses Verilator. The Verilator build holds
the netlist and the RTL copy, and its C++ is compiled at -O1, because at -O3 g++
took about eight minutes for each of the hundred or so 1 MB files of netlist
evaluation code on the loaded machine.

==========================================  =====================================
Step                                        Time on the shared machine (load 30)
==========================================  =====================================
netlist-synth (scripts/synth.tcl)           about 11 minutes, as make synth
netlist-write                               10 s
netlist-build, Verilator                    about 8 minutes
netlist-build, g++ at -O1                   about 14 minutes with 8 jobs
netlist-run                                 589 s for 1.04 ms of simulated time
==========================================  =====================================

Together this is far above the five minutes that make test could take on top of
synthesis, so the run stays in make release.

Planted faults
--------------

CI plants faults in copies of the design and of its flow, and fails unless the
check named for each one fails on it. The faults are the rows of
tests/faults/table.csv:

==========  ==================================================================
Column      Content
==========  ==================================================================
id          F001, F002 and so on, never reused
seed        the seed of the draw that added the row
file        the file that holds the line
module      the enclosing module of an RTL line
block       the enclosing always, if, for, case and begin lines, innermost last
line        the line's code, comment removed and white space collapsed
operator    one of the operators below
before      text of the line that the fault replaces, found exactly once in it
after       the text put in its place
check       the check that must fail on the fault
status      active, or equivalent when the fault was shown to change nothing
note        the reason for an equivalent fault
==========  ==================================================================

``python3 scripts/plant_faults.py draw --seed S --rtl N --flow M`` appends N rows
drawn from the RTL and M from the LPF, scripts/synth.tcl and the nextpnr call of
scripts/full_run.sh. It picks lines at random among those that an operator applies
to, and for each line one of its operators:

======================  ============================================================
Operator                Fault
======================  ============================================================
inverted_condition      ``if (c)`` becomes ``if (!(c))``
off_by_one              a constant outside a bit range goes one up or down
swapped_operands        the operands of ``-``, ``<``, ``<=``, ``>``, ``>=`` or the two
                        arms of ``?:`` change places
stuck_enable            a strobe, valid or enable is tied to ``'0`` or ``'1`` where it
                        is assigned or connected
changed_comparison      ``<`` and ``<=`` swap, and so do ``>`` and ``>=``
changed_frequency       a FREQUENCY constraint is scaled by 0.8 or 1.25
changed_io_standard     LVCMOS25 becomes LVCMOS33, LVDS becomes LVCMOS25
moved_pin               a LOCATE moves to an unused ball of the same bank
changed_device          ``--85k``, ``--package CABGA381`` or ``--speed 8`` of nextpnr
                        is changed
dropped_option          ``-nowidelut``, ``hierarchy -check`` or nextpnr's ``--lpf``
                        is removed
======================  ============================================================

A line of a file that has a unit testbench is drawn three times as often as any
other RTL line, because its fault is checked by a unit build rather than a build
of the whole top level. A fault that Verilator cannot elaborate is not added. Each
row gets the cheapest check expected to catch it: the unit testbench that lists
its file (unit:<name>), otherwise one short top-level test (sim:smoke, or
sim:resets_rx and sim:resets_up for the receive ports and the uplink), and the pin
check (pins) for constraints and flow settings.

A row finds its line again by the line's code within its module, and by the
enclosing blocks only when that code occurs more than once, so edits elsewhere in
the file do not move it. A row whose line is no longer found exactly once fails
the run. When its line is renamed, moved or rewritten, the row's line, before and
after are changed so that the same fault follows it. A row leaves the table only
when its fault no longer builds or its logic is deleted, and later draws only add
rows. A fault shown to be equivalent stays, with status equivalent and the reason,
and another row is drawn in its place. A fault that survives its check and is not
equivalent shows a hole in the checks. A test that catches it is then written from
the specification and named in the row's check, with the reason in its note. F005
is such a row: smoke let a wrong credit debit through, and credit_debit catches it.

``make faults`` applies each row to a copy of the repository in a temporary
folder and runs the row's check there. It fails when an active row's check
passes, when a row's line is not found, when a fault no longer builds, or when a
row's check is a known miss. Each check also runs once on an unchanged copy and
must pass there. In ``make test`` these reference runs are left out, because the
suite's own stages run the same checks on the same design, and each row is
counted as a check of its own (faults:F001 and so on). The logs are in
build/faults.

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
