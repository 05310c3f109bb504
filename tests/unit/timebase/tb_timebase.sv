`timescale 1ns/1ps

// Unit testbench of timebase at the real PPS period

// verilator coverage_off
module tb_timebase;
  import fh_pkg::*;

  localparam longint PERIOD   = 93_750_000;
  localparam longint WINDOW   = PERIOD / 8192;
  localparam longint FRAME_TS = 307_200;
  localparam longint HALF_TS  = 15_360;
  localparam longint WRAP_TS  = 256 * FRAME_TS;
  localparam int     POSITION = 20_000;
  localparam int     LOADED   = 37;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;

  initial forever begin
    #5 core_clk = 1'b1;
    #5 core_clk = 1'b0;
  end

  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic next_cycle();
    @(posedge core_clk);
    #1;
  endtask

  // Waits are delays rather than a loop of edges, which keeps the run fast
  task automatic wait_until(input longint target);
    if (cycle < target)
      #((target - cycle) * 10);
  endtask

  // design under test
  logic        pps_in = 1'b0;
  logic        cfg_write = 1'b0;
  logic        cfg_read = 1'b0;
  logic [15:0] cfg_address = '0;
  logic [31:0] cfg_data = '0;
  logic [31:0] read_data;
  logic [1:0]  numerology = 2'd3;
  logic        boundary;
  logic [18:0] symbol;
  logic [15:0] boundary_time;
  logic        hold, admit, entry_clear, pps_locked;
  logic [31:0] cycle_count;
  logic [3:0]  count_pps_glitch, count_holdover;
  logic        trace_pps, trace_pps_valid, trace_step;
  logic [1:0]  numerology_active;

  timebase #(.PPS_PERIOD_TS(30_720_000)) u_timebase (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .pps_in          (pps_in),
    .cfg_write       (cfg_write),
    .cfg_read        (cfg_read),
    .cfg_address     (cfg_address),
    .cfg_data        (cfg_data),
    .read_data       (read_data),
    .numerology      (numerology),
    .admit_enable    (1'b1),
    .link_up         (1'b1),
    .boundary        (boundary),
    .symbol          (symbol),
    .numerology_active(numerology_active),
    .boundary_time   (boundary_time),
    .hold            (hold),
    .admit           (admit),
    .entry_clear     (entry_clear),
    .pps_locked      (pps_locked),
    .cycle_count     (cycle_count),
    .count_pps_glitch(count_pps_glitch),
    .count_holdover  (count_holdover),
    .trace_pps       (trace_pps),
    .trace_pps_valid (trace_pps_valid),
    .trace_step      (trace_step)
  );

  int    errors = 0;
  string first_failure = "";

  function automatic void fail(input string text);
    if (errors == 0)
      first_failure = $sformatf("cycle %0d: %s", cycle, text);
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
    if (errors == 50) begin
      $display("TEST unit_timebase FAIL %0d errors, first at %s", errors, first_failure);
      $fatal(1);
    end
  endfunction

  // Symbol grid in Ts
  function automatic longint symbol_ts(input int mu);
    return 2192 >> mu;
  endfunction

  function automatic longint first_ts(input int mu);
    return (2192 >> mu) + 16;
  endfunction

  // first symbol start after Ts position ts
  function automatic longint next_start(input longint ts, input int mu);
    longint in_half = ts % HALF_TS;
    longint base = ts - in_half;
    longint start;
    if (in_half < first_ts(mu))
      return base + first_ts(mu);
    start = base + first_ts(mu) + ((in_half - first_ts(mu)) / symbol_ts(mu) + 1) * symbol_ts(mu);
    return start >= base + HALF_TS ? base + HALF_TS : start;
  endfunction

  // S = ((frameId * 10 + subframeId) * 2^mu + slotId) * 14 + symbolId
  function automatic longint symbol_number(input longint ts, input int mu);
    longint wrapped = ts % WRAP_TS;
    longint frame = wrapped / FRAME_TS;
    longint in_frame = wrapped % FRAME_TS;
    longint subframe = in_frame / 30_720;
    longint half = (in_frame % 30_720) / HALF_TS;
    longint in_half = in_frame % HALF_TS;
    longint index = in_half < first_ts(mu) ? 0 : 1 + (in_half - first_ts(mu)) / symbol_ts(mu);
    return (frame * 10 + subframe) * 14 * (1 << mu) + half * 7 * (1 << mu) + index;
  endfunction

  // Ts n after the anchor advances in cycle anchor + ceil(n * 3125 / 1024)
  function automatic longint advance_cycle(input longint anchor, input longint n);
    return anchor + (n * 3125 + 1023) / 1024;
  endfunction

  // Ts advances made by cycle c after the anchor
  function automatic longint advances_by(input longint anchor, input longint c);
    return ((c - anchor) * 1024) / 3125;
  endfunction

  // reference timebase
  bit     model_live = 1'b0;
  longint anchor_cycle = 0;
  longint anchor_ts = 0;
  longint offset = 0;
  bit     offset_known = 1'b0;
  longint blank_until = 0;
  int     mu_now = 3;
  int     mu_next = 3;
  longint expect_ts = 0;
  longint expect_cycle = 0;
  longint expect_symbol = 0;
  longint boundaries_checked = 0;
  longint checked_by_mu [4];
  longint last_boundary = 0;
  longint last_symbol = 0;

  function automatic void plan_next(input longint after_ts);
    expect_ts = next_start(after_ts, mu_now);
    if (expect_ts % HALF_TS == 0)
      mu_now = mu_next;
    expect_symbol = symbol_number(expect_ts, mu_now);
    expect_cycle = advance_cycle(anchor_cycle, expect_ts - anchor_ts) + offset;
  endfunction

  // Re-anchor at a stepping pulse: the position at the seen cycle is 'position'
  function automatic void anchor_at(input longint seen, input longint position);
    anchor_cycle = seen;
    anchor_ts    = position;
    blank_until  = seen + 64 + 8;
    model_live   = 1'b1;
    plan_next(position);
  endfunction

  // position of the reference timebase at cycle c
  function automatic longint model_ts(input longint c);
    return anchor_ts + advances_by(anchor_cycle + offset, c);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (boundary_time !== 16'(cycle_count) && boundary)
        fail($sformatf("boundary_time %0d is not the cycle counter %0d", boundary_time, cycle_count[15:0]));

      // a boundary due but not seen
      while (model_live && offset_known && cycle > expect_cycle) begin
        if (expect_cycle > blank_until)
          fail($sformatf("boundary of symbol %0d (Ts %0d, mu %0d) missing at cycle %0d", expect_symbol,
                         expect_ts % FRAME_TS, mu_now, expect_cycle));
        plan_next(expect_ts);
      end

      if (boundary) begin
        if (model_live && !offset_known && cycle > blank_until) begin
          // The design's fixed delay from the seen pulse to the strobe is taken
          // from the first boundary after the first step, then held for the run.
          while (advance_cycle(anchor_cycle, expect_ts - anchor_ts) + 8 < cycle)
            plan_next(expect_ts);
          offset = cycle - advance_cycle(anchor_cycle, expect_ts - anchor_ts);
          offset_known = 1'b1;
          expect_cycle += offset;
          $display("timebase: strobe %0d cycles after the Ts advance counted from the seen pulse", offset);
          if (offset < 0 || offset > 6)
            fail($sformatf("boundary %0d cycles from the seen pulse's grid", offset));
        end
        if (model_live && offset_known) begin
          if (cycle != expect_cycle || symbol !== 19'(expect_symbol)) begin
            if (!(cycle <= blank_until))
              fail($sformatf("boundary at cycle %0d symbol %0d, expected cycle %0d symbol %0d (Ts %0d of frame %0d, mu %0d)",
                             cycle, symbol, expect_cycle, expect_symbol, expect_ts % FRAME_TS,
                             (expect_ts % WRAP_TS) / FRAME_TS, mu_now));
          end else begin
            boundaries_checked++;
            checked_by_mu[mu_now]++;
          end
          if (cycle == expect_cycle)
            plan_next(expect_ts);
        end
        last_boundary = cycle;
        last_symbol = symbol;
      end
    end
  end

  // PPS pins and counters
  longint glitches = 0;
  longint holdovers = 0;
  longint seen_pulses [$];
  longint seen_valid [$];

  always @(posedge core_clk) begin
    if (!core_rst) begin
      glitches  += count_pps_glitch;
      holdovers += count_holdover;
      if (trace_pps)
        seen_pulses.push_back(cycle);
      if (trace_pps_valid)
        seen_valid.push_back(cycle);
    end
  end

  // A pulse rises at 'start' and stays high for 20,000 cycles
  task automatic pulse_at(input longint start);
    wait_until(start);
    pps_in = 1'b1;
    fork
      begin
        wait_until(start + 20_000);
        pps_in = 1'b0;
      end
    join_none
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    cfg_write   = 1'b1;
    cfg_address = address;
    cfg_data    = data;
    next_cycle();
    cfg_write = 1'b0;
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data);
    cfg_read    = 1'b1;
    cfg_address = address;
    next_cycle();
    cfg_read = 1'b0;
    next_cycle();
    data = read_data;
  endtask

  // frame number of the timebase, read from its symbol number
  function automatic int frame_now();
    return int'(symbol) / (140 * (1 << mu_now));
  endfunction

  // Check the frame of a valid pulse once the symbol counters have settled
  task automatic check_frame(input longint seen, input int expected, input string label);
    int frame;
    wait_until(seen + 200);
    frame = frame_now();
    $display("timebase: pulse at cycle %0d (%s) falls in frame %0d, expected %0d", seen, label, frame, expected);
    if (frame != expected)
      fail($sformatf("pulse %s in frame %0d, expected %0d", label, frame, expected));
    if (model_live && offset_known && ((model_ts(seen + 200) % WRAP_TS) / FRAME_TS) != expected)
      fail($sformatf("reference places pulse %s in frame %0d", label, (model_ts(seen + 200) % WRAP_TS) / FRAME_TS));
  endtask

  // Numerology changes in mid half subframe, applied from the next half subframe
  task automatic change_numerology(input int mu);
    longint start = cycle;
    while (!(cycle > start && cycle == last_boundary + 1
             && (last_symbol % (7 * (1 << mu_now))) == 2))
      next_cycle();
    numerology = 2'(mu);
    mu_next = mu;
  endtask

  initial begin
    longint first;
    longint shift;
    longint seen;
    longint relock;
    longint lost;
    longint ts_at;
    longint nearest;
    logic [31:0] value;

    for (int mu = 0; mu < 4; mu++)
      checked_by_mu[mu] = 0;
    repeat (5) next_cycle();
    core_rst = 1'b0;
    next_cycle();

    host_write(ADDR_PPS_POSITION, POSITION);
    host_write(ADDR_FRAME_LOAD, 32'h100 | LOADED);
    host_read(ADDR_PPS_POSITION, value);
    if (value !== POSITION)
      fail($sformatf("PPS_POSITION reads %h", value));

    // Acquire, then step with the frame load at the second pulse
    first = 200_000;
    pulse_at(first);
    if (pps_locked)
      fail("locked on the first pulse");
    pulse_at(first + PERIOD);
    wait_until(first + PERIOD + 3);
    seen = first + PERIOD + 3;
    anchor_at(seen, longint'(LOADED) * FRAME_TS + POSITION);
    wait_until(seen + 10);
    if (!pps_locked)
      fail("not locked after the second pulse");
    host_read(ADDR_FRAME_LOAD, value);
    if (value !== LOADED)
      fail($sformatf("FRAME_LOAD reads %h after the load, expected the arm bit clear", value));
    check_frame(seen, LOADED, "with the load");
    wait_until(seen + 20_000);
    if (hold)
      fail("hold still high well after lock");

    // One pulse a second, a glitch, and numerology changes in between
    for (int second = 2; second <= 4; second++) begin
      change_numerology((second + 1) % 4);
      if (second == 2)
        pulse_at(first + PERIOD + PERIOD / 2);
      change_numerology((second + 2) % 4);
      pulse_at(first + second * PERIOD);
      check_frame(first + second * PERIOD + 3, (LOADED + 100 * (second - 1)) % 256,
                  $sformatf("%0d s after the load", second - 1));
    end

    // Outage: the lock drops at P + W after the last valid pulse
    lost = first + 4 * PERIOD + 3 + PERIOD + WINDOW;
    wait_until(lost - 50);
    if (!pps_locked || hold)
      fail("lost lock before P + W");
    wait_until(lost + 50);
    if (pps_locked || !hold)
      fail("still locked 50 cycles after P + W with no pulse");
    change_numerology(0);

    // Relock on pulses 610,352 cycles (200,000 Ts) late on the old grid, so
    // the nearest matching position is in the next frame
    shift = 610_352;
    pulse_at(first + 5 * PERIOD + shift);
    wait_until(first + 5 * PERIOD + shift + 10);
    if (pps_locked)
      fail("locked on the first pulse after the outage");
    pulse_at(first + 6 * PERIOD + shift);
    relock = first + 6 * PERIOD + shift + 3;
    wait_until(relock);
    ts_at = model_ts(relock);
    nearest = ts_at - ((ts_at - POSITION + FRAME_TS / 2) % FRAME_TS - FRAME_TS / 2);
    $display("timebase: holdover position at the relock pulse is Ts %0d of frame %0d, nearest match Ts %0d of frame %0d",
             ts_at % FRAME_TS, (ts_at % WRAP_TS) / FRAME_TS, nearest % FRAME_TS, (nearest % WRAP_TS) / FRAME_TS);
    anchor_at(relock, nearest);
    wait_until(relock + 10);
    if (!pps_locked)
      fail("not locked at the second pulse after the outage");
    if (!hold)
      fail("hold fell before the first boundary after relock");
    check_frame(relock, (LOADED + 501) % 256, "5 s after the load and 6.5 ms late, after the outage");

    // Admission resumes at the first boundary after relock
    while (last_boundary <= relock) begin
      if (!hold && !boundary)
        fail("hold fell before the first boundary after relock");
      next_cycle();
    end
    wait_until(last_boundary + 2);
    if (hold)
      fail($sformatf("hold still high after the first boundary after relock (cycle %0d)", last_boundary));
    wait_until(relock + 300_000);

    if (glitches != 1)
      fail($sformatf("%0d PPS glitches counted, expected 1", glitches));
    if (holdovers != 1)
      fail($sformatf("%0d holdover entries counted, expected 1", holdovers));
    if (seen_valid.size() != 5)
      fail($sformatf("%0d valid pulses traced, expected 5", seen_valid.size()));
    if (seen_pulses.size() != 8)
      fail($sformatf("%0d pulses traced, expected 8", seen_pulses.size()));
    for (int mu = 0; mu < 4; mu++)
      if (checked_by_mu[mu] < 1000)
        fail($sformatf("only %0d boundaries checked at numerology %0d", checked_by_mu[mu], mu));

    $display("timebase: %0d boundaries checked (%0d, %0d, %0d, %0d at numerology 0 to 3) over %0d cycles",
             boundaries_checked, checked_by_mu[0], checked_by_mu[1], checked_by_mu[2], checked_by_mu[3], cycle);
    if (errors == 0) begin
      $display("TEST unit_timebase PASS");
      $finish;
    end else begin
      $display("TEST unit_timebase FAIL %0d errors, first at %s", errors, first_failure);
      $fatal(1);
    end
  end

endmodule
