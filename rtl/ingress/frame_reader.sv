// Core side of the ingress FIFO: one word a cycle, and a cut frame closed as aborted and cut
module frame_reader (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_empty,
  input  logic        fifo_hold,
  input  logic [70:0] fifo_data,
  output logic        fifo_read,
  output logic        rx_valid,
  output logic [63:0] rx_data,
  output logic        rx_sop,
  output logic        rx_eop,
  output logic [2:0]  rx_bytes,
  output logic        rx_crc_ok,
  output logic        rx_abort,
  output logic        rx_cut
);

  logic read_pending;
  logic in_frame;
  logic close_frame;

  assign fifo_read   = !fifo_empty;
  assign close_frame = fifo_hold && in_frame && !read_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pending <= 1'b0;
      in_frame     <= 1'b0;
      rx_valid     <= 1'b0;
    end else begin
      read_pending <= fifo_read;
      rx_valid     <= read_pending || close_frame;
      if (read_pending)     in_frame <= !fifo_data[65];
      else if (close_frame) in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rx_data   <= fifo_data[63:0];
      rx_sop    <= fifo_data[64];
      rx_eop    <= fifo_data[65];
      rx_bytes  <= fifo_data[68:66];
      rx_crc_ok <= fifo_data[69];
      rx_abort  <= fifo_data[70];
      rx_cut    <= 1'b0;
    end else begin
      rx_data   <= '0;
      rx_sop    <= 1'b0;
      rx_eop    <= 1'b1;
      rx_bytes  <= 3'd0;
      rx_crc_ok <= 1'b0;
      rx_abort  <= 1'b1;
      rx_cut    <= 1'b1;
    end
  end

endmodule
