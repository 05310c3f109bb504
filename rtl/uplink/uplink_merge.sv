// Uplink merge: takes whole frames from the eight receive FIFOs, round robin by
// frame, and frames them on the uplink one 32-bit word a cycle, with training
// blocks after reset, when one is due, and while no frame waits. A frame starts on
// a word boundary, and one whose length is a multiple of four is followed by a gap
// word. The decision for the next item is taken in the cycle of the current item's
// last word, from a round-robin candidate that is registered ahead of time, so the
// only port signals on a same-cycle path are up_last and up_bytes.
module uplink_merge
  import fh_pkg::*;
#(
  parameter int TRAINING_CYCLES = 30_000
) (
  input  logic                    up_clk,
  input  logic                    up_rst,

  input  logic [NUM_PORTS-1:0]    up_frame_ready,
  input  logic [NUM_PORTS-1:0]    up_word_valid,
  input  logic [NUM_PORTS*32-1:0] up_data,
  input  logic [NUM_PORTS-1:0]    up_last,
  input  logic [NUM_PORTS*2-1:0]  up_bytes,
  output logic [NUM_PORTS-1:0]    up_read,

  output logic [31:0]             lane_data,
  output logic [3:0]              lane_flag
);

  localparam logic [15:0] TRAINING_PATTERN = 16'h530F;
  localparam int          BLOCK_INTERVAL   = 512;
  localparam int          TRAINING_BITS    = $clog2(TRAINING_CYCLES + 1);

  // item state: a block word, a frame word of one port, or the gap word
  logic                 in_block;
  logic [1:0]           block_word;
  logic [NUM_PORTS-1:0] reading;
  logic                 in_gap;

  assign up_read = reading;

  // training after reset
  logic [TRAINING_BITS-1:0] training_left;
  logic                     training;

  always_ff @(posedge up_clk or posedge up_rst) begin
    if (up_rst) begin
      training_left <= TRAINING_BITS'(TRAINING_CYCLES);
      training      <= TRAINING_CYCLES > 0;
    end else begin
      if (training_left != '0) training_left <= training_left - 1'b1;
      training <= training_left > TRAINING_BITS'(1);
    end
  end

  // block interval
  // block_age counts words since the first word of the last block, so block_due is
  // high in a decision cycle when that word and the current one span 512 words or
  // more. A block is forced within 512 + 380 words, so 10 bits never wrap.
  logic [9:0] block_age;
  logic       block_due;

  always_ff @(posedge up_clk or posedge up_rst) begin
    if (up_rst) begin
      block_age <= '0;
      block_due <= 1'b0;
    end else if (in_block && block_word == 2'd0) begin
      block_age <= 10'd1;
      block_due <= 1'b0;
    end else begin
      block_age <= block_age + 1'b1;
      block_due <= block_age >= 10'(BLOCK_INTERVAL - 2);
    end
  end

  // round-robin candidate
  // A port counts as waiting one cycle after it shows a whole frame, and the port
  // being read never counts, because its up_frame_ready covers the frame in
  // progress. Ports after the last one served are looked at first, then all from
  // port 0. The candidate is registered once more, so it trails the ports by two
  // cycles. Every frame is at least 16 words long, which leaves it fresh when the
  // next decision comes.
  logic [NUM_PORTS-1:0] after_last;
  logic [NUM_PORTS-1:0] waiting;
  logic [NUM_PORTS-1:0] waiting_after;
  logic [NUM_PORTS-1:0] candidate;
  logic                 candidate_found;

  function automatic logic [NUM_PORTS-1:0] lowest(input logic [NUM_PORTS-1:0] request);
    logic [NUM_PORTS-1:0] below;
    below = '0;
    for (int p = 1; p < NUM_PORTS; p++) below[p] = below[p-1] || request[p-1];
    return request & ~below;
  endfunction

  always_ff @(posedge up_clk or posedge up_rst) begin
    if (up_rst) begin
      waiting         <= '0;
      waiting_after   <= '0;
      candidate       <= '0;
      candidate_found <= 1'b0;
    end else begin
      waiting         <= up_frame_ready & up_word_valid & ~reading;
      waiting_after   <= up_frame_ready & up_word_valid & ~reading & after_last;
      candidate       <= |waiting_after ? lowest(waiting_after) : lowest(waiting);
      candidate_found <= |waiting;
    end
  end

  // decision
  logic                 start_frame;
  logic [NUM_PORTS-1:0] last_hit;
  logic [NUM_PORTS-1:0] short_hit;
  logic                 last_word;
  logic                 short_last;
  logic                 item_end;
  logic                 block_start;

  assign start_frame = !training && !block_due && candidate_found;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_end
    assign last_hit[p]  = reading[p] && up_last[p];
    assign short_hit[p] = reading[p] && up_last[p] && up_bytes[2*p +: 2] != 2'd0;
  end

  assign last_word   = |last_hit;
  assign short_last  = |short_hit;
  assign item_end    = (in_block && block_word == 2'd3) || in_gap || short_last;
  assign block_start = item_end && !start_frame;

  always_ff @(posedge up_clk or posedge up_rst) begin
    if (up_rst) begin
      in_block   <= 1'b1;
      block_word <= '0;
      reading    <= '0;
      in_gap     <= 1'b0;
      after_last <= '0;
    end else begin
      in_block   <= (in_block && block_word != 2'd3) || block_start;
      block_word <= block_start ? 2'd0 : block_word + 1'b1;
      in_gap     <= last_word && !short_last;
      reading    <= (reading & ~{NUM_PORTS{last_word}}) | (item_end && start_frame ? candidate : '0);
      if (item_end && start_frame)
        for (int p = 0; p < NUM_PORTS; p++) after_last[p] <= |(candidate & ~(~NUM_PORTS'(0) << p));
    end
  end

  // word capture
  // reading is one-hot or zero, so the port words are combined by AND-OR rather
  // than a priority chain.
  logic [31:0] selected_data;
  logic [1:0]  selected_bytes;
  logic [31:0] word_data;
  logic        word_frame;
  logic        word_last;
  logic [1:0]  word_bytes;
  logic        word_block;
  logic [1:0]  word_index;

  always_comb begin
    selected_data  = '0;
    selected_bytes = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      selected_data  |= up_data[32*p +: 32] & {32{reading[p]}};
      selected_bytes |= up_bytes[2*p +: 2] & {2{reading[p]}};
    end
  end

  always_ff @(posedge up_clk or posedge up_rst) begin
    if (up_rst) begin
      word_data  <= '0;
      word_frame <= 1'b0;
      word_last  <= 1'b0;
      word_bytes <= '0;
      word_block <= 1'b0;
      word_index <= '0;
    end else begin
      word_data  <= selected_data;
      word_bytes <= selected_bytes;
      word_frame <= |reading;
      word_last  <= last_word;
      word_block <= in_block;
      word_index <= block_word;
    end
  end

  // lanes
  logic [3:0] flags;

  always_comb begin
    flags = 4'b0000;
    if (word_block)
      flags = TRAINING_PATTERN[4*word_index +: 4];
    else if (word_frame && !word_last)
      flags = 4'b1111;
    else if (word_frame)
      case (word_bytes)
        2'd1:    flags = 4'b0001;
        2'd2:    flags = 4'b0011;
        2'd3:    flags = 4'b0111;
        default: flags = 4'b1111;
      endcase
  end

  always_ff @(posedge up_clk or posedge up_rst) begin
    if (up_rst) begin
      lane_data <= '0;
      lane_flag <= '0;
    end else begin
      lane_flag <= flags;
      for (int j = 0; j < 4; j++)
        lane_data[8*j +: 8] <= word_block ? {8{flags[j]}} : (flags[j] ? word_data[8*j +: 8] : 8'h00);
    end
  end

endmodule
