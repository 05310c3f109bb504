`timescale 1ns/1ps

// Unit testbench of the uplink end of a receive FIFO: rx_frame_fifo and
// uplink_merge with uplink_tx's lane register, up_clk resets placed around the
// take of a frame's last word, and the forwarded and cut counts checked against
// the words that reach the serializers

// verilator coverage_off
module tb_uplink_cut;
  import fh_pkg::*;

  // Reset placement: the request rises 0.5 ns after this edge, counted from the
  // edge at which the FIFO registers the merge's take of the last word. The
  // reset itself asserts two edges later.
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET  = 5;
  localparam int ROUNDS       = 40;
  localparam int TRAINING     = 40;

  logic rx_clk = 1'b0;
  logic up_clk = 1'b0;

  initial forever #4.0 rx_clk = ~rx_clk;
  initial begin
    #1.3;
    forever #3.3333 up_clk = ~up_clk;
  end

  // resets
  logic base_rst = 1'b1;
  logic up_base_rst;
  logic up_request = 1'b1;
  logic up_rst;

  logic up_base_run;

  sync_bit u_base (.clk(up_clk), .rst(base_rst), .d(1'b1), .q(up_base_run));
  assign up_base_rst = !up_base_run;

  domain_reset u_up_reset (.clk(up_clk), .base_rst(base_rst), .request(up_request), .rst(up_rst));

  // write side stimulus, rx_clk
  logic        frame_start = 1'b0;
  logic        word_valid = 1'b0;
  logic [31:0] word_data = '0;
  logic        word_last = 1'b0;
  logic [1:0]  word_bytes = '0;
  logic        frame_pass = 1'b0;

  logic        up_frame_ready;
  logic        up_word_valid;
  logic [31:0] up_data;
  logic        up_last;
  logic [1:0]  up_bytes;
  logic        up_read;
  logic        count_forwarded;
  logic        count_cut;
  logic        count_overflow;
  logic        count_refused;

  rx_frame_fifo u_fifo (
    .wr_clk          (rx_clk),
    .wr_base_rst     (base_rst),
    .wr_running      (!base_rst),
    .frame_start     (frame_start),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_bytes      (word_bytes),
    .frame_pass      (frame_pass),
    .frame_drop      (1'b0),
    .count_overflow  (count_overflow),
    .count_reset     (count_refused),
    .rd_clk          (up_clk),
    .rd_base_rst     (up_base_rst),
    .rd_domain_rst   (up_rst),
    .up_frame_ready  (up_frame_ready),
    .up_word_valid   (up_word_valid),
    .up_data         (up_data),
    .up_last         (up_last),
    .up_bytes        (up_bytes),
    .up_read         (up_read),
    .count_forwarded (count_forwarded),
    .count_cut       (count_cut)
  );

  logic [NUM_PORTS-1:0] port_reads;
  logic [31:0]          lane_data;
  logic [3:0]           lane_flag;

  uplink_merge #(.TRAINING_CYCLES(TRAINING)) u_merge (
    .up_clk         (up_clk),
    .up_rst         (up_rst),
    .up_frame_ready ({7'd0, up_frame_ready}),
    .up_word_valid  ({7'd0, up_word_valid}),
    .up_data        ({224'd0, up_data}),
    .up_last        ({7'd0, up_last}),
    .up_bytes       ({14'd0, up_bytes}),
    .up_read        (port_reads),
    .lane_data      (lane_data),
    .lane_flag      (lane_flag)
  );

  assign up_read = port_reads[0];

  // uplink_tx's lane register, as in the design
  logic [31:0] data_word;
  logic [3:0]  flag_word;

  always_ff @(posedge up_clk or posedge up_rst) begin
    if (up_rst) begin
      data_word <= '0;
      flag_word <= '0;
    end else begin
      data_word <= lane_data;
      flag_word <= lane_flag;
    end
  end

  int    errors = 0;
  string first_failure = "";

  function automatic void fail(input string text);
    if (errors == 0)
      first_failure = $sformatf("%0t: %s", $realtime, text);
    if (errors < 20)
      $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endfunction

  // frames of 16 to 40 whole words, a word every four rx_clk cycles as the MAC
  // writes them, each word tagged with 0xA5, the frame and its index
  int frame_words [int];
  int frames_written = 0;
  bit source_on = 1'b1;

  initial begin
    int words;
    int id = 1;
    @(negedge base_rst);
    repeat (10) @(posedge rx_clk);
    while (source_on) begin
      words = $urandom_range(40, 16);
      frame_words[id] = words;
      @(posedge rx_clk);
      frame_start <= 1'b1;
      @(posedge rx_clk);
      frame_start <= 1'b0;
      for (int index = 0; index < words; index++) begin
        repeat (3) @(posedge rx_clk);
        word_valid <= 1'b1;
        word_data  <= {8'hA5, 8'(id), 16'(index)};
        word_last  <= index == words - 1;
        word_bytes <= 2'd0;
        frame_pass <= index == words - 1;
        @(posedge rx_clk);
        word_valid <= 1'b0;
        word_last  <= 1'b0;
        frame_pass <= 1'b0;
      end
      frames_written++;
      id = (id % 255) + 1;
      repeat ($urandom_range(60, 30)) @(posedge rx_clk);
    end
  end

  // words that the serializers take, and whole frames among them
  int serial_id = -1;
  int serial_next = 0;
  int whole_count = 0;

  always @(posedge up_clk) begin
    if (flag_word != 4'd0 && data_word[31:24] == 8'hA5) begin
      if (data_word[15:0] == 16'd0) begin
        serial_id   = int'(data_word[23:16]);
        serial_next = 1;
      end else if (serial_id == int'(data_word[23:16]) && int'(data_word[15:0]) == serial_next) begin
        serial_next++;
      end else begin
        serial_id = -1;
      end
      if (serial_id >= 0 && serial_next == frame_words[serial_id]) begin
        whole_count++;
        serial_id = -1;
      end
    end else if (serial_id >= 0) begin
      serial_id = -1;
    end
  end

  // counts, and frames that the write side refused during a reset or could not hold
  int forwarded = 0;
  int cut = 0;
  int refused = 0;

  always @(posedge up_clk) begin
    if (!up_base_rst) begin
      forwarded += int'(count_forwarded);
      cut       += int'(count_cut);
    end
  end

  always @(posedge rx_clk)
    if (!base_rst) refused += int'(count_refused) + int'(count_overflow);

  // placement
  int tally_forwarded [FIRST_OFFSET:LAST_OFFSET];
  int tally_cut       [FIRST_OFFSET:LAST_OFFSET];
  int tally_whole     [FIRST_OFFSET:LAST_OFFSET];

  initial begin
    int words;
    int forwarded_before;
    int cut_before;
    int whole_before;
    repeat (10) @(posedge up_clk);
    base_rst = 1'b0;
    repeat (10) @(posedge up_clk);
    up_request = 1'b0;

    for (int round = 0; round < ROUNDS; round++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        repeat ($urandom_range(400, 200)) @(posedge up_clk);
        forwarded_before = forwarded;
        cut_before       = cut;
        whole_before     = whole_count;
        // the merge takes a frame's words on consecutive edges, so the last take is
        // registered words - 1 edges after the first
        @(posedge up_clk iff (u_fifo.took_by_merge && !u_fifo.reading));
        words = frame_words[int'(up_data[23:16])];
        repeat (words - 2 + offset) @(posedge up_clk);
        #0.5 up_request = 1'b1;
        repeat (30) @(posedge up_clk);
        up_request = 1'b0;
        repeat (TRAINING + 400) @(posedge up_clk);
        tally_forwarded[offset] += forwarded - forwarded_before;
        tally_cut[offset]       += cut - cut_before;
        tally_whole[offset]     += whole_count - whole_before;
      end
    end

    source_on = 1'b0;
    repeat (3000) @(posedge up_clk);

    $display("offset  whole  forwarded  cut");
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      $display("%6d  %5d  %9d  %3d", offset, tally_whole[offset], tally_forwarded[offset], tally_cut[offset]);
    $display("%0d frames written, %0d whole on the lanes, %0d forwarded, %0d cut, %0d refused", frames_written,
             whole_count, forwarded, cut, refused);
    if (forwarded != whole_count)
      fail($sformatf("%0d frames counted forwarded, %0d reached the serializers whole", forwarded, whole_count));
    if (forwarded + cut + refused != frames_written)
      fail($sformatf("%0d forwarded, %0d cut and %0d refused of %0d frames", forwarded, cut, refused,
                     frames_written));

    if (errors == 0)
      $display("TEST unit_uplink_cut PASS");
    else
      $display("TEST unit_uplink_cut FAIL %0d errors, first at %s", errors, first_failure);
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST unit_uplink_cut FAIL time-out");
    $finish;
  end

endmodule
