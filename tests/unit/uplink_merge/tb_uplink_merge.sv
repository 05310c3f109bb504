`timescale 1ns/1ps

// Unit testbench of uplink_merge: eight model ports and a parser of the uplink words

// verilator coverage_off
module tb_uplink_merge;

  localparam int PORTS           = 8;
  localparam int TRAINING_CYCLES = 300;
  localparam int BLOCK_INTERVAL  = 512;

  // The specification gives no delay from a frame becoming whole to the merge
  // counting it as waiting. A frame waiting this many cycles before a decision
  // must be seen by it.
  localparam int SEEN_CYCLES = 8;

  // After a reset the uplink may show idle words (flags and data zero) for this
  // many cycles, the merge's output delay, before its first training block.
  localparam int OUTPUT_CYCLES = 8;

  // clock and reset
  logic up_clk = 1'b0;
  logic up_rst = 1'b1;

  initial forever #3.333 up_clk = ~up_clk;

  longint cycle = 0;

  always @(posedge up_clk) cycle <= cycle + 1;

  // design under test
  logic [PORTS-1:0]    up_frame_ready;
  logic [PORTS-1:0]    up_word_valid;
  logic [PORTS*32-1:0] up_data;
  logic [PORTS-1:0]    up_last;
  logic [PORTS*2-1:0]  up_bytes;
  logic [PORTS-1:0]    up_read;
  logic [31:0]         lane_data;
  logic [3:0]          lane_flag;

  uplink_merge #(.TRAINING_CYCLES(TRAINING_CYCLES)) u_merge (
    .up_clk         (up_clk),
    .up_rst         (up_rst),
    .up_frame_ready (up_frame_ready),
    .up_word_valid  (up_word_valid),
    .up_data        (up_data),
    .up_last        (up_last),
    .up_bytes       (up_bytes),
    .up_read        (up_read),
    .lane_data      (lane_data),
    .lane_flag      (lane_flag)
  );

  int    errors = 0;
  string first_failure = "";

  function automatic void fail(input string text);
    if (errors == 0)
      first_failure = $sformatf("cycle %0d: %s", cycle, text);
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // Frames
  // Byte 0 of every frame is its port and bytes 1 and 2 its number within the
  // port, so the parser can tell which frame it sees. A frame is stored as its
  // length and its bytes.
  typedef byte unsigned frame_t[];

  frame_t frames      [PORTS][$];
  longint whole_cycle [PORTS][$];
  int     next_number [PORTS];

  function automatic frame_t make_frame(input int port, input int length);
    frame_t frame;
    frame = new[length];
    foreach (frame[i]) frame[i] = 8'($urandom);
    frame[0] = 8'(port);
    frame[1] = 8'(next_number[port]);
    frame[2] = 8'(next_number[port] >> 8);
    next_number[port]++;
    return frame;
  endfunction

  function automatic void add_frame(input int port, input int length, input longint whole);
    frames[port].push_back(make_frame(port, length));
    whole_cycle[port].push_back(whole);
  endfunction

  // Model ports
  // A port shows a frame as ready once it is whole, and its first word becomes
  // valid after a prefetch delay of zero to two cycles, like a FIFO whose read
  // side has just been given the frame. Bytes after the last valid one in the last
  // word are filled with 0xA5, which the merge must not send.
  bit     sending   [PORTS];
  int     word_index[PORTS];
  longint valid_at  [PORTS];
  longint waiting_since[PORTS];
  int     last_served;
  bit     out_of_reset;
  longint reset_release;

  function automatic bit head_whole(input int port);
    return frames[port].size() != 0 && whole_cycle[port][0] <= cycle;
  endfunction

  function automatic int word_count(input int length);
    return (length + 3) / 4;
  endfunction

  // The outputs change at the falling edge, away from the edge the merge samples.
  function automatic void drive_ports();
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] word;
      int          length;
      word   = 32'hA5A5A5A5;
      length = 0;
      if (frames[port].size() != 0) begin
        length = frames[port][0].size();
        for (int j = 0; j < 4; j++)
          if (4 * word_index[port] + j < length) word[8*j +: 8] = frames[port][0][4 * word_index[port] + j];
      end
      up_frame_ready[port]    = sending[port] || head_whole(port);
      up_word_valid[port]     = sending[port] || (head_whole(port) && cycle >= valid_at[port]);
      up_data[32*port +: 32]  = word;
      up_last[port]           = length != 0 && word_index[port] == word_count(length) - 1;
      up_bytes[2*port +: 2]   = 2'(length);
    end
  endfunction

  initial drive_ports();

  always @(negedge up_clk) drive_ports();

  // Frames taken by the merge, in the order of their first word
  int     sent_port  [$];
  int     sent_number[$];
  frame_t sent_frame [$];
  longint sent_cycle [$];
  int     frames_sent = 0;
  int     frames_cut  = 0;

  // the port's prefetch delay for its next frame
  function automatic void new_delay(input int port);
    valid_at[port] = cycle + 1 + longint'($urandom_range(0, 2));
  endfunction

  // Round robin: ports after the last one served come first. A port between the
  // last served and the chosen one must not have had a frame waiting long enough
  // to be seen.
  function automatic void check_round_robin(input int chosen);
    for (int step = 1; step < PORTS; step++) begin
      int port;
      port = (last_served + step) % PORTS;
      if (port == chosen) break;
      if (waiting_since[port] >= 0 && waiting_since[port] <= cycle - longint'(SEEN_CYCLES))
        fail($sformatf("port %0d chosen after port %0d, but port %0d has waited since cycle %0d",
                       chosen, last_served, port, waiting_since[port]));
    end
  endfunction

  always @(posedge up_clk) begin
    int takers;

    // waiting: a whole frame with its first word valid, not yet taken
    for (int port = 0; port < PORTS; port++) begin
      if (!sending[port] && up_frame_ready[port] && up_word_valid[port]) begin
        if (waiting_since[port] < 0) waiting_since[port] = cycle;
      end else begin
        waiting_since[port] = -1;
      end
    end

    takers = 0;
    for (int port = 0; port < PORTS; port++) if (up_read[port]) takers++;
    if (takers > 1) fail($sformatf("up_read of %0d ports at once (%b)", takers, up_read));

    for (int port = 0; port < PORTS; port++) begin
      if (up_rst) begin
        // the model FIFO skips the rest of a cut frame
        if (sending[port]) begin
          sending[port]    = 1'b0;
          word_index[port] = 0;
          void'(frames[port].pop_front());
          void'(whole_cycle[port].pop_front());
          frames_cut++;
          new_delay(port);
        end
      end else if (up_read[port]) begin
        if (!up_word_valid[port]) begin
          fail($sformatf("port %0d read while up_word_valid is low", port));
        end else begin
          if (!sending[port]) begin
            if (cycle < reset_release + longint'(TRAINING_CYCLES))
              fail($sformatf("port %0d read %0d cycles after reset, inside the training time",
                             port, cycle - reset_release));
            check_round_robin(port);
            last_served = port;
            sending[port] = 1'b1;
            sent_port.push_back(port);
            sent_number.push_back(int'(frames[port][0][1]) | (int'(frames[port][0][2]) << 8));
            sent_frame.push_back(frames[port][0]);
            sent_cycle.push_back(cycle);
          end
          if (up_last[port]) begin
            sending[port]    = 1'b0;
            word_index[port] = 0;
            void'(frames[port].pop_front());
            void'(whole_cycle[port].pop_front());
            frames_sent++;
            new_delay(port);
          end else begin
            word_index[port]++;
          end
        end
      end else if (sending[port]) begin
        fail($sformatf("port %0d not read in mid-frame (word %0d)", port, word_index[port]));
      end
    end
  end

  // Uplink parser
  // Every word on the uplink belongs to a training block, to a frame, or is the
  // gap word after a frame whose length is a multiple of four.
  localparam logic [31:0] BLOCK_DATA [4] = '{32'hFFFFFFFF, 32'h00000000, 32'h0000FFFF, 32'h00FF00FF};
  localparam logic [3:0]  BLOCK_FLAG [4] = '{4'b1111, 4'b0000, 4'b0011, 4'b0101};

  typedef enum {
    ITEM,
    BLOCK,
    FRAME,
    GAP
  } parse_t;

  parse_t       parse = ITEM;
  int           block_word;
  byte unsigned received[$];
  longint       item_start;
  longint       last_block_start = -1;
  int           blocks_seen = 0;
  int           frames_seen = 0;
  int           aligned_blocks = 0;
  longint       first_frame_start = -1;
  int           frame_checked = 0;
  bit           first_item = 1'b1;
  longint       output_delay = 0;

  function automatic bit frame_waiting_since(input longint limit);
    for (int port = 0; port < PORTS; port++)
      if (waiting_since[port] >= 0 && waiting_since[port] <= limit) return 1'b1;
    return 1'b0;
  endfunction

  // The first item after a reset is decided in the first cycle out of reset, which
  // gives the merge's output delay. Each later item was decided that many cycles
  // before it starts on the uplink.
  function automatic void start_item();
    longint since_block;
    longint decided;
    if (first_item) begin
      if (lane_flag == 4'b0000 && lane_data == 32'd0) begin
        if (cycle - reset_release >= longint'(OUTPUT_CYCLES))
          fail($sformatf("no training block %0d cycles after reset", cycle - reset_release));
        return;
      end
      first_item   = 1'b0;
      output_delay = cycle - reset_release;
    end
    item_start  = cycle;
    decided     = cycle - output_delay;
    since_block = (last_block_start < 0) ? 0 : cycle - last_block_start;
    if (lane_flag == 4'b1111 && lane_data == BLOCK_DATA[0]) begin
      // A block is due, is in the training time, or no frame has waited long
      // enough to be seen. The training time gets one cycle of slack for a merge
      // that decides its first block a cycle late.
      if (!(since_block >= longint'(BLOCK_INTERVAL) || decided <= reset_release + longint'(TRAINING_CYCLES)
            || !frame_waiting_since(decided - longint'(SEEN_CYCLES))))
        fail($sformatf("training block decided in cycle %0d while a frame waited and no block was due",
                       decided));
      if (last_block_start >= 0 && cycle - last_block_start > longint'(BLOCK_INTERVAL) + 381)
        fail($sformatf("%0d words between two training blocks", cycle - last_block_start));
      last_block_start = cycle;
      block_word = 1;
      parse = BLOCK;
      blocks_seen++;
    end else if (lane_flag == 4'b1111 && lane_data[7:0] < 8'(PORTS)) begin
      if (since_block >= longint'(BLOCK_INTERVAL))
        fail($sformatf("frame sent %0d words after the last training block", since_block));
      if (last_block_start < 0)
        fail("frame sent before any training block");
      received = {};
      for (int j = 0; j < 4; j++) received.push_back(lane_data[8*j +: 8]);
      parse = FRAME;
      if (first_frame_start < 0) first_frame_start = cycle;
    end else begin
      fail($sformatf("word %h flags %b starts neither a block nor a frame", lane_data, lane_flag));
    end
  endfunction

  function automatic void end_frame();
    int     port;
    int     number;
    frame_t expected;
    frames_seen++;
    if (sent_port.size() == 0) begin
      fail("frame on the uplink that no port gave");
      return;
    end
    port     = sent_port.pop_front();
    number   = sent_number.pop_front();
    expected = sent_frame.pop_front();
    void'(sent_cycle.pop_front());
    if (received[0] != 8'(port) || (int'(received[1]) | (int'(received[2]) << 8)) != number)
      fail($sformatf("frame %0d of port %0d expected, port %0d frame %0d seen",
                     number, port, received[0], int'(received[1]) | (int'(received[2]) << 8)));
    else if (received.size() != expected.size())
      fail($sformatf("port %0d frame %0d: %0d bytes sent, %0d expected", port, number,
                     received.size(), expected.size()));
    else begin
      foreach (expected[i])
        if (received[i] != expected[i]) begin
          fail($sformatf("port %0d frame %0d: byte %0d is %h, expected %h", port, number, i,
                         received[i], expected[i]));
          break;
        end
    end
    frame_checked++;
  endfunction

  always @(posedge up_clk) begin
    if (up_rst) begin
      // Every frame taken and not yet whole on the uplink is cut, and the merge
      // starts again after the reset.
      sent_port.delete();
      sent_number.delete();
      sent_frame.delete();
      sent_cycle.delete();
      parse = ITEM;
      last_block_start = -1;
      first_item = 1'b1;
    end else if (out_of_reset) begin
      case (parse)
        ITEM: start_item();
        BLOCK: begin
          if (lane_data != BLOCK_DATA[block_word] || lane_flag != BLOCK_FLAG[block_word])
            fail($sformatf("training block word %0d is %h flags %b", block_word, lane_data, lane_flag));
          block_word++;
          if (block_word == 4) parse = ITEM;
        end
        FRAME: begin
          if (lane_flag == 4'b1111) begin
            for (int j = 0; j < 4; j++) received.push_back(lane_data[8*j +: 8]);
          end else if (lane_flag == 4'b0000) begin
            if (lane_data != 32'd0) fail($sformatf("gap word carries %h", lane_data));
            end_frame();
            parse = ITEM;
          end else if (lane_flag == 4'b0001 || lane_flag == 4'b0011 || lane_flag == 4'b0111) begin
            for (int j = 0; j < 4; j++) begin
              if (lane_flag[j]) received.push_back(lane_data[8*j +: 8]);
              else if (lane_data[8*j +: 8] != 8'd0) fail($sformatf("gap byte %0d of the last word is %h", j, lane_data[8*j +: 8]));
            end
            end_frame();
            parse = ITEM;
          end else begin
            fail($sformatf("frame word with flags %b", lane_flag));
            parse = ITEM;
          end
        end
        default: parse = ITEM;
      endcase
    end
  end

  // up_clk reset, asserted at once and released on a clock edge
  task automatic reset_uplink(input int cycles);
    #1.1 up_rst = 1'b1;
    repeat (cycles) @(posedge up_clk);
    #0.5 up_rst = 1'b0;
    reset_release = cycle;
    last_served   = PORTS - 1;
  endtask

  function automatic int random_length();
    case ($urandom_range(0, 5))
      0:       return 64;
      1:       return 1518;
      2:       return 64 + $urandom_range(0, 12);
      default: return $urandom_range(64, 1518);
    endcase
  endfunction

  function automatic int frames_waiting();
    int total = 0;
    for (int port = 0; port < PORTS; port++) total += frames[port].size();
    return total;
  endfunction

  task automatic drain(input longint limit);
    longint stop = cycle + limit;
    while ((frames_waiting() != 0 || sent_port.size() != 0) && cycle < stop) @(posedge up_clk);
    repeat (20) @(posedge up_clk);
    if (frames_waiting() != 0) fail($sformatf("%0d frames still waiting after %0d cycles", frames_waiting(), limit));
  endtask

  longint phase_start;
  int     blocks_before;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      sending[port]       = 1'b0;
      word_index[port]    = 0;
      valid_at[port]      = 0;
      waiting_since[port] = -1;
      next_number[port]   = 0;
    end
    last_served   = PORTS - 1;
    out_of_reset  = 1'b0;
    reset_release = 0;

    // Two frames on every port, whole before the reset ends. Only training until
    // TRAINING_CYCLES have passed, then ports 0 to 7 in order, twice.
    for (int port = 0; port < PORTS; port++) begin
      add_frame(port, 64 + 8 * port + port % 4, 0);
      add_frame(port, 300 + port, 0);
    end
    repeat (10) @(posedge up_clk);
    #0.5 up_rst = 1'b0;
    reset_release = cycle;
    out_of_reset  = 1'b1;
    drain(20000);
    if (first_frame_start < reset_release + longint'(TRAINING_CYCLES))
      fail($sformatf("first frame %0d cycles after reset", first_frame_start - reset_release));
    if (first_frame_start > reset_release + longint'(TRAINING_CYCLES) + longint'(4 + SEEN_CYCLES + OUTPUT_CYCLES))
      fail($sformatf("first frame only %0d cycles after reset", first_frame_start - reset_release));
    if (frames_seen != 2 * PORTS) fail($sformatf("%0d frames seen after reset, %0d sent", frames_seen, 2 * PORTS));

    // Idle: blocks back to back
    phase_start   = cycle;
    blocks_before = blocks_seen;
    repeat (400) @(posedge up_clk);
    if (blocks_seen - blocks_before < 400 / 4 - 2)
      fail($sformatf("%0d blocks in 400 idle cycles", blocks_seen - blocks_before));

    // Maximum frames whole on all ports in the same cycle, then again after one
    // round: round robin by frame, a block at least every 512 words
    for (int port = 0; port < PORTS; port++) begin
      add_frame(port, 1518, cycle + 5);
      add_frame(port, 1518, cycle + 5 + 1538 / 4);
    end
    drain(20000);

    // Random traffic, every length from 64 to 1,518 bytes, ports loaded unevenly
    for (int round = 0; round < 12; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        int count;
        count = (port < 3) ? 4 : $urandom_range(0, 2);
        for (int n = 0; n < count; n++) add_frame(port, random_length(), cycle + longint'($urandom_range(0, 1500)));
      end
      repeat ($urandom_range(200, 1200)) @(posedge up_clk);
    end
    drain(100000);

    // Short frames on every port: the merge keeps reading one word a cycle
    for (int n = 0; n < 20; n++)
      for (int port = 0; port < PORTS; port++) add_frame(port, 64 + n % 4, cycle + 2 + 17 * n);
    drain(40000);

    // An up_clk reset in mid-frame: the frame is cut, training follows, and the
    // waiting frames go out in round-robin order from port 0.
    for (int port = 0; port < PORTS; port++) add_frame(port, 1000, cycle + 2);
    wait (up_read != '0);
    repeat (100) @(posedge up_clk);
    reset_uplink(12);
    first_frame_start = -1;
    drain(40000);
    if (frames_cut != 1) fail($sformatf("%0d frames cut by the reset, 1 expected", frames_cut));
    if (first_frame_start < reset_release + longint'(TRAINING_CYCLES))
      fail($sformatf("first frame %0d cycles after the second reset", first_frame_start - reset_release));

    repeat (600) @(posedge up_clk);
    if (sent_port.size() != 0) fail($sformatf("%0d frames taken and never seen on the uplink", sent_port.size()));
    if (frames_sent == 0 || frame_checked != frames_sent)
      fail($sformatf("%0d frames taken whole, %0d checked on the uplink", frames_sent, frame_checked));

    $display("uplink_merge: %0d frames, %0d checked, %0d blocks, %0d cut", frames_sent, frame_checked,
             blocks_seen, frames_cut);
    if (errors == 0) begin
      $display("TEST unit_uplink_merge PASS");
      $finish;
    end else begin
      $display("TEST unit_uplink_merge FAIL %0d errors, first at %s", errors, first_failure);
      $fatal(1);
    end
  end

  initial begin
    #20ms;
    $display("TEST unit_uplink_merge FAIL time-out");
    $fatal(1);
  end

endmodule
