`timescale 1ns/1ps

// Unit testbench of the ingress crossing (frame_writer, async_fifo, frame_reader):
// in_clk resets placed around the commit of a frame's eighth word

// verilator coverage_off
module tb_ingress_fifo;

  // core_clk 93.75 MHz, in_clk near 150 MHz with a drift so that every phase occurs
  localparam realtime CORE_HALF = 5.3333;
  localparam realtime IN_HALF   = 3.3329;

  // Reset placement: in_hold rises at this core edge after the in_clk edge at
  // which the eighth word commits, 0 being the first
  localparam int FIRST_OFFSET = 0;
  localparam int LAST_OFFSET  = 14;
  localparam int ROUNDS       = 200;

  // in_hold is held this long, with in_clk stopped for the first STOP_CYCLES as
  // the start-up sequence does
  localparam int HOLD_CYCLES = 30;
  localparam int STOP_CYCLES = 24;

  logic core_clk = 1'b0;
  logic in_clk_free = 1'b0;
  logic in_clk_stop = 1'b0;
  logic in_clk;

  initial forever #(CORE_HALF) core_clk = ~core_clk;
  initial forever #(IN_HALF) in_clk_free = ~in_clk_free;

  // The stop takes effect while the clock is low, like ECLKSYNCB's.
  logic in_clk_gate = 1'b1;
  always @(negedge in_clk_free) in_clk_gate <= !in_clk_stop;
  assign in_clk = in_clk_free && in_clk_gate;

  // resets
  logic core_rst = 1'b1;
  logic in_hold  = 1'b1;
  logic in_rst;

  sync_bit #(.RESET_VALUE(1'b1)) u_in_reset (.clk(in_clk), .rst(in_hold), .d(1'b0), .q(in_rst));

  // design under test
  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic        word_sop = 1'b0;
  logic        word_eop = 1'b0;
  logic [2:0]  word_bytes = '0;

  logic        fifo_write;
  logic [70:0] fifo_write_data;
  logic        fifo_commit;
  logic        fifo_rewind;
  logic        fifo_ready;
  logic [9:0]  fifo_free;
  logic        fifo_read;
  logic [70:0] fifo_read_data;
  logic        fifo_empty;
  logic        fifo_hold;
  logic [1:0]  handed_gray;

  logic        rx_valid;
  logic [63:0] rx_data;
  logic        rx_sop;
  logic        rx_eop;
  logic [2:0]  rx_bytes;
  logic        rx_crc_ok;
  logic        rx_abort;
  logic        rx_cut;

  /* verilator lint_off PINCONNECTEMPTY */
  frame_writer u_writer (
    .clk            (in_clk),
    .rst            (in_rst),
    .core_rst       (core_rst),
    .link_up        (1'b1),
    .in_valid       (word_valid),
    .in_data        (word_data),
    .in_sop         (word_sop),
    .in_eop         (word_eop),
    .in_bytes       (word_bytes),
    .in_abort       (1'b0),
    .in_crc_ok      (1'b1),
    .fifo_ready     (fifo_ready),
    .fifo_free      (fifo_free),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_write_data),
    .fifo_commit    (fifo_commit),
    .fifo_rewind    (fifo_rewind),
    .giant_event    (),
    .overflow_event (),
    .handed_gray    (handed_gray)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  async_fifo #(.WIDTH(71), .ADDR_BITS(9), .REGMODE("NOREG")) u_fifo (
    .wr_clk      (in_clk),
    .wr_base_rst (core_rst),
    .wr_rst      (in_rst),
    .wr_en       (fifo_write),
    .wr_data     (fifo_write_data),
    .wr_commit   (fifo_commit),
    .wr_rewind   (fifo_rewind),
    .wr_ready    (fifo_ready),
    .wr_free     (fifo_free),
    .rd_clk      (core_clk),
    .rd_base_rst (core_rst),
    .rd_rst      (core_rst),
    .rd_en       (fifo_read),
    .rd_data     (fifo_read_data),
    .rd_empty    (fifo_empty),
    .rd_hold     (fifo_hold)
  );

  frame_reader u_reader (
    .clk        (core_clk),
    .rst        (core_rst),
    .fifo_empty (fifo_empty),
    .fifo_hold  (fifo_hold),
    .fifo_data  (fifo_read_data),
    .handed_gray(handed_gray),
    .fifo_read  (fifo_read),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .rx_sop     (rx_sop),
    .rx_eop     (rx_eop),
    .rx_bytes   (rx_bytes),
    .rx_crc_ok  (rx_crc_ok),
    .rx_abort   (rx_abort),
    .rx_cut     (rx_cut)
  );

  int    errors = 0;
  string first_failure = "";

  function automatic void fail(input string text);
    if (errors == 0)
      first_failure = $sformatf("%0t: %s", $realtime, text);
    if (errors < 20)
      $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endfunction

  // frame source
  // A word every second in_clk cycle, as the link delivers them, frames of 8 to
  // 14 words and a gap of one or more word times. A reset ends the frame in
  // progress, and the source starts a new one once the writer is open again.
  int next_id = 1;
  bit source_on = 1'b1;

  initial begin
    int length;
    int last_bytes;
    int gap;
    @(negedge core_rst);
    while (source_on) begin
      length     = $urandom_range(14, 8);
      last_bytes = (length == 8) ? 8 : $urandom_range(8, 1);
      for (int index = 0; index < length; index++) begin
        @(posedge in_clk);
        if (in_rst) break;
        word_valid <= 1'b1;
        word_data  <= {32'(next_id), 32'(index)};
        word_sop   <= index == 0;
        word_eop   <= index == length - 1;
        word_bytes <= (index == length - 1) ? 3'(last_bytes) : 3'd0;
        @(posedge in_clk);
        word_valid <= 1'b0;
      end
      next_id++;
      gap = $urandom_range(3, 1);
      repeat (2 * gap - 1) @(posedge in_clk);
      while (in_rst || !fifo_ready) @(posedge in_clk);
    end
  end

  // frames handed over: the eighth word commits while the FIFO is ready
  int      handed [$];
  realtime handed_time [int];
  bit      commit_seen = 1'b0;
  realtime commit_time;
  int      commit_id;

  always @(posedge in_clk) begin
    if (!in_rst && fifo_commit && u_writer.index == 4'd7 && fifo_ready) begin
      handed.push_back(int'(word_data[63:32]));
      handed_time[int'(word_data[63:32])] = $realtime;
      commit_seen <= 1'b1;
      commit_time = $realtime;
      commit_id   = int'(word_data[63:32]);
    end
  end

  // reader output
  // A frame starts with a data word or with the one-word marker of a frame that was
  // handed but never started. A cut frame closed before its fourth word has no
  // decision in the parser and counts as an ingress reset drop.
  bit  started [int];
  bit  marked [int];
  int  current_id = -1;
  int  current_words = 0;
  int  outcome [int];
  localparam int OUTCOME_WHOLE     = 0;
  localparam int OUTCOME_DECIDED   = 1;
  localparam int OUTCOME_FOURTH    = 2;
  localparam int OUTCOME_SHORT     = 3;
  localparam int OUTCOME_UNSTARTED = 4;
  localparam int OUTCOME_LOST      = 5;

  always @(posedge core_clk) begin
    if (!core_rst && rx_valid) begin
      if (rx_sop && rx_cut) begin
        automatic int found = -1;
        if (!rx_eop) fail("marker without eop");
        if (!fifo_hold) fail("marker while the FIFO is not held");
        foreach (handed[i]) begin
          if (found < 0 && !started.exists(handed[i]) && !marked.exists(handed[i])) found = handed[i];
        end
        if (found < 0) fail("marker of an unstarted frame, but every handed frame was started");
        else begin
          marked[found]  = 1'b1;
          outcome[found] = OUTCOME_UNSTARTED;
        end
        if (current_id >= 0) fail($sformatf("marker inside frame %0d", current_id));
      end else if (rx_sop) begin
        automatic int id = int'(rx_data[63:32]);
        if (current_id >= 0) fail($sformatf("frame %0d starts inside frame %0d", id, current_id));
        if (started.exists(id)) fail($sformatf("frame %0d started twice", id));
        if (rx_data[31:0] != 0) fail($sformatf("frame %0d starts at word %0d", id, rx_data[31:0]));
        started[id]   = 1'b1;
        current_id    = id;
        current_words = 1;
        if (rx_eop) fail($sformatf("frame %0d ends in its first word", id));
      end else if (current_id < 0) begin
        fail("word outside a frame");
      end else begin
        if (!rx_cut && rx_data != {32'(current_id), 32'(current_words)})
          fail($sformatf("frame %0d word %0d out of order", current_id, current_words));
        current_words++;
        if (rx_eop) begin
          outcome[current_id] = !rx_cut ? OUTCOME_WHOLE : current_words < 4 ? OUTCOME_SHORT
                              : current_words == 4 ? OUTCOME_FOURTH : OUTCOME_DECIDED;
          current_id = -1;
        end
      end
    end
  end

  // in_clk reset at a chosen core edge after a commit
  int      tally [FIRST_OFFSET:LAST_OFFSET][6];
  int      trial_offset [int];

  task automatic in_clk_reset();
    in_hold     <= 1'b1;
    in_clk_stop <= 1'b1;
    repeat (STOP_CYCLES) @(posedge core_clk);
    in_clk_stop <= 1'b0;
    repeat (HOLD_CYCLES - STOP_CYCLES) @(posedge core_clk);
    in_hold <= 1'b0;
  endtask

  initial begin
    repeat (8) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (4) @(posedge core_clk);
    in_hold <= 1'b0;

    for (int round = 0; round < ROUNDS; round++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        // wait for the writer to run again, then for a commit
        repeat ($urandom_range(40, 20)) @(posedge core_clk);
        commit_seen = 1'b0;
        while (!commit_seen) @(posedge core_clk);
        trial_offset[commit_id] = offset;
        repeat (offset) @(posedge core_clk);
        in_clk_reset();
      end
    end

    source_on = 1'b0;
    repeat (200) @(posedge core_clk);

    // every handed frame is counted exactly once
    foreach (handed[i]) begin
      automatic int id = handed[i];
      if (!outcome.exists(id)) begin
        outcome[id] = OUTCOME_LOST;
        if (errors < 20) $display("LOST frame %0d, handed at %0t", id, handed_time[id]);
        errors++;
        if (first_failure == "") first_failure = $sformatf("frame %0d lost", id);
      end
    end

    // outcome of the aimed frame by reset offset
    foreach (trial_offset[id]) begin
      automatic int offset = trial_offset[id];
      automatic int kind = outcome[id];
      tally[offset][kind] = tally[offset][kind] + 1;
    end
    // decided: closed after its fourth word, fourth: the closing word is its fourth,
    // short: the closing word is its second or third
    $display("offset  whole  decided  fourth  short  unstarted  lost");
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      $display("%6d  %5d  %7d  %6d  %5d  %9d  %4d", offset, tally[offset][0], tally[offset][1],
               tally[offset][2], tally[offset][3], tally[offset][4], tally[offset][5]);
    $display("%0d frames handed, %0d started, %0d marked", handed.size(), started.num(), marked.num());

    if (errors == 0)
      $display("TEST unit_ingress_fifo PASS");
    else
      $display("TEST unit_ingress_fifo FAIL %0d errors, first at %s", errors, first_failure);
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST unit_ingress_fifo FAIL time-out");
    $finish;
  end

endmodule
