// Fabric of the ingress link, both clock domains, without the I/O primitives
module ingress_logic (
  input  logic        in_clk,
  input  logic [35:0] lane_samples,
  output logic [8:0]  delay_loadn,
  output logic [8:0]  delay_move,
  output logic        delay_direction,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        in_soft_reset,
  output logic        eclk_stop,
  output logic        divider_reset,

  output logic        rx_valid,
  output logic [63:0] rx_data,
  output logic        rx_sop,
  output logic        rx_eop,
  output logic [2:0]  rx_bytes,
  output logic        rx_crc_ok,
  output logic        rx_abort,
  output logic        rx_cut,
  output logic        link_up,

  output logic [3:0]  count_runt,
  output logic [3:0]  count_giant,
  output logic [3:0]  count_overflow,
  output logic [3:0]  count_bad_block,
  output logic [3:0]  count_link_loss,

  output logic [62:0] trace_lane_tap,
  output logic        trace_trained
);

  // in_clk activity, kept out of the domain reset so start-up can watch it
  logic [2:0] activity_count;

  always_ff @(posedge in_clk or posedge core_rst) begin
    if (core_rst) activity_count <= '0;
    else          activity_count <= activity_count + 1'b1;
  end

  // start-up and domain reset
  logic in_hold;
  logic in_rst;
  logic restart_request;
  logic link_up_in;

  ingress_clocking u_clocking (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .in_soft_reset   (in_soft_reset),
    .activity        (activity_count[2]),
    .restart_request (restart_request),
    .link_up_in      (link_up_in),
    .eclk_stop       (eclk_stop),
    .divider_reset   (divider_reset),
    .in_hold         (in_hold),
    .link_up         (link_up),
    .count_link_loss (count_link_loss)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_in_reset (
    .clk (in_clk),
    .rst (in_hold),
    .d   (1'b0),
    .q   (in_rst)
  );

  // lane capture register
  logic [35:0] samples;

  always_ff @(posedge in_clk) samples <= lane_samples;

  // training and alignment
  logic [31:0] aligned_bytes;
  logic [3:0]  aligned_flags;
  logic        good_block;
  logic        bad_block;

  lane_trainer u_trainer (
    .clk             (in_clk),
    .rst             (in_rst),
    .samples         (samples),
    .good_block      (good_block),
    .bad_block       (bad_block),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .aligned_bytes   (aligned_bytes),
    .aligned_flags   (aligned_flags),
    .link_up         (link_up_in),
    .restart_request (restart_request),
    .lane_tap        (trace_lane_tap)
  );

  assign trace_trained = link_up_in;

  // pulses and training blocks
  logic [31:0] lane_bytes;
  logic [1:0]  cont_last;
  logic        cont_ends;
  logic [10:0] run_count;
  logic [3:0]  cont_data;
  logic [3:0]  cont_cut;
  logic        run_cut;
  logic        last_in_frame;
  logic        new_run;
  logic [1:0]  new_start;
  logic [1:0]  runt_events;

  framer u_framer (
    .clk          (in_clk),
    .rst          (in_rst),
    .in_bytes     (aligned_bytes),
    .in_flags     (aligned_flags),
    .count_enable (link_up_in),
    .lane_bytes   (lane_bytes),
    .cont_last    (cont_last),
    .cont_ends    (cont_ends),
    .run_count    (run_count),
    .cont_data     (cont_data),
    .cont_cut      (cont_cut),
    .run_cut       (run_cut),
    .last_in_frame (last_in_frame),
    .new_run      (new_run),
    .new_start    (new_start),
    .good_block   (good_block),
    .bad_block    (bad_block),
    .runt_count   (runt_events)
  );

  // packing and FCS
  logic        packed_valid;
  logic [63:0] packed_data;
  logic        packed_sop;
  logic        packed_eop;
  logic [2:0]  packed_bytes;
  logic        packed_abort;

  packer u_packer (
    .clk        (in_clk),
    .rst        (in_rst),
    .lane_bytes (lane_bytes),
    .cont_last  (cont_last),
    .cont_ends  (cont_ends),
    .run_count  (run_count),
    .cont_data     (cont_data),
    .cont_cut      (cont_cut),
    .run_cut       (run_cut),
    .last_in_frame (last_in_frame),
    .new_run    (new_run),
    .new_start  (new_start),
    .out_valid  (packed_valid),
    .out_data   (packed_data),
    .out_sop    (packed_sop),
    .out_eop    (packed_eop),
    .out_bytes  (packed_bytes),
    .out_abort  (packed_abort)
  );

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_sop;
  logic        word_eop;
  logic [2:0]  word_bytes;
  logic        word_abort;
  logic        word_crc_ok;

  crc32 u_crc (
    .clk        (in_clk),
    .rst        (in_rst),
    .in_valid   (packed_valid),
    .in_data    (packed_data),
    .in_sop     (packed_sop),
    .in_eop     (packed_eop),
    .in_bytes   (packed_bytes),
    .in_abort   (packed_abort),
    .out_valid  (word_valid),
    .out_data   (word_data),
    .out_sop    (word_sop),
    .out_eop    (word_eop),
    .out_bytes  (word_bytes),
    .out_abort  (word_abort),
    .out_crc_ok (word_crc_ok)
  );

  // clock-crossing FIFO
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
  logic        giant_event;
  logic        overflow_event;
  logic [1:0]  handed_gray;

  frame_writer u_writer (
    .clk            (in_clk),
    .rst            (in_rst),
    .core_rst       (core_rst),
    .link_up        (link_up_in),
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
    .giant_event    (giant_event),
    .overflow_event (overflow_event),
    .handed_gray    (handed_gray)
  );

  // The read side keeps the block RAMs without their output register. core_clk
  // has room for the RAM's clock-to-out, and the register would add a core cycle
  // to every frame's latency. core_rst clears the write pointers without a
  // synchronizer, since in_rst still holds them when it falls.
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

  // drop counters into core_clk
  event_transfer u_events (
    .in_clk          (in_clk),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .runt_events     (runt_events),
    .giant_event     (giant_event),
    .overflow_event  (overflow_event),
    .bad_block       (bad_block),
    .link_up_in      (link_up_in),
    .count_runt      (count_runt),
    .count_giant     (count_giant),
    .count_overflow  (count_overflow),
    .count_bad_block (count_bad_block)
  );

endmodule
