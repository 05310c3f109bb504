`timescale 1ns/1ps

// Unit testbench of tx_port: a tx_clk reset whose clears of the MAC's flops do not
// land at the same instant

// The register that carries the finished count into core_clk
`define FINISHED_GRAY u_port.finished_gray

// verilator coverage_off
module tb_tx_reset_skew;

  localparam realtime CORE_PERIOD = 32.0 / 3.0;
  localparam realtime TX_PERIOD   = 7.9992;
  localparam realtime TX_PHASE    = 1.1;

  // The reset request rises this long before the aimed tx_clk edge. The first
  // clear lands when domain_reset's output rises and the rest ROUTE_SKEW_PS later,
  // so an output that rises with the request straddles the aimed edge.
  localparam realtime SKEW = 0.2;
  localparam int      ROUTE_SKEW_PS = 400;

  localparam int ROUNDS      = 32;
  localparam int HOLD_CYCLES = 40;

  // A move of the count is the frame's when it comes at the edge that takes the
  // frame's last byte or at most this many edges later.
  localparam int MOVE_LAG = 2;

  // clear orders
  localparam int STATE_FIRST  = 0;
  localparam int ENABLE_FIRST = 1;
  localparam int FINAL_FIRST  = 2;
  localparam int ORDERS       = 3;

  // aimed edges, counted from S, the edge that loads the first preamble byte
  // (frame of L bytes): a preamble byte (S + 1 to S + 7), a data byte (S + 10 to
  // S + L + 6), the edge that loads the last byte (S + L + 7), the edge that takes
  // it (S + L + 8) and the edge after that (S + L + 9)
  localparam int AT_PREAMBLE    = 0;
  localparam int AT_DATA        = 1;
  localparam int AT_BEFORE_LAST = 2;
  localparam int AT_LAST        = 3;
  localparam int AT_AFTER       = 4;
  localparam int PLACES         = 5;

  string order_name [ORDERS] = '{"state first", "line_enable first", "line_final first"};
  string outcome_name [2] = '{"whole", "cut"};
  string place_name [PLACES] = '{"preamble", "data", "loads last byte", "takes last byte", "after last byte"};

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(TX_PHASE);
    forever #(TX_PERIOD / 2) tx_clk = ~tx_clk;
  end

  // resets as clock_reset makes them, with the routed skew after domain_reset
  logic core_rst = 1'b1;
  logic tx_request = 1'b1;
  logic tx_reset;
  logic tx_rst;

  domain_reset u_reset (.clk(tx_clk), .base_rst(core_rst), .request(tx_request), .rst(tx_reset));
  ecp5_transport_delay u_route (.A(tx_reset), .delay_ps(ROUTE_SKEW_PS), .Z(tx_rst));

  longint tx_edges = 0;

  always @(posedge tx_clk) tx_edges++;

  // design under test
  logic        tx_valid = 1'b0;
  logic [63:0] tx_data = '0;
  logic        tx_sop = 1'b0;
  logic        tx_eop = 1'b0;
  logic [2:0]  tx_bytes = '0;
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
    .tx_error      (1'b0),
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
  // Frames of 64 to 120 bytes, each started a little sooner than the wire time
  // of the one before, so the MAC runs back to back and the TX FIFO holds about
  // two frames, as behind the shaper. count_cut counts modulo 16, so a FIFO
  // filled with frames would overflow it. A port reset ends the frame being read,
  // and the next starts once the port is out of reset.
  localparam real PACE = 0.95;

  int  next_id = 1;
  bit  source_on = 1'b1;
  bit  taken [int];

  initial begin
    int length;
    int words;
    realtime start;
    @(negedge core_rst);
    while (source_on) begin
      length = $urandom_range(120, 64);
      words  = (length + 7) / 8;
      frame_length[next_id] = length;
      start = $realtime;
      for (int index = 0; index < words; index++) begin
        @(posedge core_clk);
        while (tx_port_reset) @(posedge core_clk);
        tx_valid <= 1'b1;
        tx_sop   <= index == 0;
        tx_eop   <= index == words - 1;
        tx_bytes <= (index == words - 1) ? 3'(length % 8) : 3'd0;
        for (int lane = 0; lane < 8; lane++)
          tx_data[8 * lane +: 8] <= frame_byte(next_id, 8 * index + lane);
        @(posedge core_clk);
        while (!tx_ready && !tx_port_reset) @(posedge core_clk);
        tx_valid <= 1'b0;
        if (tx_port_reset) break;
      end
      next_id++;
      while ($realtime < start + PACE * (length + 20) * TX_PERIOD) @(posedge core_clk);
    end
  end

  always @(posedge core_clk)
    if (!core_rst && tx_valid && tx_ready && tx_sop)
      taken[int'({tx_data[15:8], tx_data[7:0]})] = 1'b1;

  // pins
  // A frame is whole when TX_EN falls after the preamble, the SFD and exactly its
  // own bytes, none of them with TX_ER.
  int         pin_bytes [$];
  bit         pin_error = 1'b0;
  bit         pin_enable = 1'b0;
  bit         whole [int];
  bit         burst_whole = 1'b0;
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
      burst_whole = judge_frame();
      pin_bytes.delete();
      pin_error  = 1'b0;
      pin_enable = 1'b0;
    end
  end

  function automatic bit judge_frame();
    int id;
    bit good = !pin_error && pin_bytes.size() >= 10;
    for (int index = 0; good && index < 8; index++)
      if (pin_bytes[index] != (index == 7 ? 8'hD5 : 8'h55)) good = 1'b0;
    if (!good) return 1'b0;
    id = pin_bytes[8] | (pin_bytes[9] << 8);
    if (!frame_length.exists(id) || pin_bytes.size() != 8 + frame_length[id]) return 1'b0;
    for (int index = 0; index < frame_length[id]; index++)
      if (pin_bytes[8 + index] != frame_byte(id, index)) return 1'b0;
    if (whole.exists(id)) fail($sformatf("frame %0d sent whole twice", id));
    whole[id] = 1'b1;
    return 1'b1;
  endfunction

  // finished count at every tx_clk edge
  // It may change one bit an edge, and it moves once for each frame that TXD
  // showed whole, at the edge that takes its last byte or soon after, and never
  // for a frame that the reset cut.
  logic [3:0] gray_before = '0;
  bit         byte_moves [$];
  bit         in_burst = 1'b0;
  int         since_burst = 0;
  int         lag_moves = 0;
  int         move_errors = 0;

  function automatic int gray_value(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int index = 2; index >= 0; index--) value[index] = value[index + 1] ^ gray[index];
    return int'(value);
  endfunction

  function automatic void move_fail(input string text);
    move_errors++;
    fail(text);
  endfunction

  function automatic void judge_moves();
    int early = 0;
    int final_moves = lag_moves;
    foreach (byte_moves[index])
      if (index < byte_moves.size() - 1) early += int'(byte_moves[index]);
      else                               final_moves += int'(byte_moves[index]);
    if (early != 0)
      move_fail($sformatf("finished_gray moved %0d times before the last byte of a frame", early));
    if (burst_whole && final_moves != 1)
      move_fail($sformatf("finished_gray moved %0d times for a frame that left TXD whole", final_moves));
    if (!burst_whole && final_moves != 0)
      move_fail($sformatf("finished_gray moved %0d times for a frame that the reset cut", final_moves));
    byte_moves.delete();
    lag_moves   = 0;
    burst_whole = 1'b0;
  endfunction

  always @(posedge tx_clk) begin
    logic [3:0] gray;
    bit moved;
    #0.5;
    gray  = `FINISHED_GRAY;
    moved = gray != gray_before;
    if (!core_rst && $countones(gray ^ gray_before) > 1)
      move_fail($sformatf("finished_gray stepped from %b to %b at one tx_clk edge", gray_before, gray));

    if (core_rst) begin
      in_burst = 1'b0;
    end else if (rgmii_tx_ctl) begin
      if (!in_burst && byte_moves.size() != 0) judge_moves();
      byte_moves.push_back(moved);
      in_burst = 1'b1;
      since_burst = 0;
    end else if (in_burst || byte_moves.size() != 0) begin
      in_burst = 1'b0;
      since_burst++;
      lag_moves += int'(moved);
      if (since_burst == MOVE_LAG) judge_moves();
    end else if (moved) begin
      move_fail($sformatf("finished_gray moved from %b to %b with no frame ending", gray_before, gray));
    end
    gray_before = gray;
  end

  // cut counts
  longint cut_counted = 0;

  always @(posedge core_clk)
    if (!core_rst) cut_counted += count_cut;

  function automatic longint cut_expected();
    longint count = 0;
    foreach (taken[id])
      if (!whole.exists(id)) count++;
    return count;
  endfunction

  // skewed clears
  // The clear that comes first is a force on the MAC's flop, the rest come with
  // the DUT's tx_rst, and the force is lifted once the reset holds the flop. The
  // edges recorded are the last tx_clk edge before each of the two clears.
  int     clear_order = -1;
  longint early_edges;
  longint late_edges;

  always @(posedge tx_reset) begin
    if (clear_order >= 0) begin
      early_edges = tx_edges;
      case (clear_order)
        STATE_FIRST:  force u_port.u_mac.state = u_port.u_mac.MAC_IDLE;
        ENABLE_FIRST: force u_port.u_mac.line_enable = 1'b0;
        default:      force u_port.u_mac.line_final = 1'b0;
      endcase
    end
  end

  always @(posedge tx_rst) begin
    if (clear_order >= 0) begin
      late_edges = tx_edges;
      #0.1;
      release u_port.u_mac.state;
      release u_port.u_mac.line_enable;
      release u_port.u_mac.line_final;
    end
  end

  // Wait for a frame that starts while the count holds target and return just
  // after its edge S with the frame's id, or -1 for a preamble aim.
  longint start_edges;

  task automatic find_start(input int target, output int id, input bit need_id);
    bit found = 1'b0;
    while (!found) begin
      do begin
        @(posedge tx_clk);
        #0.1;
      end while (u_port.u_mac.line_enable);
      do begin
        @(posedge tx_clk);
        #0.1;
      end while (!u_port.u_mac.line_enable);
      found = gray_value(`FINISHED_GRAY) == target;
    end
    start_edges = tx_edges;
    id = -1;
    if (need_id) begin
      repeat (8) @(posedge tx_clk);
      #0.1;
      id = int'(u_port.u_mac.line_byte);
      @(posedge tx_clk);
      #0.1;
      id = id | (int'(u_port.u_mac.line_byte) << 8);
    end
  endtask

  int tally_trials [ORDERS][PLACES];
  int tally_cut    [ORDERS][PLACES];
  int tally_wrong  [ORDERS][PLACES];
  int tally_moves  [ORDERS][PLACES];
  int tally_values [ORDERS][PLACES];

  initial begin
    int id;
    int edges;
    int steps;
    int target;
    int count_seen;
    int moves_before;
    bit cut;
    bit expect_cut;
    bit aim_enable;
    bit aim_final;
    longint wrong;
    longint wrong_before = 0;
    longint counted_before = 0;
    longint expected_before = 0;
    logic [15:0] values [ORDERS][PLACES];

    foreach (values[order, place]) values[order][place] = '0;
    repeat (8) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (4) @(posedge core_clk);
    tx_request <= 1'b0;

    for (int round = 0; round < ROUNDS; round++) begin
      for (int order = 0; order < ORDERS; order++) begin
        for (int place = 0; place < PLACES; place++) begin
          target = (round + 5 * place + 3 * order) % 16;
          repeat ($urandom_range(60, 20)) @(posedge core_clk);

          // from S to the edge before the aimed one
          find_start(target, id, place != AT_PREAMBLE);
          case (place)
            AT_PREAMBLE:    edges = $urandom_range(7, 1);
            AT_DATA:        edges = $urandom_range(frame_length[id] + 6, 10);
            AT_BEFORE_LAST: edges = frame_length[id] + 7;
            AT_LAST:        edges = frame_length[id] + 8;
            default:        edges = frame_length[id] + 9;
          endcase
          steps = edges - (place == AT_PREAMBLE ? 1 : 10);
          repeat (steps) @(posedge tx_clk);
          #(TX_PERIOD - SKEW - (steps == 0 ? 0.1 : 0.0));
          count_seen   = gray_value(`FINISHED_GRAY);
          moves_before = move_errors;
          aim_enable   = u_port.u_mac.line_enable;
          aim_final    = u_port.u_mac.line_final;
          clear_order  = order;
          tx_request   = 1'b1;
          if (aim_enable != (place != AT_AFTER) || aim_final != (place == AT_LAST))
            fail($sformatf("%s, %s: line_enable %0d and line_final %0d before the aimed edge, the aim expects %0d and %0d",
                           order_name[order], place_name[place], aim_enable, aim_final, place != AT_AFTER,
                           place == AT_LAST));

          // Nothing is taken while the port is in reset, so every count has settled.
          repeat (HOLD_CYCLES) @(posedge core_clk);
          wrong = cut_counted - cut_expected();
          if (wrong != wrong_before)
            fail($sformatf("%s, %s, count %0d: count_cut added %0d, TXD expects %0d",
                           order_name[order], place_name[place], count_seen, cut_counted - counted_before,
                           cut_expected() - expected_before));
          counted_before  = cut_counted;
          expected_before = cut_expected();
          tx_request <= 1'b0;
          clear_order = -1;
          repeat (60) @(posedge core_clk);

          // The edge S + L + 8 takes the last byte. Clears on both sides of it
          // leave the frame whole unless line_enable was among the early ones.
          cut = !whole.exists(id);
          if (id < 0) begin
            expect_cut = 1'b1;
          end else begin
            longint take_edges;
            take_edges = start_edges + longint'(frame_length[id]) + 8;
            if (late_edges < take_edges)        expect_cut = 1'b1;
            else if (early_edges >= take_edges) expect_cut = 1'b0;
            else                                expect_cut = order == ENABLE_FIRST;
          end
          if (cut != expect_cut)
            fail($sformatf("%s, %s: the aimed frame left TXD %s, the edges of the clears make it %s",
                           order_name[order], place_name[place], outcome_name[cut], outcome_name[expect_cut]));

          tally_trials[order][place]++;
          if (cut) tally_cut[order][place]++;
          if (wrong != wrong_before) tally_wrong[order][place]++;
          if (move_errors != moves_before) tally_moves[order][place]++;
          values[order][place][count_seen] = 1'b1;
          wrong_before = wrong;
        end
      end
    end

    source_on = 1'b0;
    repeat (600) @(posedge core_clk);

    foreach (values[order, place]) tally_values[order][place] = $countones(values[order][place]);
    $display("order              aimed edge       trials  cut  miscounted  bad moves  count values");
    for (int order = 0; order < ORDERS; order++)
      for (int place = 0; place < PLACES; place++)
        $display("%-17s  %-15s  %6d  %3d  %10d  %9d  %12d", order_name[order], place_name[place],
                 tally_trials[order][place], tally_cut[order][place], tally_wrong[order][place],
                 tally_moves[order][place], tally_values[order][place]);
    $display("%0d frames taken, %0d whole on the pins, %0d counted cut, %0d expected",
             taken.num(), whole.num(), cut_counted, cut_expected());
    if (cut_counted != cut_expected())
      fail($sformatf("%0d frames counted cut, the pins show %0d", cut_counted, cut_expected()));

    if (errors == 0)
      $display("TEST unit_tx_reset_skew PASS");
    else
      $display("TEST unit_tx_reset_skew FAIL %0d errors, first at %s", errors, first_failure);
    $finish;
  end

  initial begin
    #40ms;
    $display("TEST unit_tx_reset_skew FAIL time-out");
    $finish;
  end

endmodule
