// RGMII transmit MAC, one byte per tx_clk cycle. It starts a frame as soon as its
// first word has been fetched from the FIFO and at least 12 idle bytes have
// passed, sends seven preamble bytes and the SFD, then the frame bytes. An abort
// word ends the frame with one byte of TX_ER. A FIFO that runs dry inside a frame
// does the same, and the late rest of that frame is then read and dropped.
module tx_mac (
  input  logic        tx_clk,
  input  logic        tx_rst,

  input  logic [35:0] fifo_word,
  input  logic        fifo_empty,
  output logic        fifo_read,

  output logic [7:0]  line_byte,
  output logic        line_enable,
  output logic        line_error,
  output logic        line_last
);

  localparam int GAP_BYTES = 12;

  // The FIFO's block RAM output register is the fetched word. A word read shows
  // two cycles after fifo_read and stays until the next read, which waits until
  // the word is taken. Nothing that decides a read looks at the word.
  logic        reading;
  logic        fetched_valid;
  logic [35:0] fetched_word;
  logic        fetched_take;

  assign fifo_read    = !fifo_empty && !fetched_valid && !reading;
  assign fetched_word = fifo_word;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      reading       <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      reading <= fifo_read;
      if (reading)           fetched_valid <= 1'b1;
      else if (fetched_take) fetched_valid <= 1'b0;
    end
  end

  // sequencer
  typedef enum logic [2:0] {
    MAC_IDLE,
    MAC_PREAMBLE,
    MAC_DATA,
    MAC_ABORT,
    MAC_SKIP
  } mac_state_t;

  mac_state_t  state;
  logic [35:0] word;
  logic [2:0]  count;
  logic [3:0]  gap;
  logic        gap_done;
  logic        word_abort;
  logic        word_last;
  logic        word_end;
  logic        fetched_end;

  assign gap_done    = gap == 4'(GAP_BYTES);
  assign word_abort  = word[35];
  assign word_last   = word[34];
  assign word_end    = count[1:0] == 2'd3 || (word_last && count[1:0] == word[33:32]);
  assign fetched_end = fetched_word[35] || fetched_word[34];

  always_comb begin
    case (state)
      MAC_IDLE:     fetched_take = gap_done && fetched_valid;
      MAC_PREAMBLE: fetched_take = 1'b0;
      MAC_DATA:     fetched_take = !word_abort && word_end && !word_last && fetched_valid;
      MAC_SKIP:     fetched_take = fetched_valid;
      default:      fetched_take = 1'b0;
    endcase
  end

  always_ff @(posedge tx_clk) begin
    if (fetched_take) word <= fetched_word;
  end

  // line_final marks the last byte of a frame, or its TX_ER byte. line_last is an
  // AND of two flops that both reset to 0, so an asserting tx_rst can only clear it,
  // whatever the skew between the flops. Decoding the state instead would not do,
  // because MAC_IDLE is the state's reset value.
  logic line_final;

  assign line_last = line_enable && line_final;

  // The gap counts idle bytes from the first one after a frame, so a frame can
  // start on the thirteenth edge after its predecessor's last byte.
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      state       <= MAC_IDLE;
      count       <= '0;
      gap         <= '0;
      line_byte   <= '0;
      line_enable <= 1'b0;
      line_error  <= 1'b0;
      line_final  <= 1'b0;
    end else begin
      line_final <= 1'b0;

      case (state)
        MAC_IDLE: begin
          line_byte   <= '0;
          line_enable <= 1'b0;
          line_error  <= 1'b0;
          if (!gap_done) gap <= gap + 1'b1;
          if (fetched_take) begin
            state       <= MAC_PREAMBLE;
            count       <= '0;
            line_byte   <= 8'h55;
            line_enable <= 1'b1;
          end
        end

        MAC_PREAMBLE: begin
          count <= count + 1'b1;
          if (count == 3'd6) begin
            state     <= MAC_DATA;
            count     <= '0;
            line_byte <= 8'hD5;
          end else begin
            line_byte <= 8'h55;
          end
        end

        MAC_DATA: begin
          if (word_abort) begin
            state      <= MAC_IDLE;
            gap        <= '0;
            line_byte  <= '0;
            line_error <= 1'b1;
            line_final <= 1'b1;
          end else begin
            line_byte <= word[8*count[1:0] +: 8];
            count     <= word_end ? '0 : count + 1'b1;
            if (word_end && word_last) begin
              state      <= MAC_IDLE;
              gap        <= '0;
              line_final <= 1'b1;
            end else if (word_end && !fetched_valid) begin
              state <= MAC_ABORT;
            end
          end
        end

        MAC_ABORT: begin
          state      <= MAC_SKIP;
          gap        <= '0;
          line_byte  <= '0;
          line_error <= 1'b1;
          line_final <= 1'b1;
        end

        default: begin
          line_byte   <= '0;
          line_enable <= 1'b0;
          line_error  <= 1'b0;
          if (!gap_done) gap <= gap + 1'b1;
          if (fetched_take && fetched_end) state <= MAC_IDLE;
        end
      endcase
    end
  end

endmodule
