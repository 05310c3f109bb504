`timescale 1ns/1ps

// Unit testbench of tx_port: tx_clk resets placed around the edge at which the
// output cells take a frame's last byte, with count_cut checked against the pins

// verilator coverage_off
module tb_tx_port;

  // core_clk and tx_clk come from one VCO, 3 to 4. tx_clk runs 100 ppm fast here so
  // that its edges pass through every phase against core_clk during the run.
  localparam realtime CORE_PERIOD = 32.0 / 3.0;
  localparam realtime TX_PERIOD   = 7.9992;
  localparam realtime TX_PHASE    = 1.1;

  // Reset placement: the core edge at which the reset request rises, counted from
  // the last core edge before the tx_clk edge that takes the aimed frame's last
  // byte. The reset asserts at the second tx_clk edge after the request.
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET  = 8;
  localparam int ROUNDS       = 60;
  localparam int HOLD_CYCLES  = 40;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(TX_PHASE);
    forever #(TX_PERIOD / 2) tx_clk = ~tx_clk;
  end

  // resets as clock_reset makes them
  logic core_rst = 1'b1;
  logic tx_request = 1'b1;
  logic tx_rst;

  domain_reset u_reset (.clk(tx_clk), .base_rst(core_rst), .request(tx_request), .rst(tx_rst));

  // design under test
  logic        tx_valid = 1'b0;
  logic [63:0] tx_data = '0;
  logic        tx_sop = 1'b0;
  logic        tx_eop = 1'b0;
  logic [2:0]  tx_bytes = '0;
  logic        tx_error = 1'b0;
  logic        tx_ready;
  logic        tx_port_reset;
  logic [3:0]  count_cut;
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;

  tx_port u_port (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .tx_clk        (tx_clk),
    .tx_rst        (tx_rst),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_sop        (tx_sop),
    .tx_eop        (tx_eop),
    .tx_bytes      (tx_bytes),
    .tx_error      (tx_error),
    .tx_ready      (tx_ready),
    .tx_port_reset (tx_port_reset),
    .count_cut     (count_cut),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd)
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

  // frames
  int frame_length [int];

  function automatic logic [7:0] frame_byte(input int id, input int index);
    if (index == 0) return 8'(id);
    if (index == 1) return 8'(id >> 8);
    return 8'(id * 7 + index * 13);
  endfunction

  // queue manager side
  // Frames of 64 to 120 bytes back to back, one in ten with an uncorrectable word.
  // A port reset ends the frame being read, and the next starts once it is over.
  int  next_id = 1;
  bit  source_on = 1'b1;
  bit  taken [int];
  bit  errored [int];

  initial begin
    int length;
    int words;
    int error_word;
    @(negedge core_rst);
    while (source_on) begin
      length = $urandom_range(120, 64);
      words  = (length + 7) / 8;
      error_word = $urandom_range(9) == 0 ? $urandom_range(words - 1) : -1;
      frame_length[next_id] = length;
      for (int index = 0; index < words; index++) begin
        @(posedge core_clk);
        while (tx_port_reset) @(posedge core_clk);
        tx_valid <= 1'b1;
        tx_sop   <= index == 0;
        tx_eop   <= index == words - 1;
        tx_bytes <= (index == words - 1) ? 3'(length % 8) : 3'd0;
        tx_error <= index == error_word;
        for (int lane = 0; lane < 8; lane++)
          tx_data[8 * lane +: 8] <= frame_byte(next_id, 8 * index + lane);
        @(posedge core_clk);
        while (!tx_ready && !tx_port_reset) @(posedge core_clk);
        tx_valid <= 1'b0;
        if (tx_port_reset) break;
      end
      next_id++;
      repeat ($urandom_range(3)) @(posedge core_clk);
    end
  end

  // words taken, seen on the edge at which the port takes them
  int taking = -1;

  always @(posedge core_clk) begin
    if (!core_rst && tx_valid && tx_ready) begin
      if (tx_sop) begin
        taking = int'({tx_data[15:8], tx_data[7:0]});
        taken[taking] = 1'b1;
      end
      if (tx_error) errored[taking] = 1'b1;
    end
  end

  // pins
  // A frame is whole when TX_EN falls after the preamble, the SFD and exactly
  // its own bytes, none of them with TX_ER.
  int      pin_bytes [$];
  bit      pin_error = 1'b0;
  bit      pin_enable = 1'b0;
  bit      whole [int];
  int      whole_count = 0;
  realtime last_byte_time [int];
  logic [3:0] low_nibble;
  logic       low_enable;

  always @(posedge tx_clk) begin
    #0.5;
    low_nibble = rgmii_txd;
    low_enable = rgmii_tx_ctl;
  end

  always @(negedge tx_clk) begin
    #0.5;
    if (low_enable) begin
      pin_bytes.push_back(int'({rgmii_txd, low_nibble}));
      if (rgmii_tx_ctl != low_enable) pin_error = 1'b1;
      pin_enable = 1'b1;
    end else if (pin_enable) begin
      judge_frame();
      pin_bytes.delete();
      pin_error  = 1'b0;
      pin_enable = 1'b0;
    end
  end

  function automatic void judge_frame();
    int id;
    bit good = !pin_error && pin_bytes.size() >= 10;
    for (int index = 0; good && index < 8; index++)
      if (pin_bytes[index] != (index == 7 ? 8'hD5 : 8'h55)) good = 1'b0;
    if (!good) return;
    id = pin_bytes[8] | (pin_bytes[9] << 8);
    if (!frame_length.exists(id) || pin_bytes.size() != 8 + frame_length[id]) return;
    for (int index = 0; index < frame_length[id]; index++)
      if (pin_bytes[8 + index] != frame_byte(id, index)) return;
    if (whole.exists(id)) fail($sformatf("frame %0d sent whole twice", id));
    whole[id] = 1'b1;
    whole_count++;
  endfunction

  // cut counts
  longint cut_counted = 0;

  always @(posedge core_clk)
    if (!core_rst) cut_counted += count_cut;

  function automatic longint cut_expected();
    longint count = 0;
    foreach (taken[id])
      if (!whole.exists(id) && !errored.exists(id)) count++;
    return count;
  endfunction

  // resets around the last byte of a frame
  int tally_whole [FIRST_OFFSET:LAST_OFFSET];
  int tally_cut   [FIRST_OFFSET:LAST_OFFSET];
  int tally_wrong [FIRST_OFFSET:LAST_OFFSET];

  initial begin
    realtime byte_time;
    int aimed;
    int offset;
    longint wrong_before = 0;
    repeat (8) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (4) @(posedge core_clk);
    tx_request <= 1'b0;

    for (int round = 0; round < ROUNDS; round++) begin
      for (offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        repeat ($urandom_range(200, 100)) @(posedge core_clk);
        // Aim at the frame whose SFD goes out next. Every process here sees the
        // values that the output cells take at the same edge. The last byte is
        // taken L - 2 edges after the one that takes byte 1.
        do begin
          @(posedge tx_clk);
          while (u_port.line_enable) @(posedge tx_clk);
          while (!u_port.line_enable) @(posedge tx_clk);
          repeat (8) @(posedge tx_clk);
          aimed = int'(u_port.line_byte);
          @(posedge tx_clk);
          aimed = aimed | (int'(u_port.line_byte) << 8);
        end while (!u_port.line_enable || !frame_length.exists(aimed));
        byte_time = $realtime + (frame_length[aimed] - 2) * TX_PERIOD;
        while ($realtime + (1 - offset) * CORE_PERIOD < byte_time) @(posedge core_clk);
        if (offset > 0) repeat (offset) @(posedge core_clk);
        tx_request <= 1'b1;
        repeat (HOLD_CYCLES) @(posedge core_clk);
        // nothing is taken while the port is in reset, so every count has settled
        tally_wrong[offset] += int'(cut_counted - cut_expected() - wrong_before);
        wrong_before = cut_counted - cut_expected();
        tx_request <= 1'b0;
        repeat (60) @(posedge core_clk);
        if (errored.exists(aimed)) continue;
        if (whole.exists(aimed)) tally_whole[offset]++;
        else                     tally_cut[offset]++;
      end
    end

    source_on = 1'b0;
    repeat (600) @(posedge core_clk);

    // wrong: counted cut minus cut on the pins, over all frames of the trials at this offset
    $display("offset  whole  cut  wrong");
    for (int index = FIRST_OFFSET; index <= LAST_OFFSET; index++)
      $display("%6d  %5d  %3d  %5d", index, tally_whole[index], tally_cut[index], tally_wrong[index]);
    $display("%0d frames taken, %0d whole on the pins, %0d errored, %0d counted cut, %0d expected",
             taken.num(), whole_count, errored.num(), cut_counted, cut_expected());
    if (cut_counted != cut_expected())
      fail($sformatf("%0d frames counted cut, the pins show %0d", cut_counted, cut_expected()));

    if (errors == 0)
      $display("TEST unit_tx_port PASS");
    else
      $display("TEST unit_tx_port FAIL %0d errors, first at %s", errors, first_failure);
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST unit_tx_port FAIL time-out");
    $finish;
  end

endmodule
