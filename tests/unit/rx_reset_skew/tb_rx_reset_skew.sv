`timescale 1ns/1ps

// Unit testbench of rx_port: rx_clk and up_clk resets whose clears land apart,
// aimed at every edge of a frame's end and of its take by the merge

// The MAC and the FIFO of one copy, as seen from its generate block
`define MAC  u_port.u_mac
`define FIFO u_port.u_fifo

// verilator coverage_off
module tb_rx_reset_skew;

  localparam realtime CORE_HALF = 16.0 / 3.0;
  localparam realtime UP_HALF   = 10.0 / 3.0;
  localparam realtime UP_PERIOD = 2.0 * UP_HALF;
  localparam realtime RX_PERIOD = 8.0;

  // An rx_clk trial clears the early flops this long before the aimed edge and
  // raises the reset this long after it. An up_clk trial raises the request this
  // long before the aimed edge, the early flops clear when domain_reset's output
  // rises, and up_rst and the other flops ROUTE_SKEW_PS later.
  localparam realtime SKEW = 0.2;
  localparam int      ROUTE_SKEW_PS = 400;

  // Copy 0 takes no early clear and copy 1 every clear early.
  // The others draw their early clears afresh for each trial.
  localparam int COPIES = 8;

  localparam int RX_ROUNDS   = 4;
  localparam int UP_ROUNDS   = 4;
  localparam int TRAINING    = 40;
  localparam int GAP         = 4;
  localparam int PIN_TO_MAC  = 4;
  localparam int HOLD_CYCLES = 16;

  localparam int FIRST_RX_OFFSET = -2;
  localparam int LAST_RX_OFFSET  = 3;

  // flops that a domain reset clears
  // The first RX_REGISTERS are the MAC's candidates, and the probe keeps those
  // that the rx_clk reset really clears. The rest are the up_clk side's: the
  // FIFO's flops on rd_domain_rst, the merge's read flop and its link stages.
  localparam int RX_REGISTERS = 7;
  localparam int REGISTERS    = 13;

  localparam int R_RUNNING     = 0;
  localparam int R_STATE       = 1;
  localparam int R_ERROR_SEEN  = 2;
  localparam int R_LENGTH      = 3;
  localparam int R_CRC         = 4;
  localparam int R_WORD        = 5;
  localparam int R_WORD_FILL   = 6;
  localparam int R_RD_RUNNING  = 7;
  localparam int R_WORD_VALID  = 8;
  localparam int R_FRAME_READY = 9;
  localparam int R_LAST_MARKER = 10;
  localparam int R_MERGE_READ  = 11;
  localparam int R_LINK_STAGE  = 12;

  string register_name [REGISTERS] = '{"running", "state", "error_seen", "length", "crc", "word", "word_fill",
                                       "rd_running", "up_word_valid", "up_frame_ready", "last_marker",
                                       "merge read", "link stages"};
  int register_width [REGISTERS] = '{1, 2, 1, 11, 32, 32, 3, 1, 1, 1, 2, 1, 3};
  logic [31:0] register_reset [REGISTERS] = '{32'd0, 32'd0, 32'd0, 32'd0, 32'hFFFF_FFFF, 32'd0, 32'd0,
                                              32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
  bit register_active [REGISTERS];

  function automatic logic [31:0] width_mask(input int index);
    return register_width[index] == 32 ? 32'hFFFF_FFFF : (32'd1 << register_width[index]) - 1;
  endfunction

  // events of the Gray counts
  localparam int FORWARDED  = 0;
  localparam int ERROR      = 1;
  localparam int RUNT       = 2;
  localparam int GIANT      = 3;
  localparam int BAD_FCS    = 4;
  localparam int OVERFLOW   = 5;
  localparam int RESET_DROP = 6;
  localparam int UPLINK_CUT = 7;

  string event_name [8] = '{"forwarded", "error", "runt", "giant", "bad FCS", "overflow", "reset drop",
                            "uplink cut"};

  // aimed frames of the rx_clk trials and the kind each counts as without a reset
  localparam int KINDS      = 8;
  localparam int K_RX_ER    = 1;
  localparam int K_NO_SFD   = 2;
  localparam int K_RUNT     = 3;
  localparam int K_GIANT    = 4;
  localparam int K_BAD_FCS  = 5;
  localparam int K_OVERFLOW = 6;
  localparam int K_REFUSED  = 7;

  string kind_name [KINDS] = '{"good", "RX_ER", "no SFD", "runt", "giant", "bad FCS", "overflow", "refused"};
  int kind_event [KINDS] = '{FORWARDED, ERROR, ERROR, RUNT, GIANT, BAD_FCS, OVERFLOW, RESET_DROP};

  // clocks
  logic core_clk = 1'b0;
  logic up_clk   = 1'b0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(UP_HALF) up_clk = ~up_clk;
  end

  // resets
  logic core_rst = 1'b1;
  logic rx_soft_reset = 1'b0;
  logic up_request = 1'b1;
  logic up_reset;
  logic up_rst;

  domain_reset u_up_reset (.clk(up_clk), .base_rst(core_rst), .request(up_request), .rst(up_reset));
  ecp5_transport_delay u_up_route (.A(up_reset), .delay_ps(ROUTE_SKEW_PS), .Z(up_rst));

  int    errors = 0;
  string first_failure = "";

  function automatic void fail(input string text);
    if (errors == 0)
      first_failure = $sformatf("%0t: %s", $realtime, text);
    if (errors < 20)
      $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endfunction

  typedef byte unsigned bytes_t[$];

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // frames, FCS included, each with its serial number in its first two bytes
  int     serial = 0;
  bytes_t sent_frames [int];

  function automatic bytes_t make_frame(input int length, input bit good_fcs = 1'b1, input bit plain = 1'b0);
    bytes_t frame;
    logic [31:0] fcs;
    serial = (serial + 1) % 65536;
    for (int i = 0; i < length - 4; i++) frame.push_back(plain ? 8'hA5 : byte'($urandom));
    frame[0] = byte'(serial);
    frame[1] = byte'(serial >> 8);
    fcs = crc32(frame);
    if (!good_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame.push_back(byte'(fcs >> (8 * i)));
    sent_frames[serial] = frame;
    return frame;
  endfunction

  // RGMII source
  // One entry a receive clock cycle, data changing 2 ns before each edge of RXC.
  // fall_edge is the RXC edge at which the pins first show RX_DV low after a frame.
  typedef struct packed {
    logic       dv;
    logic       er;
    logic [7:0] data;
  } rgmii_byte_t;

  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  rgmii_byte_t line [$];
  longint      rx_cycles = 0;
  longint      fall_edge = 0;
  int          falls = 0;

  initial begin
    rgmii_byte_t entry;
    logic        dv_before = 1'b0;
    forever begin
      entry = line.size() > 0 ? line.pop_front() : '{dv: 1'b0, er: 1'b0, data: 8'h00};
      #(RX_PERIOD / 4);
      rgmii_rxd    = entry.data[3:0];
      rgmii_rx_ctl = entry.dv;
      #(RX_PERIOD / 4);
      rgmii_rxc = 1'b1;
      rx_cycles++;
      if (dv_before && !entry.dv) begin
        fall_edge = rx_cycles;
        falls++;
      end
      dv_before = entry.dv;
      #(RX_PERIOD / 4);
      rgmii_rxd    = entry.data[7:4];
      rgmii_rx_ctl = entry.dv ^ entry.er;
      #(RX_PERIOD / 4);
      rgmii_rxc = 1'b0;
    end
  end

  task automatic queue_frame(input bytes_t frame, input logic [7:0] sfd = 8'hD5, input int er_at = -1);
    repeat (7) line.push_back('{dv: 1'b1, er: 1'b0, data: 8'h55});
    line.push_back('{dv: 1'b1, er: 1'b0, data: sfd});
    foreach (frame[i]) line.push_back('{dv: 1'b1, er: (i == er_at), data: frame[i]});
    repeat (12) line.push_back('{dv: 1'b0, er: 1'b0, data: 8'h00});
  endtask

  // per copy signals
  logic [31:0] count_gray    [COPIES];
  logic [10:0] publish_gray  [COPIES];
  logic [10:0] read_gray     [COPIES];
  logic        frame_ready   [COPIES];
  logic        word_valid    [COPIES];
  logic        mac_dv        [COPIES];
  logic        rx_reset_high [COPIES];
  logic        merge_busy    [COPIES];
  int          merge_waiting [COPIES];
  int          words_taken   [COPIES];
  int          link_frames   [COPIES];
  logic [31:0] snapshot      [COPIES][REGISTERS];
  logic [31:0] early_mask    [COPIES][REGISTERS];

  bit merge_stall = 1'b0;

  event take_snapshot;
  event clear_early;
  event lift_clears;
  event raise_rx_reset;
  event lift_rx_request;

  // up_clk clears
  // late_up_edges counts the up_clk edges before up_rst rose.
  bit up_aimed    = 1'b0;
  bit whole_clear = 1'b0;
  int up_edges = 0;
  int late_up_edges;

  always @(posedge up_clk) up_edges++;

  always @(posedge up_reset)
    if (up_aimed) ->clear_early;

  // A force would keep the bits that the early clear missed past up_rst, until
  // the next edge, so up_rst forces every such flop whole to its reset value.
  always @(posedge up_rst)
    if (up_aimed) begin
      late_up_edges = up_edges;
      whole_clear   = 1'b1;
      ->clear_early;
      #0.1;
      whole_clear = 1'b0;
      ->lift_clears;
    end

  function automatic logic [31:0] clear_mask(input int k, input int index);
    return whole_clear ? width_mask(index) : early_mask[k][index];
  endfunction

  function automatic logic [31:0] early_value(input logic [31:0] value, input logic [31:0] mask, input int index);
    return (value & ~mask) | (register_reset[index] & mask);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] value;
    for (int i = 0; i < 4; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    logic up_read;

    rx_port #(.DELAY_TAPS(59)) u_port (
      .core_clk         (core_clk),
      .core_rst         (core_rst),
      .rx_soft_reset    (rx_soft_reset),
      .rgmii_rxc        (rgmii_rxc),
      .rgmii_rx_ctl     (rgmii_rx_ctl),
      .rgmii_rxd        (rgmii_rxd),
      .up_clk           (up_clk),
      .up_rst           (up_rst),
      .up_frame_ready   (frame_ready[k]),
      .up_word_valid    (word_valid[k]),
      .up_data          (),
      .up_last          (),
      .up_bytes         (),
      .up_read          (up_read),
      .count_gray       (count_gray[k]),
      .rx_clock_present ()
    );

    assign publish_gray[k]  = `FIFO.publish_gray;
    assign read_gray[k]     = `FIFO.read_gray;
    assign mac_dv[k]        = u_port.rx_dv;
    assign rx_reset_high[k] = u_port.rx_rst;

    // merge
    // Takes a whole frame a word a cycle from the edge after its read flop rises,
    // then waits GAP cycles (a training block) before the next. Its word and lane
    // registers and uplink_tx's lane register are the three link stages, all on
    // up_rst, and the serializers take the last word from the third.
    logic        merge_read;
    int          merge_wait;
    bytes_t      collected;
    logic [2:0]  link_stage;
    int          link_id [3];
    bit          seen_whole [int];

    assign up_read          = merge_read;
    assign merge_busy[k]    = merge_read;
    assign merge_waiting[k] = merge_wait;

    always @(posedge up_clk or posedge up_rst) begin
      if (up_rst) begin
        merge_read <= 1'b0;
        merge_wait <= TRAINING;
        link_stage <= '0;
        collected.delete();
      end else begin
        bit finished;
        finished = 1'b0;
        if (link_stage[2]) link_frames[k]++;
        link_stage <= {link_stage[1:0], 1'b0};
        link_id[2] <= link_id[1];
        link_id[1] <= link_id[0];

        if (merge_read && word_valid[k]) begin
          int valid_bytes;
          valid_bytes = `FIFO.up_last ? (`FIFO.up_bytes == 2'd0 ? 4 : int'(`FIFO.up_bytes)) : 4;
          for (int j = 0; j < valid_bytes; j++) collected.push_back(`FIFO.up_data[8*j +: 8]);
          words_taken[k]++;
          if (`FIFO.up_last) begin
            int id;
            finished = 1'b1;
            id = collected.size() >= 2 ? int'(collected[0]) | (int'(collected[1]) << 8) : -1;
            if (!sent_frames.exists(id) || sent_frames[id] != collected)
              fail($sformatf("copy %0d: the merge read %0d bytes that are no frame sent (first bytes %0d)", k,
                             collected.size(), id));
            else if (seen_whole.exists(id))
              fail($sformatf("copy %0d: frame %0d read whole twice", k, id));
            seen_whole[id] = 1'b1;
            link_stage[0] <= 1'b1;
            link_id[0]    <= id;
            collected.delete();
            merge_read <= 1'b0;
            merge_wait <= GAP;
          end
        end else if (!merge_read && merge_wait == 0 && !merge_stall && frame_ready[k] && word_valid[k]) begin
          merge_read <= 1'b1;
        end
        if (merge_wait != 0 && !finished) merge_wait <= merge_wait - 1;
      end
    end

    // reset request raised at a chosen instant
    always @(raise_rx_reset) force u_port.rx_request = 1'b1;
    always @(lift_rx_request) release u_port.rx_request;

    always @(take_snapshot) begin
      snapshot[k][R_RUNNING]     = 32'(`MAC.running);
      snapshot[k][R_STATE]       = 32'(`MAC.state);
      snapshot[k][R_ERROR_SEEN]  = 32'(`MAC.error_seen);
      snapshot[k][R_LENGTH]      = 32'(`MAC.length);
      snapshot[k][R_CRC]         = 32'(`MAC.crc);
      snapshot[k][R_WORD]        = 32'(`MAC.word);
      snapshot[k][R_WORD_FILL]   = 32'(`MAC.word_fill);
      snapshot[k][R_RD_RUNNING]  = 32'(`FIFO.rd_running);
      snapshot[k][R_WORD_VALID]  = 32'(`FIFO.up_word_valid);
      snapshot[k][R_FRAME_READY] = 32'(`FIFO.up_frame_ready);
      snapshot[k][R_LAST_MARKER] = 32'(`FIFO.last_marker);
      snapshot[k][R_MERGE_READ]  = 32'(merge_read);
      snapshot[k][R_LINK_STAGE]  = 32'(link_stage);
    end

    // early clears
    // Each flop is forced to its value with the chosen bits at their reset value,
    // and released once the reset itself holds it.
    logic        held_running;
    logic [1:0]  held_state;
    logic        held_error_seen;
    logic [10:0] held_length;
    logic [31:0] held_crc;
    logic [31:0] held_word;
    logic [2:0]  held_word_fill;
    logic        held_rd_running;
    logic        held_word_valid;
    logic        held_frame_ready;
    logic [1:0]  held_last_marker;
    logic        held_merge_read;
    logic [2:0]  held_link_stage;

    always @(clear_early) begin
      if (early_mask[k][R_RUNNING] != 0) begin
        held_running = 1'(early_value(32'(`MAC.running), clear_mask(k, R_RUNNING), R_RUNNING));
        force `MAC.running = held_running;
      end
      if (early_mask[k][R_STATE] != 0) begin
        held_state = 2'(early_value(32'(`MAC.state), clear_mask(k, R_STATE), R_STATE));
        /* verilator lint_off ENUMVALUE */
        force `MAC.state = held_state;
        /* verilator lint_on ENUMVALUE */
      end
      if (early_mask[k][R_ERROR_SEEN] != 0) begin
        held_error_seen = 1'(early_value(32'(`MAC.error_seen), clear_mask(k, R_ERROR_SEEN), R_ERROR_SEEN));
        force `MAC.error_seen = held_error_seen;
      end
      if (early_mask[k][R_LENGTH] != 0) begin
        held_length = 11'(early_value(32'(`MAC.length), clear_mask(k, R_LENGTH), R_LENGTH));
        force `MAC.length = held_length;
      end
      if (early_mask[k][R_CRC] != 0) begin
        held_crc = early_value(`MAC.crc, clear_mask(k, R_CRC), R_CRC);
        force `MAC.crc = held_crc;
      end
      if (early_mask[k][R_WORD] != 0) begin
        held_word = early_value(`MAC.word, clear_mask(k, R_WORD), R_WORD);
        force `MAC.word = held_word;
      end
      if (early_mask[k][R_WORD_FILL] != 0) begin
        held_word_fill = 3'(early_value(32'(`MAC.word_fill), clear_mask(k, R_WORD_FILL), R_WORD_FILL));
        force `MAC.word_fill = held_word_fill;
      end
      if (early_mask[k][R_RD_RUNNING] != 0) begin
        held_rd_running = 1'(early_value(32'(`FIFO.rd_running), clear_mask(k, R_RD_RUNNING), R_RD_RUNNING));
        force `FIFO.rd_running = held_rd_running;
      end
      if (early_mask[k][R_WORD_VALID] != 0) begin
        held_word_valid = 1'(early_value(32'(`FIFO.up_word_valid), clear_mask(k, R_WORD_VALID), R_WORD_VALID));
        force `FIFO.up_word_valid = held_word_valid;
      end
      if (early_mask[k][R_FRAME_READY] != 0) begin
        held_frame_ready = 1'(early_value(32'(`FIFO.up_frame_ready), clear_mask(k, R_FRAME_READY), R_FRAME_READY));
        force `FIFO.up_frame_ready = held_frame_ready;
      end
      if (early_mask[k][R_LAST_MARKER] != 0) begin
        held_last_marker = 2'(early_value(32'(`FIFO.last_marker), clear_mask(k, R_LAST_MARKER), R_LAST_MARKER));
        force `FIFO.last_marker = held_last_marker;
      end
      if (early_mask[k][R_MERGE_READ] != 0) begin
        held_merge_read = 1'(early_value(32'(merge_read), clear_mask(k, R_MERGE_READ), R_MERGE_READ));
        force merge_read = held_merge_read;
      end
      if (early_mask[k][R_LINK_STAGE] != 0) begin
        held_link_stage = 3'(early_value(32'(link_stage), clear_mask(k, R_LINK_STAGE), R_LINK_STAGE));
        force link_stage = held_link_stage;
      end
    end

    always @(lift_clears) begin
      release `MAC.running;
      release `MAC.state;
      release `MAC.error_seen;
      release `MAC.length;
      release `MAC.crc;
      release `MAC.word;
      release `MAC.word_fill;
      release `FIFO.rd_running;
      release `FIFO.up_word_valid;
      release `FIFO.up_frame_ready;
      release `FIFO.last_marker;
      release merge_read;
      release link_stage;
    end

    // Gray counts and the read pointer, one step to the successor at a time
    logic [31:0] gray_before = '0;
    logic [10:0] read_before = '0;

    function automatic void check_steps(input int first, input int last);
      for (int e = first; e <= last; e++) begin
        logic [3:0] previous;
        logic [3:0] current;
        previous = gray_before[4*e +: 4];
        current  = count_gray[k][4*e +: 4];
        if (current != previous && gray_to_binary(current) != 4'(gray_to_binary(previous) + 4'd1))
          fail($sformatf("copy %0d: %s count stepped from Gray %b to %b at one edge", k, event_name[e], previous,
                         current));
        gray_before[4*e +: 4] = current;
      end
    endfunction

    always @(posedge rgmii_rxc) begin
      #0.5;
      if (!core_rst) check_steps(ERROR, RESET_DROP);
    end

    always @(posedge up_clk) begin
      #0.5;
      if (!core_rst) begin
        check_steps(FORWARDED, FORWARDED);
        check_steps(UPLINK_CUT, UPLINK_CUT);
        if ($countones(read_gray[k] ^ read_before) > 1)
          fail($sformatf("copy %0d: read_gray stepped from %b to %b at one up_clk edge", k, read_before,
                         read_gray[k]));
      end
      read_before = read_gray[k];
    end
  end

  // counts
  int counts_before [COPIES][8];
  int links_before  [COPIES];

  function automatic int event_count(input int k, input int e);
    return int'(gray_to_binary(count_gray[k][4*e +: 4]));
  endfunction

  function automatic void mark_counts();
    for (int k = 0; k < COPIES; k++) begin
      for (int e = 0; e < 8; e++) counts_before[k][e] = event_count(k, e);
      links_before[k] = link_frames[k];
    end
  endfunction

  function automatic int count_delta(input int k, input int e);
    return (event_count(k, e) - counts_before[k][e] + 16) % 16;
  endfunction

  function automatic string count_text(input int k);
    string text = "";
    for (int e = 0; e < 8; e++)
      if (count_delta(k, e) != 0) text = {text, $sformatf(" %s %0d", event_name[e], count_delta(k, e))};
    return text == "" ? " nothing" : text;
  endfunction

  // placements
  function automatic void draw_masks(input bit up_side);
    for (int k = 0; k < COPIES; k++) begin
      for (int r = 0; r < REGISTERS; r++) begin
        bit in_side = up_side ? r >= RX_REGISTERS : r < RX_REGISTERS;
        early_mask[k][r] = '0;
        if (!in_side || !register_active[r] || k == 0) continue;
        if (k == 1) begin
          early_mask[k][r] = width_mask(r);
        end else begin
          case ($urandom_range(2, 0))
            0: early_mask[k][r] = '0;
            1: early_mask[k][r] = width_mask(r);
            default: early_mask[k][r] = $urandom & width_mask(r);
          endcase
        end
      end
    end
  endfunction

  function automatic string placement(input int k);
    string text = "";
    for (int r = 0; r < REGISTERS; r++)
      if (early_mask[k][r] != 0) begin
        if (text != "") text = {text, ", "};
        text = {text, $sformatf("%s %0h", register_name[r], early_mask[k][r])};
      end
    if (text == "") text = "none early";
    return text;
  endfunction

  // A string literal chosen by ?: is padded to the longer one in this simulator,
  // so words chosen at run time go through these.
  function automatic string move_word(input bit moved);
    string word = "held";
    if (moved) word = "moved";
    return word;
  endfunction

  function automatic string offset_text(input int offset);
    return offset < 0 ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  // moves at the aimed edge
  // A crossing register whose load at the aimed edge differs between copies
  // loads from a flop that the reset clears, so in the device its bits could
  // take the two values apart. Copies are compared with copy 0, which has no
  // early clear.
  logic [31:0] gray_pre    [COPIES];
  logic [10:0] publish_pre [COPIES];
  logic [10:0] read_pre    [COPIES];
  int          tear_conditions = 0;

  function automatic void sample_pre();
    for (int k = 0; k < COPIES; k++) begin
      gray_pre[k]    = count_gray[k];
      publish_pre[k] = publish_gray[k];
      read_pre[k]    = read_gray[k];
    end
  endfunction

  function automatic void check_moves(input string where);
    for (int k = 1; k < COPIES; k++) begin
      for (int e = 0; e < 8; e++) begin
        bit moved_here = count_gray[k][4*e +: 4] != gray_pre[k][4*e +: 4];
        bit moved_zero = count_gray[0][4*e +: 4] != gray_pre[0][4*e +: 4];
        if (moved_here != moved_zero) begin
          tear_conditions++;
          fail($sformatf("%s: %s count %s at the aimed edge in copy %0d (%s) but %s in copy 0", where,
                         event_name[e], move_word(moved_here), k, placement(k), move_word(moved_zero)));
        end
      end
      if ((publish_gray[k] != publish_pre[k]) != (publish_gray[0] != publish_pre[0])
          || (read_gray[k] != read_pre[k]) != (read_gray[0] != read_pre[0])) begin
        tear_conditions++;
        fail($sformatf("%s: a FIFO pointer moved at the aimed edge in copy %0d (%s) and not in copy 0, or the reverse",
                       where, k, placement(k)));
      end
    end
  endfunction

  // Copies must agree before the early clears, or a comparison means nothing.
  function automatic void check_step_with_zero(input string where);
    for (int k = 1; k < COPIES; k++)
      if (frame_ready[k] != frame_ready[0] || word_valid[k] != word_valid[0] || merge_busy[k] != merge_busy[0]
          || words_taken[k] != words_taken[0] || mac_dv[k] != mac_dv[0])
        fail($sformatf("%s: copy %0d out of step with copy 0 before the aimed edge", where, k));
  endfunction

  // reset holds
  task automatic hold_rx_reset();
    @(posedge core_clk);
    #0.5;
    ->lift_rx_request;
    repeat (HOLD_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rx_soft_reset = 1'b0;
    for (int i = 0; i < 200; i++) begin
      bit any_high = 1'b0;
      foreach (rx_reset_high[k]) if (rx_reset_high[k]) any_high = 1'b1;
      if (!any_high) break;
      @(posedge rgmii_rxc);
    end
    repeat (8) @(posedge rgmii_rxc);
  endtask

  // Waits for the pins to go idle and every copy's FIFO to be read empty.
  task automatic settle(input string where, input bit drain = 1'b1);
    while (line.size() > 0) @(posedge rgmii_rxc);
    repeat (12) @(posedge rgmii_rxc);
    if (drain) begin
      int quiet = 0;
      for (int i = 0; i < 5000 && quiet < 12; i++) begin
        bit busy = 1'b0;
        foreach (frame_ready[k]) if (frame_ready[k] || merge_busy[k] || merge_waiting[k] > GAP) busy = 1'b1;
        quiet = busy ? 0 : quiet + 1;
        @(posedge up_clk);
      end
      foreach (frame_ready[k])
        if (frame_ready[k] || merge_busy[k]) fail($sformatf("%s: copy %0d still holds a frame", where, k));
    end
    repeat (40) @(posedge up_clk);
  endtask

  // probe of the MAC's flops
  // The rx_clk reset is raised between two edges in mid-frame, and every
  // candidate that takes its reset value at once is cleared by it. Each must be
  // away from its reset value before, or the probe cannot tell.
  task automatic probe_rx_flops();
    logic [31:0] mid_frame [REGISTERS];
    bytes_t frame;
    frame = make_frame(120, 1'b1, 1'b1);
    mark_counts();
    queue_frame(frame, 8'hD5, 3);
    while (!mac_dv[0]) @(posedge rgmii_rxc);
    repeat (40) @(posedge rgmii_rxc);
    #(RX_PERIOD / 2);
    ->take_snapshot;
    #0.01;
    mid_frame = snapshot[0];
    ->raise_rx_reset;
    rx_soft_reset = 1'b1;
    #0.1;
    ->take_snapshot;
    #0.01;
    for (int r = 0; r < RX_REGISTERS; r++) begin
      logic [31:0] mask;
      mask = width_mask(r);
      if ((mid_frame[r] & mask) == (register_reset[r] & mask))
        fail($sformatf("probe: %s already at its reset value in mid-frame", register_name[r]));
      register_active[r] = (snapshot[0][r] & mask) == (register_reset[r] & mask);
    end
    line = {};
    hold_rx_reset();
    settle("probe");
    for (int k = 0; k < COPIES; k++)
      if (count_delta(k, RESET_DROP) != 1 || count_text(k) != " reset drop 1")
        fail($sformatf("probe: copy %0d counted%s for the frame cut in mid-frame", k, count_text(k)));
  endtask

  // rx_clk trials
  // The aimed edge is counted from D, the edge at which the MAC first takes RX_DV
  // low after the frame, PIN_TO_MAC edges after the pins show it.
  int rx_trials [KINDS][FIRST_RX_OFFSET:LAST_RX_OFFSET];
  int rx_own    [KINDS][FIRST_RX_OFFSET:LAST_RX_OFFSET];
  int rx_reset  [KINDS][FIRST_RX_OFFSET:LAST_RX_OFFSET];
  int rx_wrong  [KINDS][FIRST_RX_OFFSET:LAST_RX_OFFSET];

  task automatic rx_trial(input int kind, input int offset);
    bytes_t frame;
    int     falls_before;
    string  where;
    logic   dv_at_mac;
    int     own;
    where = $sformatf("%s at D%s", kind_name[kind], offset_text(offset));
    own   = kind_event[kind];

    case (kind)
      K_RX_ER:    frame = make_frame(80);
      K_NO_SFD:   frame = make_frame(80);
      K_RUNT:     frame = make_frame($urandom_range(63, 40));
      K_GIANT:    frame = make_frame(1600);
      K_BAD_FCS:  frame = make_frame($urandom_range(100, 64), 1'b0);
      K_OVERFLOW: frame = make_frame(300);
      default:    frame = make_frame($urandom_range(100, 64));
    endcase

    if (kind == K_REFUSED) begin
      up_request = 1'b1;
      repeat (10) @(posedge rgmii_rxc);
    end

    mark_counts();
    draw_masks(1'b0);
    foreach (words_taken[k]) words_taken[k] = 0;
    falls_before = falls;
    queue_frame(frame, kind == K_NO_SFD ? 8'h57 : 8'hD5, kind == K_RX_ER ? $urandom_range(70, 10) : -1);
    wait (falls != falls_before);
    repeat (PIN_TO_MAC - 1 + offset) @(posedge rgmii_rxc);
    #(RX_PERIOD - SKEW - 0.1);
    check_step_with_zero(where);
    sample_pre();
    dv_at_mac = mac_dv[0];
    #0.1;
    ->clear_early;
    @(posedge rgmii_rxc);
    #0.1;
    check_moves(where);
    #(SKEW - 0.1);
    ->raise_rx_reset;
    rx_soft_reset = 1'b1;
    #0.1;
    ->lift_clears;
    if (dv_at_mac != (offset < 0))
      fail($sformatf("%s: RX_DV at the MAC before the aimed edge was %0d, the aim expects %0d", where, dv_at_mac,
                     offset < 0));

    hold_rx_reset();
    if (kind == K_REFUSED) up_request = 1'b0;
    settle(where, kind != K_OVERFLOW);

    rx_trials[kind][offset] += COPIES;
    for (int k = 0; k < COPIES; k++) begin
      int total = 0;
      int outcome = -1;
      for (int e = 0; e < 8; e++) begin
        total += count_delta(k, e);
        if (count_delta(k, e) != 0) outcome = e;
      end
      if (total != 1 || (outcome != own && outcome != RESET_DROP)) begin
        rx_wrong[kind][offset]++;
        fail($sformatf("%s: copy %0d (%s) counted%s, expected one %s or one reset drop", where, k, placement(k),
                       count_text(k), event_name[own]));
      end else if (k == 0 && outcome != (offset < 0 ? RESET_DROP : own)) begin
        rx_wrong[kind][offset]++;
        fail($sformatf("%s: copy 0 counted%s, expected one %s", where, count_text(k),
                       event_name[offset < 0 ? RESET_DROP : own]));
      end else if (outcome == RESET_DROP && own != RESET_DROP) begin
        rx_reset[kind][offset]++;
      end else begin
        rx_own[kind][offset]++;
      end
    end
  endtask

  // up_clk trials
  // Frame A and frame B wait whole in every FIFO. The merges start together, so
  // A's first word is taken at edge f and its last at f + words - 1, and the
  // aimed edge is f + offset.
  localparam int UP_PLACES = 8;

  string up_place_name [UP_PLACES] = '{"before first take", "first word", "middle words", "last word",
                                       "last + 1", "last + 2", "last + 3", "last + 4"};
  int up_trials [UP_PLACES];
  int up_sent   [UP_PLACES];
  int up_cut    [UP_PLACES];
  int up_wrong  [UP_PLACES];
  int up_late   [UP_PLACES];
  int up_early  [UP_PLACES];

  function automatic int up_place(input int offset, input int words);
    if (offset < 0) return 0;
    if (offset == 0) return 1;
    if (offset < words - 1) return 2;
    return 3 + offset - (words - 1);
  endfunction

  task automatic up_trial(input int length, input int offset);
    bytes_t frame_a;
    bytes_t frame_b;
    int     words;
    int     place;
    string  where;
    int     taken_expected;
    int     first_take;
    bit     cut_expected;
    words = (length + 3) / 4;
    place = up_place(offset, words);
    where = $sformatf("take of %0d words at f%s (%s)", words, offset_text(offset), up_place_name[place]);

    merge_stall = 1'b1;
    frame_a = make_frame(length);
    frame_b = make_frame($urandom_range(100, 64));
    queue_frame(frame_a);
    queue_frame(frame_b);
    while (line.size() > 0) @(posedge rgmii_rxc);
    repeat (100) @(posedge up_clk);
    for (int k = 0; k < COPIES; k++)
      if (!frame_ready[k] || merge_waiting[k] != 0)
        fail($sformatf("%s: copy %0d not ready to read", where, k));
    mark_counts();
    draw_masks(1'b1);
    foreach (words_taken[k]) words_taken[k] = 0;

    @(posedge up_clk);
    #0.5;
    first_take = up_edges + 2;
    merge_stall = 1'b0;
    repeat (1 + offset) @(posedge up_clk);
    #(UP_PERIOD - SKEW - 0.1 - (offset < 0 ? 0.5 : 0.0));
    check_step_with_zero(where);
    sample_pre();
    #0.1;
    up_aimed   = 1'b1;
    up_request = 1'b1;
    @(posedge up_clk);
    #0.1;
    check_moves(where);
    taken_expected = offset < 0 ? 0 : (offset + 1 > words ? words : offset + 1);
    if (words_taken[0] != taken_expected)
      fail($sformatf("%s: copy 0 had taken %0d words at the aimed edge, the aim expects %0d", where,
                     words_taken[0], taken_expected));
    repeat (20) @(posedge up_clk);
    up_request = 1'b0;
    up_aimed   = 1'b0;
    settle(where);

    // A reset that asserts before the serializers take the last word, three
    // edges after its take, cuts a frame whose first word was taken. Copy 0
    // has every clear with up_rst.
    cut_expected = late_up_edges >= first_take && late_up_edges < first_take + words + 2;
    up_trials[place] += COPIES;
    for (int k = 0; k < COPIES; k++) begin
      int others = 0;
      for (int e = ERROR; e <= RESET_DROP; e++) others += count_delta(k, e);
      if (count_delta(k, FORWARDED) + count_delta(k, UPLINK_CUT) != 2 || count_delta(k, UPLINK_CUT) > 1
          || others != 0) begin
        up_wrong[place]++;
        fail($sformatf("%s: copy %0d (%s) counted%s for two frames", where, k, placement(k), count_text(k)));
        continue;
      end
      if (count_delta(k, UPLINK_CUT) == 1) up_cut[place]++;
      else                                 up_sent[place]++;
      if (link_frames[k] - links_before[k] != count_delta(k, FORWARDED)) begin
        if (link_frames[k] - links_before[k] > count_delta(k, FORWARDED)) up_late[place]++;
        else                                                              up_early[place]++;
        fail($sformatf("%s: copy %0d (%s) counted %0d forwarded, %0d frames reached the serializers whole", where,
                       k, placement(k), count_delta(k, FORWARDED), link_frames[k] - links_before[k]));
      end
      if (k == 0 && count_delta(k, UPLINK_CUT) != int'(cut_expected)) begin
        string expected = "two forwarded";
        if (cut_expected) expected = "one cut and one forwarded";
        fail($sformatf("%s: copy 0 counted%s, expected %s", where, count_text(k), expected));
      end
    end
  endtask

  initial begin
    foreach (register_active[r]) register_active[r] = r >= RX_REGISTERS;
    foreach (link_frames[k]) link_frames[k] = 0;
    foreach (words_taken[k]) words_taken[k] = 0;

    repeat (20) @(posedge core_clk);
    core_rst = 1'b0;
    repeat (10) @(posedge up_clk);
    @(negedge up_clk);
    up_request = 1'b0;
    repeat (1500) @(posedge core_clk);
    for (int k = 0; k < COPIES; k++)
      if (rx_reset_high[k]) fail($sformatf("copy %0d: rx_clk domain still in reset after start-up", k));

    probe_rx_flops();
    begin
      string text = "";
      for (int r = 0; r < RX_REGISTERS; r++) if (register_active[r]) text = {text, " ", register_name[r]};
      $display("rx_clk reset clears in the MAC:%s", text);
      if (text == "") fail("probe: the rx_clk reset clears none of the MAC's candidates");
    end

    // rx_clk trials, kinds in order, the overflow kind behind a FIFO filled with
    // the merges stalled
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind == K_OVERFLOW) begin
        mark_counts();
        merge_stall = 1'b1;
        queue_frame(make_frame(1518));
        queue_frame(make_frame(1518));
        queue_frame(make_frame(1000));
        settle("overflow fill", 1'b0);
        for (int k = 0; k < COPIES; k++)
          if (count_text(k) != " nothing") fail($sformatf("overflow fill: copy %0d counted%s", k, count_text(k)));
      end
      for (int round = 0; round < RX_ROUNDS; round++)
        for (int offset = FIRST_RX_OFFSET; offset <= LAST_RX_OFFSET; offset++)
          rx_trial(kind, offset);
      if (kind == K_OVERFLOW) begin
        mark_counts();
        merge_stall = 1'b0;
        settle("overflow drain");
        for (int k = 0; k < COPIES; k++)
          if (count_text(k) != " forwarded 3")
            fail($sformatf("overflow drain: copy %0d counted%s for the three waiting frames", k, count_text(k)));
      end
    end

    // up_clk trials, every edge from the one before the first take to four after
    // the last, with L mod 4 taking each value
    for (int round = 0; round < UP_ROUNDS; round++) begin
      int length = 64 + round;
      for (int offset = -1; offset <= (length + 3) / 4 + 3; offset++) up_trial(length, offset);
    end

    $display("rx_clk reset, aimed frame and edge   copies  own kind  reset drop  wrong");
    for (int kind = 0; kind < KINDS; kind++)
      for (int offset = FIRST_RX_OFFSET; offset <= LAST_RX_OFFSET; offset++)
        $display("%-9s D%-3s                          %6d  %8d  %10d  %5d", kind_name[kind], offset_text(offset),
                 rx_trials[kind][offset], rx_own[kind][offset], rx_reset[kind][offset], rx_wrong[kind][offset]);
    $display("up_clk reset, aimed edge   copies  forwarded  cut  wrong  cut, whole on link  forwarded, cut on link");
    for (int place = 0; place < UP_PLACES; place++)
      $display("%-24s  %6d  %9d  %3d  %5d  %18d  %22d", up_place_name[place], up_trials[place], up_sent[place],
               up_cut[place], up_wrong[place], up_late[place], up_early[place]);
    $display("%0d frames made, %0d tear conditions", serial, tear_conditions);

    if (errors == 0)
      $display("TEST unit_rx_reset_skew PASS");
    else
      $display("TEST unit_rx_reset_skew FAIL %0d errors, first at %s", errors, first_failure);
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST unit_rx_reset_skew FAIL time-out");
    $finish;
  end

endmodule
