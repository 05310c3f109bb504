// Transmit port: 64-to-32 narrowing in core_clk, the TX FIFO into tx_clk, the
// RGMII MAC and its output cells. A FIFO word carries 32 data bits, byte 0 in
// bits 7:0, with [33:32] the index of the last valid byte, [34] last word of the
// frame and [35] abort. A reset of either side resets the FIFO as one unit, and
// tx_port_reset stays high until both sides are out of it. Every frame whose first
// word we took and whose last byte the output cells had not taken when a reset came
// is counted in count_cut, because the queue manager only counts the frame it is
// still reading. A frame whose uncorrectable word we already took is left out,
// since the queue manager counted it then.
module tx_port (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        tx_clk,
  input  logic        tx_rst,

  input  logic        tx_valid,
  input  logic [63:0] tx_data,
  input  logic        tx_sop,
  input  logic        tx_eop,
  input  logic [2:0]  tx_bytes,
  input  logic        tx_error,
  output logic        tx_ready,
  output logic        tx_port_reset,
  output logic [3:0]  count_cut,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd
);

  logic        fifo_ready;
  logic [9:0]  fifo_free;
  logic        fifo_room;
  logic        can_write;
  logic        first_valid;
  logic        second_valid;
  logic [35:0] first_word;
  logic [35:0] second_word;
  logic        in_frame;
  logic        dropping;
  logic        take;
  logic        write_enable;

  assign can_write    = fifo_ready && fifo_room;
  assign write_enable = first_valid && can_write;
  assign tx_ready     = fifo_ready && !tx_port_reset && (fifo_room ? !second_valid : !first_valid);
  assign take         = tx_valid && tx_ready;

  // split of one core word
  logic [3:0]  byte_count;
  logic        short_last;
  logic        keep_word;
  logic [35:0] low_half;
  logic [35:0] high_half;
  logic [35:0] abort_word;

  assign byte_count = (tx_eop && tx_bytes != 3'd0) ? {1'b0, tx_bytes} : 4'd8;
  assign short_last = tx_eop && byte_count <= 4'd4;
  assign keep_word  = !dropping && (in_frame || tx_sop);
  assign low_half   = {1'b0, short_last, short_last ? 2'(byte_count - 4'd1) : 2'd3, tx_data[31:0]};
  assign high_half  = {1'b0, tx_eop, 2'(byte_count - 4'd5), tx_data[63:32]};
  assign abort_word = {1'b1, 1'b1, 2'd0, 32'd0};

  // Words of a frame that began before a reset, and the rest of a frame after an
  // uncorrectable word, are taken from the queue manager and not written.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      in_frame     <= 1'b0;
      dropping     <= 1'b0;
    end else if (!fifo_ready) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      in_frame     <= 1'b0;
      dropping     <= 1'b0;
    end else if (take) begin
      if (!keep_word) begin
        first_valid  <= first_valid && !write_enable;
        second_valid <= 1'b0;
        if (tx_eop) dropping <= 1'b0;
      end else begin
        first_valid  <= 1'b1;
        second_valid <= !tx_error && !short_last;
        in_frame     <= !tx_eop && !tx_error;
        dropping     <= !tx_eop && tx_error;
      end
    end else if (write_enable) begin
      first_valid  <= second_valid;
      second_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && keep_word) begin
      first_word  <= tx_error ? abort_word : low_half;
      second_word <= high_half;
    end else if (write_enable) begin
      first_word <= second_word;
    end
  end

  // The free count lags by a cycle, so we keep four words spare.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      fifo_room     <= 1'b0;
      tx_port_reset <= 1'b1;
    end else begin
      fifo_room     <= fifo_free > 10'd4;
      tx_port_reset <= !fifo_ready;
    end
  end

  // TX FIFO
  // core_rst clears the read pointers without a synchronizer, since tx_rst
  // still holds them when it falls.
  logic [35:0] fifo_word;
  logic        fifo_empty;
  logic        fifo_read;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH             (36),
    .ADDR_BITS         (9),
    .REGMODE           ("OUTREG"),
    .ASYNC_WRITE_RESET (1'b0)
  ) u_fifo (
    .wr_clk      (core_clk),
    .wr_base_rst (core_rst),
    .wr_rst      (core_rst),
    .wr_en       (write_enable),
    .wr_data     (first_word),
    .wr_commit   (write_enable),
    .wr_rewind   (1'b0),
    .wr_ready    (fifo_ready),
    .wr_free     (fifo_free),
    .rd_clk      (tx_clk),
    .rd_base_rst (core_rst),
    .rd_rst      (tx_rst),
    .rd_en       (fifo_read),
    .rd_data     (fifo_word),
    .rd_empty    (fifo_empty),
    .rd_hold     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // MAC
  logic [7:0] line_byte;
  logic       line_enable;
  logic       line_error;
  logic       line_last;

  tx_mac u_mac (
    .tx_clk      (tx_clk),
    .tx_rst      (tx_rst),
    .fifo_word   (fifo_word),
    .fifo_empty  (fifo_empty),
    .fifo_read   (fifo_read),
    .line_byte   (line_byte),
    .line_enable (line_enable),
    .line_error  (line_error),
    .line_last   (line_last)
  );

  // cut frames
  // A frame is finished at the tx_clk edge at which the output cells take its last
  // byte. frame_finished samples line_last at that edge and the count follows one
  // edge later, so every count bit loads from that one flop. tx_rst clears neither
  // of them, and it can only clear line_last, so a reset asserting near the edge
  // loses the step of the frame it cuts and never makes or tears one. If
  // frame_finished goes metastable there, it has a whole cycle to settle. Power-on
  // reset alone clears the count, so after a tx_clk reset it still holds every
  // frame that left the pins whole.
  logic        frame_finished;
  logic [3:0]  finished_count;
  logic [3:0]  finished_next;
  logic [3:0]  finished_gray;
  logic [3:0]  finished_meta;
  logic [3:0]  finished_seen;
  logic [3:0]  finished_total;
  logic [3:0]  finished_base;
  logic [3:0]  finished_late;
  logic [3:0]  frames_taken;
  logic        running_before;
  logic        compare;

  // errored frames between the last one finished and the last one taken
  logic [15:0] frame_errored;
  logic [3:0]  finished_tracked;
  logic [3:0]  errored_open;
  logic [3:0]  errored_open_now;
  logic        errored_take;
  logic        errored_done;

  assign finished_next = finished_count + 4'd1;

  always_ff @(posedge tx_clk or posedge core_rst) begin
    if (core_rst) begin
      frame_finished <= 1'b0;
      finished_count <= '0;
      finished_gray  <= '0;
    end else begin
      frame_finished <= line_last;
      if (frame_finished) begin
        finished_count <= finished_next;
        finished_gray  <= finished_next ^ (finished_next >> 1);
      end
    end
  end

  // We compare when tx_port_reset rises, at the fourth core edge after the reset
  // reached the MAC at the earliest. The count's last step came at most one tx_clk
  // cycle after the reset, so its synchronized copy is settled by then with more
  // than 5 ns to spare at the bound of the crossing. Each comparison moves the
  // base, and frames_taken starts again from zero.
  assign compare = running_before && tx_port_reset;

  assign finished_total = {finished_seen[3], finished_seen[3] ^ finished_seen[2],
                           ^finished_seen[3:1], ^finished_seen[3:0]};
  assign finished_late  = finished_total - finished_base;

  // The finished count moves one frame at a time, so one flag is looked up a cycle.
  assign errored_take     = take && keep_word && tx_error;
  assign errored_done     = finished_late != finished_tracked && frame_errored[finished_tracked];
  assign errored_open_now = errored_open - 4'(errored_done);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      finished_meta <= '0;
      finished_seen <= '0;
      finished_base <= '0;
      frames_taken  <= '0;
      running_before <= 1'b0;
      count_cut     <= '0;
      finished_tracked <= '0;
      errored_open     <= '0;
    end else begin
      finished_meta    <= finished_gray;
      finished_seen    <= finished_meta;
      running_before   <= !tx_port_reset;
      finished_tracked <= finished_late;

      if (tx_port_reset)
        frames_taken <= '0;
      else if (take && keep_word && tx_sop)
        frames_taken <= frames_taken + 4'd1;

      if (tx_port_reset)
        errored_open <= '0;
      else
        errored_open <= errored_open_now + 4'(errored_take);

      count_cut <= compare ? frames_taken - finished_late - errored_open_now : 4'd0;
      if (compare) finished_base <= finished_total;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && keep_word && tx_sop)
      frame_errored[frames_taken] <= tx_error;
    else if (errored_take)
      frame_errored[frames_taken - 4'd1] <= 1'b1;
  end

  // output cells
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_txd
    ODDRX1F u_txd (
      .SCLK (tx_clk),
      .RST  (1'b0),
      .D0   (line_byte[bit_index]),
      .D1   (line_byte[bit_index + 4]),
      .Q    (rgmii_txd[bit_index])
    );
  end

  ODDRX1F u_tx_ctl (
    .SCLK (tx_clk),
    .RST  (1'b0),
    .D0   (line_enable),
    .D1   (line_enable ^ line_error),
    .Q    (rgmii_tx_ctl)
  );

  ODDRX1F u_txc (
    .SCLK (tx_clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
