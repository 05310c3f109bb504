`timescale 1ns/1ps

// Unit testbench of event_transfer: an in_clk reset whose clears of the runt and
// bad block sources land either side of one in_clk edge

// The in_clk totals, which power-on reset alone clears
`define EVENT_TOTAL(kind) u_events.total[kind]

// verilator coverage_off
module tb_event_reset_skew;

  localparam realtime CORE_HALF = 5.3333;
  localparam realtime IN_HALF   = 3.333;

  // The clears that come first land this long before the aimed in_clk edge and
  // the rest this long after it.
  localparam realtime SKEW = 0.2;

  localparam int HOLD_CYCLES = 40;

  // Source flops as ingress_logic has them: the framer's 2-bit runt count, its
  // bad block flag and the trainer's link_up.
  localparam int RUNT_LOW  = 0;
  localparam int RUNT_HIGH = 1;
  localparam int BAD_BLOCK = 2;
  localparam int LINK_UP   = 3;

  // One copy of the unit for each placement of the four clears, all with the same
  // stimulus. Bit n of a mask is set when source n is cleared before the edge.
  localparam int UNITS = 4;
  localparam logic [3:0] EARLY_CLEARS [UNITS] = '{4'b0000, 4'b1111, 4'b0101, 4'b1010};
  string unit_name [UNITS] = '{"all after", "all before", "runt bit 0 and bad_block first",
                               "runt bit 1 and link_up first"};

  logic core_clk = 1'b0;
  logic in_clk = 1'b0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;
  initial forever #(IN_HALF) in_clk = ~in_clk;

  logic core_rst = 1'b1;

  int    errors = 0;
  string first_failure = "";

  function automatic void fail(input string text);
    if (errors == 0)
      first_failure = $sformatf("%0t: %s", $realtime, text);
    if (errors < 20)
      $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endfunction

  // sources
  logic [3:0] stimulus = '0;
  logic [3:0] clear [UNITS];
  logic [3:0] source [UNITS];

  initial foreach (clear[unit]) clear[unit] = 4'b1111;

  longint real_runts [UNITS];
  longint real_bad   [UNITS];
  longint seen_runts [UNITS];
  longint seen_bad   [UNITS];
  logic [7:0] runt_total [UNITS];
  logic [7:0] bad_total  [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    for (genvar index = 0; index < 4; index++) begin : g_source
      logic flop;

      always @(posedge in_clk or posedge clear[unit][index]) begin
        if (clear[unit][index]) flop <= 1'b0;
        else                    flop <= stimulus[index];
      end

      assign source[unit][index] = flop;
    end

    logic [1:0] runt_events;
    logic       bad_block_event;
    logic [3:0] count_runt;
    logic [3:0] count_bad_block;

    assign runt_events     = source[unit][RUNT_HIGH:RUNT_LOW];
    assign bad_block_event = source[unit][BAD_BLOCK] && source[unit][LINK_UP];

    /* verilator lint_off PINCONNECTEMPTY */
    event_transfer u_events (
      .in_clk          (in_clk),
      .core_clk        (core_clk),
      .core_rst        (core_rst),
      .runt_events     (runt_events),
      .giant_event     (1'b0),
      .overflow_event  (1'b0),
      .bad_block       (source[unit][BAD_BLOCK]),
      .link_up_in      (source[unit][LINK_UP]),
      .count_runt      (count_runt),
      .count_giant     (),
      .count_overflow  (),
      .count_bad_block (count_bad_block)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign runt_total[unit] = `EVENT_TOTAL(0);
    assign bad_total[unit]  = `EVENT_TOTAL(3);

    // events as the unit's inputs present them just before each in_clk edge
    always @(negedge in_clk) begin
      #(IN_HALF - 0.1);
      if (core_rst) begin
        real_runts[unit] = 0;
        real_bad[unit]   = 0;
      end else begin
        real_runts[unit] += longint'(runt_events);
        real_bad[unit]   += longint'(bad_block_event);
      end
    end

    always @(posedge core_clk) begin
      if (core_rst) begin
        seen_runts[unit] = 0;
        seen_bad[unit]   = 0;
      end else begin
        seen_runts[unit] += longint'(count_runt);
        seen_bad[unit]   += longint'(count_bad_block);
      end
    end
  end

  // Cases: the totals before the aimed edge and the events pending at it. Totals
  // of all ones make the add carry through every bit.
  typedef struct {
    int runts;
    int pending_runts;
    int bad;
    bit pending_bad;
  } trial_t;

  trial_t trials [] = '{
    '{'h0F, 1, 'h07, 1'b1},
    '{'h7F, 1, 'hFF, 1'b1},
    '{'hFF, 1, 'h7F, 1'b1},
    '{'h0E, 2, 'h3F, 1'b1},
    '{'hFE, 2, 'h1F, 1'b1},
    '{'h3E, 2, 'h0F, 1'b1},
    '{'h01, 1, 'h03, 1'b1},
    '{'h02, 2, 'h01, 1'b1},
    '{'h0E, 1, 'h0E, 1'b1},
    '{'h10, 2, 'h20, 1'b1},
    '{'h0F, 0, 'h0F, 1'b0},
    '{'hFF, 0, 'hFF, 1'b0}
  };

  // Bring the totals to the case's values, one runt pair and one bad block a
  // cycle at most, with link_up high. The stimulus changes at the falling edge
  // to keep it clear of the source flops' edge.
  task automatic preload(input int runts, input int bad);
    while (runts > 0 || bad > 0) begin
      @(negedge in_clk);
      stimulus[RUNT_HIGH:RUNT_LOW] = 2'(runts >= 2 ? 2 : runts);
      stimulus[BAD_BLOCK]          = bad > 0;
      stimulus[LINK_UP]            = 1'b1;
      runts -= runts >= 2 ? 2 : runts;
      if (bad > 0) bad--;
    end
    @(negedge in_clk);
    stimulus = 4'b1000;
    repeat (20) @(negedge in_clk);
  endtask

  task automatic set_clears(input bit early);
    foreach (clear[unit])
      for (int index = 0; index < 4; index++)
        if (EARLY_CLEARS[unit][index] == early) clear[unit][index] = 1'b1;
  endtask

  int tears [UNITS];

  initial begin
    trial_t trial;
    int apart;
    logic [7:0] runts_after [UNITS];
    logic [7:0] bad_after [UNITS];

    foreach (trials[number]) begin
      trial = trials[number];

      // power-on reset, then the in_clk domain's release
      core_rst = 1'b1;
      stimulus = '0;
      repeat (4) @(posedge core_clk);
      core_rst = 1'b0;
      repeat (4) @(posedge core_clk);
      @(negedge in_clk);
      foreach (clear[unit]) clear[unit] = '0;

      preload(trial.runts, trial.bad);

      // events loaded at the edge before the aimed one, nothing after
      stimulus[RUNT_HIGH:RUNT_LOW] = 2'(trial.pending_runts);
      stimulus[BAD_BLOCK]          = trial.pending_bad;
      @(negedge in_clk);
      stimulus[RUNT_HIGH:RUNT_LOW] = 2'd0;
      stimulus[BAD_BLOCK]          = 1'b0;
      #(IN_HALF - SKEW);
      set_clears(1'b1);
      @(posedge in_clk);
      #(SKEW);
      set_clears(1'b0);
      #0.1;
      foreach (runts_after[unit]) begin
        runts_after[unit] = runt_total[unit];
        bad_after[unit]   = bad_total[unit];
      end

      // Every total must load the same with the clears on either side of the edge,
      // or up to one bit apart, since otherwise its bits can load apart.
      for (int unit = 1; unit < UNITS; unit++) begin
        apart = $countones(runts_after[unit] ^ runts_after[0]);
        if (apart > 1) begin
          tears[unit]++;
          fail($sformatf("runt total %02h + %0d: %s loads %02h, all after loads %02h, %0d bits apart",
                         trial.runts, trial.pending_runts, unit_name[unit], runts_after[unit],
                         runts_after[0], apart));
        end
        apart = $countones(bad_after[unit] ^ bad_after[0]);
        if (apart > 1) begin
          tears[unit]++;
          fail($sformatf("bad block total %02h + %0d: %s loads %02h, all after loads %02h, %0d bits apart",
                         trial.bad, trial.pending_bad, unit_name[unit], bad_after[unit], bad_after[0], apart));
        end
      end

      // The core side gets exactly the events that each unit's inputs presented.
      repeat (HOLD_CYCLES) @(posedge core_clk);
      foreach (seen_runts[unit]) begin
        if (seen_runts[unit] != real_runts[unit])
          fail($sformatf("runt total %02h + %0d, %s: core side counted %0d runts, the inputs presented %0d",
                         trial.runts, trial.pending_runts, unit_name[unit], seen_runts[unit], real_runts[unit]));
        if (seen_bad[unit] != real_bad[unit])
          fail($sformatf("bad block total %02h + %0d, %s: core side counted %0d bad blocks, the inputs presented %0d",
                         trial.bad, trial.pending_bad, unit_name[unit], seen_bad[unit], real_bad[unit]));
      end

      $display("runts %02h + %0d, bad blocks %02h + %0d: totals after the edge %02h %02h %02h %02h and %02h %02h %02h %02h",
               trial.runts, trial.pending_runts, trial.bad, trial.pending_bad,
               runts_after[0], runts_after[1], runts_after[2], runts_after[3],
               bad_after[0], bad_after[1], bad_after[2], bad_after[3]);
    end

    for (int unit = 1; unit < UNITS; unit++)
      $display("%s: %0d totals of %0d could tear", unit_name[unit], tears[unit], 2 * trials.size());

    if (errors == 0)
      $display("TEST unit_event_reset_skew PASS");
    else
      $display("TEST unit_event_reset_skew FAIL %0d errors, first at %s", errors, first_failure);
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST unit_event_reset_skew FAIL time-out");
    $finish;
  end

endmodule
