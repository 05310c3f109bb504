`timescale 1ns/1ps

// Unit testbench of the ingress crossing: in_clk resets whose request and pointer
// reach core_clk at different edges

// The write side's visible pointer, the first flop that samples it in core_clk
// and the first flop of the request synchronizer
`define VISIBLE_GRAY u_fifo.visible_gray
`define VISIBLE_META u_fifo.visible_gray_meta
`define REQUEST_FIRST u_fifo.u_request_to_rd.stages[0]

// Signals that aim the stray-write trials
`define WRITE_POINTER u_fifo.write_ptr
`define READ_POINTER u_fifo.read_ptr
`define VISIBLE_RD u_fifo.visible_gray_rd
`define WRITER_OPEN u_writer.open
`define WRITER_WRITING u_writer.writing
`define WRITER_WORD_INDEX u_writer.word_index

// Flops that the in_clk reset clears and that the write side samples, each as
// index, path, width, reset value and group (0 FIFO, 1 writer). Only flops that
// in_rst or wr_rst clear belong here. The edge trials hold a chosen part of them
// at their old value until just after the landing edge.
`define SKEWED_FLOPS \
  `SKEWED_FLOP(0,  u_fifo.write_request,       1,  1'b1,    0) \
  `SKEWED_FLOP(1,  u_fifo.write_ack,           1,  1'b0,    0) \
  `SKEWED_FLOP(2,  u_fifo.wr_ready,            1,  1'b0,    0) \
  `SKEWED_FLOP(3,  u_fifo.u_hold_to_wr.stages, 2,  2'b00,   0) \
  `SKEWED_FLOP(4,  u_fifo.write_ptr,           10, 10'd0,   0) \
  `SKEWED_FLOP(5,  u_fifo.commit_ptr,          10, 10'd0,   0) \
  `SKEWED_FLOP(6,  u_fifo.read_gray_meta,      10, 10'd0,   0) \
  `SKEWED_FLOP(7,  u_fifo.read_gray_wr,        10, 10'd0,   0) \
  `SKEWED_FLOP(8,  u_fifo.read_ptr_wr,         10, 10'd0,   0) \
  `SKEWED_FLOP(9,  u_fifo.wr_free,             10, 10'd512, 0) \
  `SKEWED_FLOP(10, u_writer.open,              1,  1'b0,    1) \
  `SKEWED_FLOP(11, u_writer.writing,           1,  1'b0,    1) \
  `SKEWED_FLOP(12, u_writer.word_index,        4,  4'd0,    1) \
  `SKEWED_FLOP(13, u_writer.wrote,             2,  2'b00,   1) \
  `SKEWED_FLOP(14, u_writer.free_at_least,     3,  3'b000,  1)
`define SKEWED_FLOP_COUNT 15
`define READY_FLOP 2
`define WRITE_POINTER_FLOP 4
`define COMMIT_FLOP 5

// verilator coverage_off
module tb_ingress_reset_skew;

  localparam realtime CORE_HALF = 16.0 / 3.0;
  localparam realtime IN_HALF   = 10.0 / 3.0;

  localparam int TRAFFIC_TRIALS = 108;
  localparam int IDLE_TRIALS    = 32;
  localparam int HANDED_TRIALS  = 8;
  localparam int HANDED_FIRST   = TRAFFIC_TRIALS + IDLE_TRIALS;
  localparam int ALL_TRIALS     = HANDED_FIRST + HANDED_TRIALS;

  // skew of a trial
  localparam int SKEW_NONE         = 0;
  localparam int SKEW_REQUEST_LATE = 1;
  localparam int SKEW_BOTH         = 2;
  localparam int SKEW_POINTER_LATE = 3;
  localparam int SKEW_EDGE_READY   = 4;
  localparam int SKEW_EDGE_FIFO    = 5;
  localparam int SKEW_EDGE_WRITER  = 6;
  localparam int SKEW_EDGE_ALL     = 7;
  localparam int SKEW_EDGE_STRAY   = 8;
  localparam int SKEW_EDGE_HANDED  = 9;
  localparam int SKEWS             = 10;
  localparam int TRAFFIC_SKEWS     = 9;

  string skew_name [SKEWS] = '{"none", "request late", "request and bits late", "bits late",
                               "edge, ready late", "edge, FIFO flops late", "edge, writer flops late",
                               "edge, all flops late", "edge, stray write", "edge, hand-off"};

  // clocks
  // in_clk stops for part of each reset, like ECLKSYNCB at start-up, and comes
  // back at a random phase, so every trial sees a new phase against core_clk.
  logic    core_clk = 1'b0;
  logic    in_clk = 1'b0;
  bit      in_clk_run = 1'b1;
  realtime next_in_rise;

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #($urandom_range(6666, 1) / 1000.0);
    forever begin
      if (in_clk_run) begin
        in_clk = 1'b1;
        #(IN_HALF);
        in_clk = 1'b0;
        next_in_rise = $realtime + IN_HALF;
        #(IN_HALF);
      end else begin
        wait (in_clk_run);
        #($urandom_range(6666, 1) / 1000.0);
      end
    end
  end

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
  logic        word_abort = 1'b0;
  logic        word_crc_ok = 1'b0;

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
    .in_abort       (word_abort),
    .in_crc_ok      (word_crc_ok),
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
    if (errors == 0) first_failure = $sformatf("%0t: %s", $realtime, text);
    if (errors < 20) $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endfunction

  function automatic string word_name(input logic [63:0] data);
    return $sformatf("frame %0d word %0d", data[63:32], data[31:0]);
  endfunction

  // frame source
  // One word every second in_clk cycle, as the link delivers them. About a fifth
  // of the frames are runts, which the writer rewinds, and some legal frames end
  // with the abort flag of a cut giant.
  int      next_id = 1;
  int      frame_length [int];
  bit      source_paused = 1'b0;
  bit      source_busy = 1'b0;
  realtime hold_rise = 0.0;

  initial begin
    int length;
    int last_bytes;
    bit runt;
    bit abort;
    @(negedge core_rst);
    forever begin
      while (in_rst || !fifo_ready || source_paused) @(posedge in_clk);
      source_busy = 1'b1;
      runt = $urandom_range(99) < 20;
      if (runt) begin
        length     = $urandom_range(8, 1);
        last_bytes = (length == 8) ? $urandom_range(7, 1) : $urandom_range(8, 1);
      end else begin
        length     = ($urandom_range(9) == 0) ? $urandom_range(180, 41) : $urandom_range(40, 8);
        last_bytes = (length == 8) ? 8 : $urandom_range(8, 1);
        frame_length[next_id] = length;
      end
      abort = !runt && $urandom_range(9) == 0;
      // A word is still presented at an edge less than 1 ns after in_hold rises,
      // as from a link flop that the reset reaches late, so that the landing edge
      // of an edge trial can carry a write.
      for (int index = 0; index < length; index++) begin
        @(posedge in_clk);
        if (in_rst && $realtime - hold_rise > 1.0) break;
        word_valid  <= 1'b1;
        word_data   <= {32'(next_id), 32'(index)};
        word_sop    <= index == 0;
        word_eop    <= index == length - 1;
        word_bytes  <= (index == length - 1) ? 3'(last_bytes) : 3'd0;
        word_abort  <= abort && index == length - 1;
        word_crc_ok <= 1'($urandom_range(1));
        @(posedge in_clk);
        word_valid <= 1'b0;
      end
      next_id++;
      repeat (2 * $urandom_range(4, 1) - 1) @(posedge in_clk);
      source_busy = 1'b0;
    end
  end

  // FIFO record
  // Words are tracked by their {frame, index} tag. A word becomes readable at its
  // commit and stays so until the core side holds after a reset.
  localparam int WRITTEN   = 0;
  localparam int COMMITTED = 1;
  localparam int READ      = 2;
  localparam int REWOUND   = 3;
  localparam int RESET_UNCOMMITTED = 4;
  localparam int RESET_UNREAD      = 5;

  string status_name [6] = '{"written but not committed", "committed and not yet read",
                             "already read", "rewound", "lost uncommitted in a reset",
                             "discarded unread in a reset"};

  logic [70:0] pending [$];
  logic [70:0] readable [$];
  int          word_status [logic [63:0]];
  int          handed [$];
  bit          handed_set [int];
  int          words_written = 0;
  int          words_rewound = 0;
  int          words_discarded = 0;

  always @(posedge in_clk) begin
    if (!in_rst && fifo_ready) begin
      if (fifo_rewind) begin
        foreach (pending[i]) word_status[pending[i][63:0]] = REWOUND;
        words_rewound += pending.size();
        pending.delete();
      end else if (fifo_write) begin
        pending.push_back(fifo_write_data);
        word_status[fifo_write_data[63:0]] = WRITTEN;
        words_written++;
        if (fifo_commit) begin
          foreach (pending[i]) begin
            word_status[pending[i][63:0]] = COMMITTED;
            readable.push_back(pending[i]);
          end
          pending.delete();
          if (fifo_write_data[31:0] == 7) begin
            handed.push_back(int'(fifo_write_data[63:32]));
            handed_set[int'(fifo_write_data[63:32])] = 1'b1;
          end
        end
      end
    end
  end

  // handed count in reset
  // The landing edge is the first in_clk edge that sees in_rst high. Flops that
  // the reset reaches late can still commit a frame's eighth word there, and
  // handed_gray then steps. We record that frame as handed, with its words lost
  // uncommitted, so the reader must close it with a cut marker. At every later
  // edge in reset the count must hold.
  logic [1:0] handed_before_edge;
  logic       reset_at_edge;
  logic       reset_at_last_edge = 1'b1;
  bit         landing_edge;
  int         current_skew = 0;
  int         landing_hand_offs = 0;
  int         landing_handed [SKEWS];

  always @(posedge in_clk) begin
    handed_before_edge = handed_gray;
    reset_at_edge      = in_rst;
    landing_edge       = in_rst && !reset_at_last_edge;
    reset_at_last_edge = in_rst;
    #0.5;
    if (handed_gray != handed_before_edge && landing_edge) begin
      automatic int id = int'(fifo_write_data[63:32]);
      if (!word_valid || fifo_write_data[31:0] != 7)
        fail($sformatf("handed count stepped from %b to %b at the landing edge without an eighth word at the port (%s, valid %b)",
                       handed_before_edge, handed_gray, word_name(fifo_write_data[63:0]), word_valid));
      landing_hand_offs++;
      landing_handed[current_skew]++;
      if (!handed_set.exists(id)) begin
        handed.push_back(id);
        handed_set[id] = 1'b1;
      end
      word_status[fifo_write_data[63:0]] = RESET_UNCOMMITTED;
    end else if (reset_at_edge && handed_gray != handed_before_edge) begin
      fail($sformatf("handed count stepped from %b to %b at an in_clk edge after the landing edge, frame %0d word %0d at the port",
                     handed_before_edge, handed_gray, fifo_write_data[63:32], fifo_write_data[31:0]));
    end
  end

  bit hold_due = 1'b0;
  int resets = 0;

  always @(posedge in_rst) begin
    if (!core_rst) begin
      foreach (pending[i]) word_status[pending[i][63:0]] = RESET_UNCOMMITTED;
      pending.delete();
      hold_due = 1'b1;
      resets++;
    end
  end

  // FIFO reads
  bit          read_landing = 1'b0;
  bit          read_known;
  logic [70:0] read_expected;
  int          words_read = 0;
  int          window_reads = 0;

  // aimed word of a stray-write trial
  bit          stray_armed = 1'b0;
  bit          stray_hit;
  logic [63:0] stray_tag;
  realtime     stray_write_time;
  int          stray_hits = 0;

  always @(posedge core_clk) begin
    if (read_landing) begin
      if (!read_known)
        fail($sformatf("read past the last commit took %s, a word %s", word_name(fifo_read_data[63:0]),
                       word_status.exists(fifo_read_data[63:0]) ? status_name[word_status[fifo_read_data[63:0]]]
                                                                 : "never written"));
      else if (fifo_read_data[63:0] !== read_expected[63:0])
        fail($sformatf("read %s (%s) where %s was next", word_name(fifo_read_data[63:0]),
                       word_status.exists(fifo_read_data[63:0]) ? status_name[word_status[fifo_read_data[63:0]]]
                                                                 : "never written",
                       word_name(read_expected[63:0])));
      else if (fifo_read_data !== read_expected)
        fail($sformatf("read %s with flags %b, written with %b", word_name(read_expected[63:0]),
                       fifo_read_data[70:64], read_expected[70:64]));
      if (read_known) word_status[read_expected[63:0]] = READ;
    end
    read_landing = 1'b0;

    if (!core_rst && hold_due && fifo_hold) begin
      foreach (readable[i]) word_status[readable[i][63:0]] = RESET_UNREAD;
      words_discarded += readable.size();
      readable.delete();
      hold_due = 1'b0;
    end

    if (!core_rst && fifo_read && !fifo_empty) begin
      read_landing = 1'b1;
      read_known   = readable.size() != 0;
      if (read_known) read_expected = readable.pop_front();
      if (read_known && stray_armed && read_expected[63:0] == stray_tag) begin
        stray_hit   = $realtime > stray_write_time;
        stray_armed = 1'b0;
      end
      words_read++;
      if (hold_due) window_reads++;
    end
  end

  // reader output
  // A cut frame closed in its first three words has no admission decision and
  // counts as an ingress reset drop.
  localparam int WHOLE  = 0;
  localparam int CUT    = 1;
  localparam int MARKED = 2;

  int outcome [int];
  bit started [int];
  int current_id = -1;
  int current_words = 0;
  int rx_cut_count = 0;
  int markers = 0;
  int cut_short = 0;
  int cut_decided = 0;

  always @(posedge core_clk) begin
    if (!core_rst && rx_valid) begin
      if (rx_cut) rx_cut_count++;

      if (rx_cut && rx_sop) begin
        automatic int found = -1;
        if (!rx_eop || !rx_abort) fail("cut marker without eop and abort");
        if (current_id >= 0) fail($sformatf("cut marker inside frame %0d", current_id));
        foreach (handed[i])
          if (found < 0 && !started.exists(handed[i]) && !outcome.exists(handed[i])) found = handed[i];
        markers++;
        if (found < 0) fail("cut marker, but every handed frame is started or already counted");
        else outcome[found] = MARKED;

      end else if (rx_cut) begin
        if (current_id < 0) fail("cut close outside a frame");
        else begin
          outcome[current_id]   = CUT;
          if (current_words < 4) cut_short++;
          else                   cut_decided++;
          current_id = -1;
        end

      end else if (rx_sop) begin
        automatic int id = int'(rx_data[63:32]);
        if (current_id >= 0) fail($sformatf("frame %0d starts inside frame %0d", id, current_id));
        if (!handed_set.exists(id)) fail($sformatf("frame %0d starts but was never handed", id));
        if (started.exists(id) || outcome.exists(id)) fail($sformatf("frame %0d starts a second time", id));
        if (rx_data[31:0] != 0) fail($sformatf("frame %0d starts at word %0d", id, rx_data[31:0]));
        started[id]   = 1'b1;
        current_id    = id;
        current_words = 1;
        if (rx_eop) fail($sformatf("frame %0d ends in its first word", id));

      end else if (current_id < 0) begin
        fail($sformatf("%s outside a frame", word_name(rx_data)));

      end else begin
        if (rx_data != {32'(current_id), 32'(current_words)})
          fail($sformatf("%s where frame %0d word %0d was next", word_name(rx_data), current_id, current_words));
        current_words++;
        if (rx_eop) begin
          if (current_words != frame_length[current_id])
            fail($sformatf("frame %0d ends after %0d of its %0d words", current_id, current_words,
                           frame_length[current_id]));
          outcome[current_id] = WHOLE;
          current_id = -1;
        end
      end
    end
  end

  // outcome of the frames handed before a reset
  int settled = 0;

  function automatic void check_settled(input int trial, input int handed_before);
    for (int i = settled; i < handed_before; i++)
      if (!outcome.exists(handed[i]))
        fail($sformatf("reset %0d: frame %0d was handed before it but is neither whole nor counted cut",
                       trial, handed[i]));
    settled = handed_before;
  endfunction

  // clears skewed at the landing edge
  // A late flop is written with its old value in its late bits and its reset
  // value in the rest 1 ps after in_hold rises, once the reset has cleared it,
  // and again 1 ps after the landing edge. 0.2 ns after that edge it is written
  // with its reset value, which the reset then holds. We write the flops rather
  // than force them because with force statements on the pointers or the writer's
  // flops Verilator 5.046 ran the FIFO wrong from the first frame, before any reset.
  localparam int FLOPS = `SKEWED_FLOP_COUNT;

  event        hold_late;
  event        clear_late;
  string       flop_name [FLOPS];
  int          flop_width [FLOPS];
  int          flop_group [FLOPS];
  logic [31:0] flop_reset [FLOPS];
  logic [31:0] flop_old [FLOPS];
  logic [31:0] flop_held [FLOPS];
  logic [31:0] late_mask [FLOPS] = '{default: '0};

`define SKEWED_FLOP(index, path, width, reset, group) \
  initial begin \
    if (index >= FLOPS) fail($sformatf("%s has index %0d, beyond the %0d flops counted", `"path`", index, FLOPS)); \
    flop_name[index]  = `"path`"; \
    flop_width[index] = width; \
    flop_group[index] = group; \
    flop_reset[index] = 32'(reset); \
  end \
  always @(path) if (!in_rst) flop_old[index] = 32'(path); \
  always @(hold_late) if (late_mask[index] != 0) path = width'(flop_held[index]); \
  always @(clear_late) if (late_mask[index] != 0) path = reset;

  `SKEWED_FLOPS

  function automatic logic [31:0] width_mask(input int index);
    return (flop_width[index] >= 32) ? '1 : (32'd1 << flop_width[index]) - 32'd1;
  endfunction

  function automatic logic [31:0] random_bits(input int index);
    logic [31:0] bits;
    do bits = $urandom & width_mask(index); while (bits == 0);
    return bits;
  endfunction

  // The late flops of an edge trial. A flop of the chosen groups is late with
  // even odds, and a late register keeps a random part of its bits.
  function automatic void choose_late(input int skew);
    foreach (late_mask[index]) begin
      late_mask[index] = '0;
      if (skew == SKEW_EDGE_READY && index == `READY_FLOP)
        late_mask[index] = width_mask(index);
      else if ((skew == SKEW_EDGE_STRAY || skew == SKEW_EDGE_HANDED) && (index == `READY_FLOP || flop_group[index] == 1))
        late_mask[index] = width_mask(index);
      else if (skew == SKEW_EDGE_STRAY && index == `WRITE_POINTER_FLOP)
        late_mask[index] = width_mask(index) & ~32'(stray_early_bits);
      else if ((skew == SKEW_EDGE_FIFO && flop_group[index] == 0) ||
               (skew == SKEW_EDGE_WRITER && flop_group[index] == 1) || skew == SKEW_EDGE_ALL)
        if ($urandom_range(1) == 1) late_mask[index] = random_bits(index);
      flop_held[index] = (flop_old[index] & late_mask[index]) | (flop_reset[index] & ~late_mask[index]);
    end
  endfunction

  function automatic string late_list();
    string text = "";
    foreach (late_mask[index])
      if ((late_mask[index] & (flop_old[index] ^ flop_reset[index])) != 0)
        text = {text, (text == "") ? "" : ", ", $sformatf("%s %0h of %0h", flop_name[index],
                late_mask[index] & (flop_old[index] ^ flop_reset[index]), flop_old[index])};
    return (text == "") ? "none" : text;
  endfunction

  // stray-write aim
  // The core reads at E1, E2 and E3 before it sees the late request, and the
  // reads at E2 and E3 come after the RAM takes a write registered at the landing
  // edge. So a stray-write trial waits for a landing edge at which the source
  // presents the next word of a frame already eight words long, while the word
  // that the core will read at E2 or E3 has an address A whose set bits are a
  // subset of those of write_ptr (P). The bits of P that A lacks clear before the
  // edge, and the rest of write_ptr, wr_ready and the writer's flops after it, so
  // the registered write takes address A. From its ninth word on a frame neither
  // rewinds nor steps handed_gray, so the other checks stay quiet.
  // The source's nonblocking assignments run as blocking ones under Verilator
  // (its INITIALDLY warning), so the writer takes a word at the edge that
  // presents it, and word_valid is low just before such an edge.
  logic [9:0] stray_early_bits;

  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    logic [9:0] value;
    for (int i = 0; i < 10; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  function automatic bit stray_edge_found();
    logic [9:0] write_pointer;
    logic [9:0] read_pointer;
    logic [9:0] covered [3];
    logic [9:0] address;

    write_pointer = `WRITE_POINTER;
    read_pointer  = `READ_POINTER;
    if (word_valid || word_eop || `WRITER_WORD_INDEX != 4'd8 || !`WRITER_OPEN || !`WRITER_WRITING || !fifo_ready)
      return 1'b0;

    // words the core can read at E1, E2 and E3
    covered[0] = from_gray(`VISIBLE_RD) - read_pointer;
    covered[1] = from_gray(`VISIBLE_META) - read_pointer;
    covered[2] = from_gray(`VISIBLE_GRAY) - read_pointer;
    if (covered[0] == 0 || covered[0] >= 512 || covered[1] < 2 || covered[1] >= 512) return 1'b0;

    for (int offset = 1; offset <= 2; offset++) begin
      if (offset == 2 && (covered[2] < 3 || covered[2] >= 512)) break;
      if (offset >= readable.size()) break;
      address = read_pointer + 10'(offset);
      if (address[8:0] != write_pointer[8:0] && (address[8:0] & ~write_pointer[8:0]) == 0) begin
        stray_early_bits = {1'b0, write_pointer[8:0] & ~address[8:0]};
        stray_tag        = readable[offset][63:0];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // hand-off aim
  // A hand-off trial waits for a landing edge at which the source presents the
  // eighth word of a frame that the writer is taking. Just before that edge the
  // writer holds word_index 7 and the port is idle between words 6 and 7.
  function automatic bit handed_edge_found();
    return !word_valid && !word_eop && word_data[63:32] == 32'(next_id) && frame_length.exists(next_id) &&
           `WRITER_WORD_INDEX == 4'd7 && `WRITER_OPEN && `WRITER_WRITING && fifo_ready;
  endfunction

  function automatic bit aimed_edge_found(input int skew);
    return (skew == SKEW_EDGE_HANDED) ? handed_edge_found() : stray_edge_found();
  endfunction

  // in_clk reset
  // in_hold rises at a random instant, or in the edge trials 0.02 to 0.18 ns
  // before an in_clk edge, the landing edge. The core side skew is put at E1,
  // the first core edge after in_hold. A signal that reaches core_clk late is
  // modelled by writing its old value back into the first synchronizer flop just
  // after E1. Only bits that the reset actually changed are treated so, and a
  // pointer that the reset leaves alone is never torn.
  int trials [SKEWS];
  int torn_trials [SKEWS];
  int cleared_trials [SKEWS];
  int stepped_trials [SKEWS];
  int reads_in_window [SKEWS];
  int failed_trials [SKEWS];
  int failed_idle = 0;
  int idle_at_commit = 0;

  task automatic in_clk_reset(input int trial, input int skew, input bit after_hand_off);
    logic [9:0] gray_before;
    logic [9:0] gray_after;
    logic [9:0] gray_landed;
    logic [9:0] cleared;
    logic [9:0] early;
    logic [9:0] commit_before;
    logic       request_before;
    bit         edge_trial;
    bit         torn_flops;
    string      late_text;
    realtime    lead;
    realtime    hold_time;
    realtime    landed_lead;
    int         handed_before;
    int         reads_before;
    int         errors_before;
    int         hand_offs_before;
    bit         idle_trial;

    // Half the traffic resets come within 8 ns of a hand-off, so that frames are
    // handed but not yet started when they come.
    if (after_hand_off) begin
      automatic int handed_now = handed.size();
      while (handed.size() == handed_now) @(posedge in_clk);
      #(0.1 + $urandom_range(8000) / 1000.0);
    end else begin
      @(posedge core_clk);
      #(0.2 + $urandom_range(10200) / 1000.0);
    end

    edge_trial = skew >= SKEW_EDGE_READY;
    if (edge_trial) begin
      lead = $urandom_range(180, 20) / 1000.0;
      @(negedge in_clk);
      #(next_in_rise - lead - $realtime);

      if (skew == SKEW_EDGE_HANDED || skew == SKEW_EDGE_STRAY) begin
        for (int cycle = 0; cycle < 4000 && !aimed_edge_found(skew); cycle++) begin
          @(negedge in_clk);
          #(next_in_rise - lead - $realtime);
        end
        if (!aimed_edge_found(skew))
          fail($sformatf("reset %0d: no in_clk edge to aim %s at in 4000 cycles", trial,
                         skew == SKEW_EDGE_HANDED ? "a hand-off" : "a stray write"));
        else if (skew == SKEW_EDGE_STRAY) begin
          stray_armed      = 1'b1;
          stray_hit        = 1'b0;
          stray_write_time = next_in_rise + 2 * IN_HALF;
        end
      end
    end

    reads_before     = window_reads;
    errors_before    = errors;
    hand_offs_before = landing_hand_offs;
    current_skew     = skew;
    gray_before      = `VISIBLE_GRAY;
    request_before   = `REQUEST_FIRST;
    commit_before    = 10'(flop_old[`COMMIT_FLOP]);
    idle_trial       = trial >= TRAFFIC_TRIALS && trial < HANDED_FIRST;
    if (idle_trial && commit_before != 0 && gray_before == (commit_before ^ (commit_before >> 1)))
      idle_at_commit++;
    choose_late(edge_trial ? skew : SKEW_NONE);
    late_text  = late_list();
    torn_flops = late_text != "none";
    if (torn_flops && $test$plusargs("SHOW_LATE")) $display("reset %0d late: %s", trial, late_text);
    in_hold   = 1'b1;
    hold_time = $realtime;
    hold_rise = hold_time;
    #0.001;
    ->hold_late;
    #0.009;
    gray_after = `VISIBLE_GRAY;
    cleared    = gray_before ^ gray_after;
    trials[skew]++;
    if (cleared != 0) cleared_trials[skew]++;
    if (torn_flops) torn_trials[skew]++;

    fork
      begin
        @(posedge in_clk);
        landed_lead = $realtime - hold_time;
        if (edge_trial && (landed_lead < 0.019 || landed_lead > 0.181))
          fail($sformatf("reset %0d: in_hold rose %0.3f ns before the landing edge, aimed at %0.3f ns",
                         trial, landed_lead, lead));
        #0.001;
        ->hold_late;
        #0.189;
        gray_landed = `VISIBLE_GRAY;
        if (gray_landed != gray_after) stepped_trials[skew]++;
        #0.01;
        ->clear_late;
      end
      begin
        @(posedge core_clk);
        #0.05;
        // skewed arrival at E1
        if ((skew == SKEW_REQUEST_LATE || skew == SKEW_BOTH || edge_trial) && !request_before)
          `REQUEST_FIRST = 1'b0;
        if ((skew == SKEW_BOTH || skew == SKEW_POINTER_LATE) && cleared != 0) begin
          // Some of the cleared bits arrive before E1 and the rest after it.
          early = cleared & 10'($urandom);
          if ($countones(cleared) > 1)
            while (early == 0 || early == cleared) early = cleared & 10'($urandom);
          `VISIBLE_META = gray_before ^ early;
          torn_trials[skew]++;
        end
      end
    join

    repeat ($urandom_range(12, 4)) @(posedge core_clk);
    in_clk_run = 1'b0;
    repeat ($urandom_range(30, 10)) @(posedge core_clk);
    in_clk_run = 1'b1;
    repeat ($urandom_range(10, 4)) @(posedge core_clk);
    #($urandom_range(10000, 1) / 1000.0);

    // A frame handed at the landing edge is settled with those before the reset.
    handed_before = handed.size();
    in_hold = 1'b0;

    // wait for the handshake, then for the markers to leave
    for (int cycle = 0; cycle < 400 && !fifo_ready; cycle++) @(posedge core_clk);
    if (!fifo_ready) fail($sformatf("reset %0d: writer not ready 400 core cycles after the release", trial));
    repeat (4) @(posedge core_clk);
    check_settled(trial, handed_before);
    if (skew == SKEW_EDGE_STRAY) begin
      if (stray_hit) stray_hits++;
      else fail($sformatf("reset %0d: %s, aimed at by the stray write, was not read after the edge that writes it",
                          trial, word_name(stray_tag)));
    end
    stray_armed = 1'b0;
    if (skew == SKEW_EDGE_HANDED && landing_hand_offs == hand_offs_before)
      fail($sformatf("reset %0d: handed_gray held at the landing edge aimed at an eighth word", trial));
    reads_in_window[skew] += window_reads - reads_before;
    if (errors != errors_before) begin
      failed_trials[skew]++;
      $display("reset %0d (%s) failed, late flops: %s", trial, skew_name[skew], late_text);
    end
    if (errors != errors_before && idle_trial) failed_idle++;
  endtask

  task automatic drain();
    source_paused = 1'b1;
    while (source_busy) @(posedge core_clk);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge core_clk);
      if (readable.size() == 0 && pending.size() == 0 && fifo_empty && current_id < 0) break;
    end
    if (readable.size() != 0 || current_id >= 0) fail("FIFO not drained before an idle reset");
    repeat ($urandom_range(60, 20)) @(posedge core_clk);
  endtask

  // trials
  initial begin
    int seed;
    int skew;
    if ($value$plusargs("SEED=%d", seed)) void'($urandom(seed));

    repeat (8) @(posedge core_clk);
    core_rst <= 1'b0;
    repeat (4) @(posedge core_clk);
    in_hold <= 1'b0;
    wait (fifo_ready);
    foreach (flop_width[index])
      if (flop_width[index] == 0) fail($sformatf("no flop listed at index %0d of the skewed flops", index));

    for (int trial = 0; trial < ALL_TRIALS; trial++) begin
      if (trial < TRAFFIC_TRIALS)    skew = trial % TRAFFIC_SKEWS;
      else if (trial < HANDED_FIRST) skew = trial % SKEW_EDGE_STRAY;
      else                           skew = SKEW_EDGE_HANDED;
      source_paused = 1'b0;
      repeat ($urandom_range(600, 40)) @(posedge core_clk);
      if (trial >= TRAFFIC_TRIALS && trial < HANDED_FIRST) begin
        drain();
      end
      in_clk_reset(trial, skew, trial < TRAFFIC_TRIALS && (trial / TRAFFIC_SKEWS) % 2 == 1);
    end

    drain();
    repeat (20) @(posedge core_clk);
    check_settled(resets, handed.size());
    begin
      automatic int whole = 0;
      automatic int lost = 0;
      foreach (handed[i]) begin
        if (outcome.exists(handed[i]) && outcome[handed[i]] == WHOLE) whole++;
        else lost++;
      end
      if (rx_cut_count != lost)
        fail($sformatf("rx_cut came %0d times for %0d frames lost to resets", rx_cut_count, lost));
      $display("skew                     trials  pointer cleared  torn  stepped at the edge  handed at the edge  reads before the hold  failed");
      for (int index = 0; index < SKEWS; index++)
        $display("%-23s  %6d  %15d  %4d  %19d  %18d  %21d  %6d", skew_name[index], trials[index], cleared_trials[index],
                 torn_trials[index], stepped_trials[index], landing_handed[index], reads_in_window[index],
                 failed_trials[index]);
      $display("stray write: the aimed word was read after the edge that writes it in %0d of %0d trials",
               stray_hits, trials[SKEW_EDGE_STRAY]);
      $display("handed_gray stepped at the landing edge in %0d resets, %0d of them hand-off trials",
               landing_hand_offs, landing_handed[SKEW_EDGE_HANDED]);
      $display("%0d resets, %0d of them idle (%0d failed, %0d with the visible pointer at a nonzero commit), %0d frames handed, %0d whole, %0d lost",
               resets, IDLE_TRIALS, failed_idle, idle_at_commit, handed.size(), whole, lost);
      $display("rx_cut %0d: %0d closes after fewer than four words, %0d after four or more, %0d markers",
               rx_cut_count, cut_short, cut_decided, markers);
      $display("%0d words written, %0d rewound, %0d read, %0d discarded unread", words_written, words_rewound,
               words_read, words_discarded);
    end

    if (resets != ALL_TRIALS)
      fail($sformatf("%0d in_clk resets seen, %0d made", resets, ALL_TRIALS));
    if (errors == 0)
      $display("TEST unit_ingress_reset_skew PASS");
    else
      $display("TEST unit_ingress_reset_skew FAIL %0d errors, first at %s", errors, first_failure);
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST unit_ingress_reset_skew FAIL time-out");
    $finish;
  end

endmodule
