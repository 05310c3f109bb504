// RGMII receive MAC. It finds the preamble and SFD after RX_DV rises, packs the
// frame bytes four to a word, runs the CRC-32 a byte a cycle and decides the frame
// when RX_DV falls: error, runt, giant, bad FCS, or passed on to the FIFO, which
// still decides overflow. Only the sequencer is cleared by the rx_clk domain reset.
// What the decision reads and every output are flops on power-on reset only (see
// the note at the outputs).
module rx_mac (
  input  logic        clk,
  input  logic        rst,
  input  logic        base_rst,

  input  logic [7:0]  rx_byte,
  input  logic        rx_dv,
  input  logic        rx_er,

  output logic        running,
  output logic        frame_start,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic [1:0]  word_bytes,
  output logic        frame_pass,
  output logic        frame_drop,

  output logic        count_error,
  output logic        count_runt,
  output logic        count_giant,
  output logic        count_bad_fcs
);

  localparam int MIN_BYTES = 64;
  localparam int MAX_BYTES = 1518;

  localparam logic [7:0] PREAMBLE = 8'h55;
  localparam logic [7:0] SFD      = 8'hD5;

  // CRC-32, reflected, one byte a cycle
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] RESIDUE    = 32'hDEBB20E3;

  function automatic logic [31:0] crc_advance(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ ((next[0] ^ data[i]) ? POLYNOMIAL : 32'd0);
    return next;
  endfunction

  // RX_DV of the cycle before, kept through the domain reset so that a frame
  // whose RX_DV rises in the first cycle after the reset is still seen to begin
  logic dv_last;

  always_ff @(posedge clk or posedge base_rst) begin
    if (base_rst) dv_last <= 1'b1;
    else          dv_last <= rx_dv;
  end

  // receive state
  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE_BYTES,
    FRAME_BYTES,
    BAD
  } state_t;

  state_t      state;
  logic        sfd_found;
  logic        error_seen;
  logic [10:0] length;
  logic [31:0] crc;
  logic [31:0] word;
  logic [2:0]  word_fill;

  logic begin_frame;
  logic end_frame;
  logic take_byte;
  logic store_byte;

  assign begin_frame = state == IDLE && rx_dv && !dv_last;
  assign end_frame   = state != IDLE && !rx_dv;
  assign take_byte   = state == FRAME_BYTES && rx_dv;
  assign store_byte  = take_byte && length < 11'(MAX_BYTES);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running <= 1'b0;
      state   <= IDLE;
    end else begin
      running <= 1'b1;

      if (begin_frame) begin
        if (rx_byte == SFD)           state <= FRAME_BYTES;
        else if (rx_byte == PREAMBLE) state <= PREAMBLE_BYTES;
        else                          state <= BAD;
      end else if (end_frame) begin
        state <= IDLE;
      end else if (state == PREAMBLE_BYTES && rx_byte == SFD) begin
        state <= FRAME_BYTES;
      end else if (state == PREAMBLE_BYTES && rx_byte != PREAMBLE) begin
        state <= BAD;
      end
    end
  end

  // frame record
  // The domain reset leaves these alone. A frame that the reset cuts never
  // reaches its decision, and the next frame starts them again.
  always_ff @(posedge clk or posedge base_rst) begin
    if (base_rst) begin
      sfd_found  <= 1'b0;
      error_seen <= 1'b0;
      length     <= '0;
      crc        <= '1;
      word       <= '0;
      word_fill  <= '0;
    end else begin
      if (begin_frame) begin
        sfd_found  <= rx_byte == SFD;
        error_seen <= rx_er;
        length     <= '0;
        crc        <= '1;
        word_fill  <= '0;
      end else if (!end_frame && state != IDLE) begin
        if (rx_er) error_seen <= 1'b1;
        if (state == PREAMBLE_BYTES && rx_byte == SFD) sfd_found <= 1'b1;
      end

      // frame bytes
      if (take_byte) begin
        crc <= crc_advance(crc, rx_byte);
        if (length != 11'(MAX_BYTES + 1)) length <= length + 1'b1;
      end
      if (store_byte) begin
        if (word_fill == 3'd4) begin
          word      <= {24'd0, rx_byte};
          word_fill <= 3'd1;
        end else begin
          word[8*word_fill[1:0] +: 8] <= rx_byte;
          word_fill                   <= word_fill + 1'b1;
        end
      end
    end
  end

  // decision at the end of the frame
  logic error_end;
  logic runt_end;
  logic giant_end;
  logic bad_fcs_end;
  logic pass_end;
  logic checked;
  logic length_ok;

  assign checked     = sfd_found && !error_seen;
  assign length_ok   = length >= 11'(MIN_BYTES) && length <= 11'(MAX_BYTES);
  assign error_end   = end_frame && (!sfd_found || error_seen);
  assign runt_end    = end_frame && checked && length < 11'(MIN_BYTES);
  assign giant_end   = end_frame && checked && length > 11'(MAX_BYTES);
  assign bad_fcs_end = end_frame && checked && length_ok && crc != RESIDUE;
  assign pass_end    = end_frame && checked && length_ok && crc == RESIDUE;

  // Outputs
  // The domain reset is asserted asynchronously, so the sequencer can clear just
  // before a clock edge, one state bit before another. Each strobe is therefore a
  // single flop on power-on reset, gated by the domain reset itself, and the end
  // strobes read the sequencer only through end_frame, which any clearing of the
  // state can only drop. The kind of the frame comes from the frame record, which
  // holds still at that edge. So at most the one strobe of the frame's own kind
  // fires, or none, and then the FIFO counts the frame as cut by the reset. The
  // last word is written with frame_pass and frame_drop is the OR of the kinds, so
  // the FIFO never sees them apart. The gate is the reset and not the flop
  // running, because running is still low in the first cycle after the release,
  // where the sequencer already takes a frame that begins there.
  logic word_full;
  logic word_strobe;

  assign word_full = word_fill == 3'd4;

  always_ff @(posedge clk or posedge base_rst) begin
    if (base_rst) begin
      frame_start   <= 1'b0;
      word_strobe   <= 1'b0;
      frame_pass    <= 1'b0;
      count_error   <= 1'b0;
      count_runt    <= 1'b0;
      count_giant   <= 1'b0;
      count_bad_fcs <= 1'b0;
    end else begin
      frame_start   <= !rst && begin_frame;
      word_strobe   <= !rst && store_byte && word_full;
      frame_pass    <= !rst && pass_end;
      count_error   <= !rst && error_end;
      count_runt    <= !rst && runt_end;
      count_giant   <= !rst && giant_end;
      count_bad_fcs <= !rst && bad_fcs_end;
    end
  end

  // A passed frame has at least 64 bytes, so its last word always holds some.
  assign word_valid = word_strobe || frame_pass;
  assign word_last  = frame_pass;
  assign frame_drop = count_error || count_runt || count_giant || count_bad_fcs;

  always_ff @(posedge clk) begin
    word_data  <= word;
    word_bytes <= word_fill[1:0];
  end

endmodule
