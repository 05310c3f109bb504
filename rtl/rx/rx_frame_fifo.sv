// Receive FIFO of one port, 1,024 words of 36 bits in two block RAMs. The write
// side in rx_clk writes a frame's words at a working pointer and publishes them by
// moving the published pointer at the end of a frame that passed the MAC, unless
// it overflowed or up_clk was in reset; otherwise it returns to the published
// pointer. The read side in up_clk prefetches words of published frames into a
// short queue, so the merge can take one every cycle from first to last.
module rx_frame_fifo (
  // write side, rx_clk
  input  logic        wr_clk,
  input  logic        wr_base_rst,
  input  logic        wr_running,
  input  logic        frame_start,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic [1:0]  word_bytes,
  input  logic        frame_pass,
  input  logic        frame_drop,
  output logic        count_overflow,
  output logic        count_reset,

  // read side, up_clk
  input  logic        rd_clk,
  input  logic        rd_base_rst,
  input  logic        rd_domain_rst,
  output logic        up_frame_ready,
  output logic        up_word_valid,
  output logic [31:0] up_data,
  output logic        up_last,
  output logic [1:0]  up_bytes,
  input  logic        up_read,
  output logic        count_forwarded,
  output logic        count_cut
);

  localparam int ADDR_BITS = 10;

  typedef logic [ADDR_BITS:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is the parity of the Gray bits at and above it, written as its own
  // reduction so that synthesis builds a tree per bit rather than a ripple chain
  // through all the bits.
  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    for (int i = 0; i <= ADDR_BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // Write side

  // resets seen in rx_clk
  // The MAC's running flag stands for the rx_clk domain reset here. It is a flop
  // cleared by that reset, so it can be synchronized like any other level.
  logic domain_running;
  logic domain_reset_seen;
  logic uplink_reset_seen;

  sync_bit u_domain_reset (.clk(wr_clk), .rst(wr_base_rst), .d(wr_running), .q(domain_running));

  assign domain_reset_seen = !domain_running;

  logic rd_running;
  logic uplink_running_wr;

  sync_bit u_uplink_reset (.clk(wr_clk), .rst(wr_base_rst), .d(rd_running), .q(uplink_running_wr));

  assign uplink_reset_seen = !uplink_running_wr;

  // read pointer into rx_clk
  pointer_t read_gray;
  pointer_t read_gray_meta;
  pointer_t read_gray_wr;
  pointer_t read_ptr_wr;

  always_ff @(posedge wr_clk or posedge wr_base_rst) begin
    if (wr_base_rst) begin
      read_gray_meta <= '0;
      read_gray_wr   <= '0;
      read_ptr_wr    <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_wr   <= read_gray_meta;
      read_ptr_wr    <= from_gray(read_gray_wr);
    end
  end

  // frame state
  pointer_t write_ptr;
  pointer_t publish_ptr;
  pointer_t publish_gray;
  logic     frame_open;
  logic     refused;
  logic     overflowed;
  logic     cut_due;
  logic     full;
  logic     write_word;
  logic     keep_frame;
  logic     reject_frame;
  logic     refuse_now;

  assign full         = write_ptr[ADDR_BITS] != read_ptr_wr[ADDR_BITS]
                        && write_ptr[ADDR_BITS-1:0] == read_ptr_wr[ADDR_BITS-1:0];
  assign refuse_now   = refused || uplink_reset_seen;
  assign write_word   = word_valid && !refuse_now && !overflowed && !full && !domain_reset_seen;
  assign keep_frame   = frame_pass && !refuse_now && !overflowed && !(word_valid && full);
  assign reject_frame = frame_drop || (frame_pass && !keep_frame);

  always_ff @(posedge wr_clk or posedge wr_base_rst) begin
    if (wr_base_rst) begin
      write_ptr    <= '0;
      publish_ptr  <= '0;
      publish_gray <= '0;
    end else begin
      if (domain_reset_seen || reject_frame) write_ptr <= publish_ptr;
      else if (write_word)                   write_ptr <= write_ptr + 1'b1;

      if (keep_frame) begin
        publish_ptr  <= write_word ? write_ptr + 1'b1 : write_ptr;
        publish_gray <= to_gray(write_word ? write_ptr + 1'b1 : write_ptr);
      end
    end
  end


  // A frame cut by the domain reset is counted once the domain has left reset.
  // The synchronized reset still shows for two cycles after the MAC is released,
  // and a frame can start in that time. Such a frame is marked as started after
  // the release, so that the reset seen behind it neither closes nor cuts it.
  logic refuse_end;
  logic started_after_release;
  logic reset_cut;

  assign refuse_end = frame_pass && refuse_now;
  assign reset_cut  = domain_reset_seen && !frame_start && !started_after_release;

  always_ff @(posedge wr_clk or posedge wr_base_rst) begin
    if (wr_base_rst) begin
      frame_open            <= 1'b0;
      refused               <= 1'b0;
      overflowed            <= 1'b0;
      cut_due               <= 1'b0;
      started_after_release <= 1'b0;
      count_overflow        <= 1'b0;
      count_reset           <= 1'b0;
    end else begin
      if (frame_start)             started_after_release <= domain_reset_seen;
      else if (!domain_reset_seen) started_after_release <= 1'b0;

      if (frame_start) begin
        frame_open <= 1'b1;
        refused    <= uplink_reset_seen;
        overflowed <= 1'b0;
      end else begin
        if (frame_pass || frame_drop) frame_open <= 1'b0;
        else if (reset_cut)           frame_open <= 1'b0;
        if (uplink_reset_seen && frame_open) refused <= 1'b1;
        if (word_valid && full && !refuse_now) overflowed <= 1'b1;
      end

      if (reset_cut && frame_open)                cut_due <= 1'b1;
      else if (!domain_reset_seen && !refuse_end) cut_due <= 1'b0;

      count_overflow <= frame_pass && !refuse_now && !keep_frame;
      count_reset    <= refuse_end || (cut_due && !domain_reset_seen);
    end
  end

  // Read side

  // published pointer into up_clk
  // The published pointer moves by a whole frame at once, so several of its Gray
  // bits can change together and one sample may mix old and new bits. It moves at
  // most once every 66 rx_clk cycles (a published frame has an SFD and at least
  // 64 bytes), so we take a value only when two successive samples agree.
  pointer_t publish_gray_meta;
  pointer_t publish_gray_rd;
  pointer_t publish_gray_last;
  pointer_t publish_value;
  logic     publish_stable;
  pointer_t published;

  // The compare and the Gray decode get a register stage of their own, because
  // together they made the longest up_clk path of the card.
  always_ff @(posedge rd_clk or posedge rd_base_rst) begin
    if (rd_base_rst) begin
      publish_gray_meta <= '0;
      publish_gray_rd   <= '0;
      publish_gray_last <= '0;
      publish_value     <= '0;
      publish_stable    <= 1'b0;
      published         <= '0;
    end else begin
      publish_gray_meta <= publish_gray;
      publish_gray_rd   <= publish_gray_meta;
      publish_gray_last <= publish_gray_rd;
      publish_stable    <= publish_gray_rd == publish_gray_last;
      publish_value     <= from_gray(publish_gray_last);
      if (publish_stable) published <= publish_value;
    end
  end

  // up_clk domain reset
  // rd_running is cleared by the domain reset and gates the outputs. The skip
  // after a reset uses it through a synchronizer, like the write side does.
  logic uplink_running_rd;
  logic uplink_reset_rd;

  always_ff @(posedge rd_clk or posedge rd_domain_rst) begin
    if (rd_domain_rst) rd_running <= 1'b0;
    else               rd_running <= 1'b1;
  end

  sync_bit u_uplink_reset_rd (.clk(rd_clk), .rst(rd_base_rst), .d(rd_running), .q(uplink_running_rd));

  assign uplink_reset_rd = !uplink_running_rd;

  // prefetch
  // Reads are decided from registered counts only, and each word read comes out
  // of the block RAM's output register two cycles after its fetch. Credits count
  // the words in the queue, the two in flight and the one taken in the cycle
  // before, so six credits keep a word ready every cycle.
  localparam int CREDITS = 6;

  pointer_t    fetch_ptr;
  pointer_t    deliver_ptr;
  logic [2:0]  credits;
  logic        fetch;
  logic        fetched;
  logic        held;
  logic [34:0] held_word;
  logic [34:0] queue_stay [8];
  logic [34:0] queue_next [8];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_count;

  assign fetch = fetch_ptr != published && credits != 3'(CREDITS);

  // Storage
  // Two 1,024 x 18 blocks side by side, bit 35 unused. A word is never read in
  // the cycle it is written, because the read side only reads published words.
  // The output register loads at every edge and the read port only moves with
  // fetch, so held_word carries each fetched word in the cycle in which held is
  // high, as the plain flop behind the RAM did before.
  logic [9:0]  write_row;
  logic [35:0] stored_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_row   = write_ptr[ADDR_BITS-1:0];
  assign stored_word = {1'b0, word_bytes, word_last, word_data};
  assign held_word   = read_word[34:0];

  for (genvar block = 0; block < 2; block++) begin : g_block
    logic [17:0] data_in;
    logic [17:0] data_out;

    assign data_in = stored_word[18*block +: 18];
    assign read_word[18*block +: 18] = data_out;

    /* verilator lint_off PINCONNECTEMPTY */
    DP16KD #(
      .DATA_WIDTH_A (18),
      .DATA_WIDTH_B (18),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("OUTREG"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("DISABLED")
    ) u_ram (
      .CLKA (wr_clk),
      .CEA  (write_word),
      .WEA  (write_word),
      .OCEA (1'b1),
      .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (write_row[9]), .ADA12 (write_row[8]), .ADA11 (write_row[7]), .ADA10 (write_row[6]),
      .ADA9  (write_row[5]), .ADA8  (write_row[4]), .ADA7  (write_row[3]), .ADA6  (write_row[2]),
      .ADA5  (write_row[1]), .ADA4  (write_row[0]),
      .ADA3  (1'b0), .ADA2 (1'b0), .ADA1 (1'b1), .ADA0 (1'b1),
      .DIA17 (data_in[17]), .DIA16 (data_in[16]), .DIA15 (data_in[15]), .DIA14 (data_in[14]),
      .DIA13 (data_in[13]), .DIA12 (data_in[12]), .DIA11 (data_in[11]), .DIA10 (data_in[10]),
      .DIA9  (data_in[9]),  .DIA8  (data_in[8]),  .DIA7  (data_in[7]),  .DIA6  (data_in[6]),
      .DIA5  (data_in[5]),  .DIA4  (data_in[4]),  .DIA3  (data_in[3]),  .DIA2  (data_in[2]),
      .DIA1  (data_in[1]),  .DIA0  (data_in[0]),
      .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (), .DOA11 (), .DOA10 (), .DOA9 (),
      .DOA8  (), .DOA7  (), .DOA6  (), .DOA5  (), .DOA4  (), .DOA3  (), .DOA2  (), .DOA1  (), .DOA0 (),

      .CLKB (rd_clk),
      .CEB  (fetch),
      .WEB  (1'b0),
      .OCEB (1'b1),
      .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (fetch_ptr[9]), .ADB12 (fetch_ptr[8]), .ADB11 (fetch_ptr[7]), .ADB10 (fetch_ptr[6]),
      .ADB9  (fetch_ptr[5]), .ADB8  (fetch_ptr[4]), .ADB7  (fetch_ptr[3]), .ADB6  (fetch_ptr[2]),
      .ADB5  (fetch_ptr[1]), .ADB4  (fetch_ptr[0]),
      .ADB3  (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
      .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0), .DIB8  (1'b0), .DIB7  (1'b0), .DIB6  (1'b0),
      .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0), .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
      .DOB17 (data_out[17]), .DOB16 (data_out[16]), .DOB15 (data_out[15]), .DOB14 (data_out[14]),
      .DOB13 (data_out[13]), .DOB12 (data_out[12]), .DOB11 (data_out[11]), .DOB10 (data_out[10]),
      .DOB9  (data_out[9]),  .DOB8  (data_out[8]),  .DOB7  (data_out[7]),  .DOB6  (data_out[6]),
      .DOB5  (data_out[5]),  .DOB4  (data_out[4]),  .DOB3  (data_out[3]),  .DOB2  (data_out[2]),
      .DOB1  (data_out[1]),  .DOB0  (data_out[0])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  always_ff @(posedge rd_clk) begin
    if (held) begin
      queue_stay[queue_write] <= held_word;
      queue_next[queue_write] <= held_word;
    end
  end

  // Taking a word
  // up_read comes from logic on the asynchronous up_clk reset, and so does
  // rd_running, so either can change just before an edge as that reset asserts.
  // The queue pointers, the counts and the skip logic therefore move on the single
  // flop took, a cycle after the take. A skip is decided on base flops alone, so
  // took_skip may sample it beside took, and a take by the merge is told from
  // those two rather than by a second flop on merge_take, which could disagree
  // with took at that edge.
  logic       took;
  logic       took_last;
  logic       took_skip;
  logic       took_by_merge;
  logic       merge_take;
  logic       skip_take;
  logic       take;
  logic       skipping;
  logic       skipping_next;
  logic       skip_counted;
  logic       reading;

  always_ff @(posedge rd_clk or posedge rd_base_rst) begin
    if (rd_base_rst) begin
      fetch_ptr     <= '0;
      read_gray     <= '0;
      deliver_ptr   <= '0;
      credits       <= '0;
      fetched       <= 1'b0;
      held          <= 1'b0;
      queue_write   <= '0;
      queue_read    <= '0;
      queue_count   <= '0;
      took          <= 1'b0;
      took_last     <= 1'b0;
      took_skip     <= 1'b0;
    end else begin
      fetched <= fetch;
      held    <= fetched;
      if (fetch) begin
        fetch_ptr <= fetch_ptr + 1'b1;
        read_gray <= to_gray(fetch_ptr + 1'b1);
      end
      credits <= credits + 3'(fetch) - 3'(took);

      if (held) queue_write <= queue_write + 1'b1;
      if (took) begin
        queue_read  <= queue_read + 1'b1;
        deliver_ptr <= deliver_ptr + 1'b1;
      end
      queue_count <= queue_count + 3'(held) - 3'(took);

      took          <= take;
      took_last     <= up_last;
      took_skip     <= skip_take;
    end
  end

  assign took_by_merge = took && !took_skip;

  // Output register
  // Every output that the merge uses comes straight from a flop. The register
  // shows the word after the taken one from the cycle after a take, as if the
  // queue had already moved, so it is loaded with take selecting between the
  // words at two flop addresses. Those addresses and the flags are recomputed
  // every cycle from the pointers and took, so whatever a take caught at a reset
  // edge leaves in them is gone two cycles later, while up_word_valid is still
  // held low by the reset.
  logic [2:0]         view_read;
  logic [2:0]         view_next;
  logic [2:0]         view_base;
  logic [2:0]         count_base;
  pointer_t           backlog;
  logic [34:0]        stay_word;
  logic [34:0]        next_word;
  logic               have_word;
  logic               have_stay;
  logic               have_next;
  logic               ready_stay;
  logic               ready_next;
  logic [34:0]        shown;

  // The queue is kept twice, one copy for each read address. With a single
  // array yosys merges the two reads into one port behind an address mux, which
  // puts take ahead of the LUT RAM. A word written at this edge is read from its
  // write data.
  assign stay_word = held && queue_write == view_read ? held_word : queue_stay[view_read];
  assign next_word = held && queue_write == view_next ? held_word : queue_next[view_next];

  assign view_base    = queue_read + 3'(took);
  assign count_base   = queue_count + 3'(held) - 3'(took);
  assign have_stay    = count_base != 3'd0;
  assign have_next    = count_base > 3'd1;
  assign ready_stay   = took ? backlog != pointer_t'(1) : backlog != pointer_t'(0);
  assign ready_next   = took ? backlog != pointer_t'(2) : backlog != pointer_t'(1);

  assign merge_take    = up_read && up_word_valid;
  assign skip_take     = skipping && !uplink_reset_rd && have_word && !(took && took_last);
  assign take          = merge_take || skip_take;
  assign skipping_next = (skipping || (uplink_reset_rd && reading)) && !(skipping && took && took_last);

  always_ff @(posedge rd_clk or posedge rd_base_rst) begin
    if (rd_base_rst) begin
      view_read <= '0;
      view_next <= 3'd1;
      have_word <= 1'b0;
      shown     <= '0;
      backlog   <= '0;
    end else begin
      backlog   <= published - deliver_ptr - pointer_t'(took);
      view_read <= take ? view_base + 1'b1 : view_base;
      view_next <= take ? view_base + 3'd2 : view_base + 1'b1;
      have_word <= take ? have_next : have_stay;
      shown     <= take ? next_word : stay_word;
    end
  end

  // The valid flags are cleared by the domain reset, as rd_running is. The
  // frame flag compares against the published pointer of two cycles before,
  // through backlog, so a new frame shows two cycles later than the pointer moves.
  // That is safe because the words delivered never pass that older pointer.
  always_ff @(posedge rd_clk or posedge rd_domain_rst) begin
    if (rd_domain_rst) begin
      up_word_valid  <= 1'b0;
      up_frame_ready <= 1'b0;
    end else begin
      up_word_valid  <= (take ? have_next : have_stay) && !skipping_next;
      up_frame_ready <= (take ? ready_next : ready_stay) && !skipping_next;
    end
  end

  assign up_data  = shown[31:0];
  assign up_last  = shown[32];
  assign up_bytes = shown[34:33];

  // last word on its way to the serializers
  // After the merge takes a frame's last word, the word passes the merge's word
  // and lane registers and uplink_tx's lane register, all cleared by the up_clk
  // reset, and the ODDRX2F cells take it three edges after the take. The frame is
  // counted there: forwarded if a marker with the same reset and the same depth
  // got through, and cut otherwise. marker_through is the one flop that samples
  // the marker at that edge, and both counts are taken from it, so a reset there
  // counts the frame once either way.
  logic [2:0] last_pending;
  logic [1:0] last_marker;
  logic       marker_through;
  logic       skip_cut;

  always_ff @(posedge rd_clk or posedge rd_base_rst) begin
    if (rd_base_rst) begin
      last_pending   <= '0;
      marker_through <= 1'b0;
    end else begin
      last_pending   <= {last_pending[1:0], took_by_merge && took_last};
      marker_through <= last_marker[1];
    end
  end

  always_ff @(posedge rd_clk or posedge rd_domain_rst) begin
    if (rd_domain_rst) last_marker <= '0;
    else               last_marker <= {last_marker[0], took_by_merge && took_last};
  end

  // An up_clk reset in mid-frame leaves the rest of the frame in the queue and
  // the RAM. It is skipped once the domain has left reset. The two kinds of cut
  // never meet in one cycle, because the merge puts another item between two
  // frames of a port, so a port cannot be reading again within three edges.
  always_ff @(posedge rd_clk or posedge rd_base_rst) begin
    if (rd_base_rst) begin
      reading         <= 1'b0;
      skipping        <= 1'b0;
      skip_counted    <= 1'b0;
      skip_cut        <= 1'b0;
    end else begin
      if (took_by_merge) reading <= !took_last;
      skipping <= skipping_next;
      if (skipping && !uplink_reset_rd) skip_counted <= 1'b1;
      if (skipping && took && took_last) begin
        skip_counted <= 1'b0;
        reading      <= 1'b0;
      end

      skip_cut <= skipping && !uplink_reset_rd && !skip_counted;
    end
  end

  assign count_forwarded = last_pending[2] && marker_through;
  assign count_cut       = skip_cut || (last_pending[2] && !marker_through);

endmodule
