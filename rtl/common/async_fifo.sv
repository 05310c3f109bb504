// Asynchronous FIFO with Gray-coded pointers, a held-back write commit and a
// reset handshake. The writer advances its own pointer with wr_en, but the
// reader only sees words up to the last commit, and a rewind drops everything
// written since then. The visible pointer steps one word per write clock towards
// the commit, so its Gray code never changes by more than one bit. wr_free is
// registered and does not yet count a word written in the cycle before. A reset on
// either side holds both sides, and neither side moves until the other has seen it.
module async_fifo #(
  parameter int WIDTH     = 72,
  parameter int ADDR_BITS = 9
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 wr_commit,
  input  logic                 wr_rewind,
  output logic                 wr_ready,
  output logic [ADDR_BITS:0]   wr_free,

  input  logic                 rd_clk,
  input  logic                 rd_rst,
  input  logic                 rd_en,
  output logic [WIDTH-1:0]     rd_data,
  output logic                 rd_empty,
  output logic                 rd_hold
);

  localparam int DEPTH = 1 << ADDR_BITS;

  typedef logic [ADDR_BITS:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // handshake flags crossing each way
  logic write_request;
  logic write_ack;
  logic read_hold;
  logic hold_seen_wr;
  logic request_seen_rd;
  logic ack_seen_rd;

  sync_bit u_hold_to_wr    (.clk(wr_clk), .rst(wr_rst), .d(read_hold),     .q(hold_seen_wr));
  sync_bit u_request_to_rd (.clk(rd_clk), .rst(rd_rst), .d(write_request), .q(request_seen_rd));
  sync_bit u_ack_to_rd     (.clk(rd_clk), .rst(rd_rst), .d(write_ack),     .q(ack_seen_rd));

  // Write side handshake. wr_ready is registered and falls a cycle after the
  // hold arrives, which is harmless because the reader is already holding.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      write_request <= 1'b1;
      write_ack     <= 1'b0;
      wr_ready      <= 1'b0;
    end else begin
      write_ack <= hold_seen_wr;
      if (write_ack) write_request <= 1'b0;
      wr_ready <= !write_request && !write_ack && !hold_seen_wr;
    end
  end

  pointer_t read_ptr;
  pointer_t read_gray;

  // write pointers
  pointer_t write_ptr;
  pointer_t commit_ptr;
  pointer_t visible_ptr;
  pointer_t visible_gray;
  pointer_t read_gray_meta;
  pointer_t read_gray_wr;
  pointer_t read_ptr_wr;
  pointer_t write_next;
  pointer_t commit_next;
  pointer_t visible_next;
  logic     write_enable;

  assign write_enable = wr_en && wr_ready && !wr_rewind;

  always_comb begin
    write_next = write_ptr;
    if (wr_rewind)    write_next = commit_ptr;
    else if (wr_en)   write_next = write_ptr + 1'b1;
    commit_next  = wr_commit ? write_next : commit_ptr;
    visible_next = (visible_ptr != commit_ptr) ? visible_ptr + 1'b1 : visible_ptr;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      write_ptr      <= '0;
      commit_ptr     <= '0;
      visible_ptr    <= '0;
      visible_gray   <= '0;
      read_gray_meta <= '0;
      read_gray_wr   <= '0;
      read_ptr_wr    <= '0;
      wr_free        <= pointer_t'(DEPTH);
    end else if (!wr_ready) begin
      write_ptr      <= '0;
      commit_ptr     <= '0;
      visible_ptr    <= '0;
      visible_gray   <= '0;
      read_gray_meta <= '0;
      read_gray_wr   <= '0;
      read_ptr_wr    <= '0;
      wr_free        <= pointer_t'(DEPTH);
    end else begin
      write_ptr      <= write_next;
      commit_ptr     <= commit_next;
      visible_ptr    <= visible_next;
      visible_gray   <= to_gray(visible_next);
      read_gray_meta <= read_gray;
      read_gray_wr   <= read_gray_meta;
      read_ptr_wr    <= from_gray(read_gray_wr);
      wr_free        <= pointer_t'(DEPTH) - (write_ptr - read_ptr_wr);
    end
  end

  // The memory write is registered once, so the writer's logic and the block RAM
  // can sit apart on the die. The word is still in the memory by the edge at which
  // the visible pointer first covers it, because that pointer moves only in the
  // cycle after the commit.
  logic                 memory_write;
  logic [ADDR_BITS-1:0] memory_address;
  logic [WIDTH-1:0]     memory_data;

  always_ff @(posedge wr_clk) begin
    memory_write   <= write_enable;
    memory_address <= write_ptr[ADDR_BITS-1:0];
    memory_data    <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (memory_write) memory[memory_address] <= memory_data;
  end

  // read side handshake
  typedef enum logic [1:0] {
    READ_ACTIVE,
    READ_HOLD,
    READ_RELEASE
  } read_state_t;

  read_state_t read_state;
  logic        read_active;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      read_state <= READ_HOLD;
      read_hold  <= 1'b1;
    end else begin
      case (read_state)
        READ_ACTIVE: begin
          if (request_seen_rd) begin
            read_state <= READ_HOLD;
            read_hold  <= 1'b1;
          end
        end
        READ_HOLD: begin
          if (ack_seen_rd && !request_seen_rd) begin
            read_state <= READ_RELEASE;
            read_hold  <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen_rd) read_state <= READ_ACTIVE;
        end
      endcase
    end
  end

  assign read_active = (read_state == READ_ACTIVE) && !request_seen_rd;
  assign rd_hold     = !read_active;

  // read pointers
  pointer_t visible_gray_meta;
  pointer_t visible_gray_rd;
  pointer_t read_next;

  assign rd_empty  = !read_active || (read_gray == visible_gray_rd);
  assign read_next = read_ptr + 1'b1;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      read_ptr          <= '0;
      read_gray         <= '0;
      visible_gray_meta <= '0;
      visible_gray_rd   <= '0;
    end else if (!read_active) begin
      read_ptr          <= '0;
      read_gray         <= '0;
      visible_gray_meta <= '0;
      visible_gray_rd   <= '0;
    end else begin
      visible_gray_meta <= visible_gray;
      visible_gray_rd   <= visible_gray_meta;
      if (rd_en && !rd_empty) begin
        read_ptr  <= read_next;
        read_gray <= to_gray(read_next);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_en) rd_data <= memory[read_ptr[ADDR_BITS-1:0]];
  end

endmodule
