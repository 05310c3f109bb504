// Asynchronous FIFO with Gray-coded pointers, a held-back write commit and a
// reset handshake. The writer advances its own pointer with wr_en, but the
// reader only sees words up to the last commit, and a rewind drops everything
// written since then. The visible pointer steps one word per write clock towards
// the commit, so its Gray code never changes by more than one bit. wr_free is
// registered and does not yet count a word written in the cycle before. A reset on
// either side holds both sides, and neither side moves until the other has seen it.
// The two pointers that cross (visible_gray and read_gray) are cleared by the base
// resets (power-on) and otherwise only once the other side is known to hold, so
// neither side ever sees the other's pointer jump.
// The words are kept in 512 x 36 block RAMs. With REGMODE "OUTREG" the RAM's own
// output register is used, and rd_data then follows rd_en by two read cycles
// instead of one. Either way rd_data holds until the next read's word arrives.
module async_fifo #(
  parameter int WIDTH             = 72,
  parameter int ADDR_BITS         = 9,
  parameter     REGMODE           = "NOREG",
  parameter bit ASYNC_WRITE_RESET = 1'b1
) (
  input  logic                 wr_clk,
  input  logic                 wr_base_rst,
  input  logic                 wr_rst,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 wr_commit,
  input  logic                 wr_rewind,
  output logic                 wr_ready,
  output logic [ADDR_BITS:0]   wr_free,

  input  logic                 rd_clk,
  input  logic                 rd_base_rst,
  input  logic                 rd_rst,
  input  logic                 rd_en,
  output logic [WIDTH-1:0]     rd_data,
  output logic                 rd_empty,
  output logic                 rd_hold
);

  localparam int DEPTH  = 1 << ADDR_BITS;
  localparam int BLOCKS = (WIDTH + 35) / 36;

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
  pointer_t commit_seen;
  pointer_t commit_limit;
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
  assign commit_limit = ASYNC_WRITE_RESET ? commit_seen : commit_ptr;

  always_comb begin
    write_next = write_ptr;
    if (wr_rewind)    write_next = commit_ptr;
    else if (wr_en)   write_next = write_ptr + 1'b1;
    commit_next  = wr_commit ? write_next : commit_ptr;
    visible_next = (visible_ptr != commit_limit) ? visible_ptr + 1'b1 : visible_ptr;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      write_ptr      <= '0;
      commit_ptr     <= '0;
      read_gray_meta <= '0;
      read_gray_wr   <= '0;
      read_ptr_wr    <= '0;
      wr_free        <= pointer_t'(DEPTH);
    end else if (!wr_ready) begin
      write_ptr      <= '0;
      commit_ptr     <= '0;
      read_gray_meta <= '0;
      read_gray_wr   <= '0;
      read_ptr_wr    <= '0;
      wr_free        <= pointer_t'(DEPTH);
    end else begin
      write_ptr      <= write_next;
      commit_ptr     <= commit_next;
      read_gray_meta <= read_gray;
      read_gray_wr   <= read_gray_meta;
      read_ptr_wr    <= from_gray(read_gray_wr);
      wr_free        <= pointer_t'(DEPTH) - (write_ptr - read_ptr_wr);
    end
  end

  // A writer reset leaves the visible pointer as it is until the reader holds,
  // because the reader may still be reading up to it until it sees the request.
  // With ASYNC_WRITE_RESET the reset can land just before an edge, with some of
  // its clears seen at that edge and others not. The step is then decided only
  // from flops that the reset leaves alone (commit_seen, a copy of the commit
  // pointer a cycle old) and from wr_ready, which can only stop it, so the landing
  // edge either holds or steps over a word committed and written before it. A
  // write side on power-on reset alone steps towards commit_ptr and saves a cycle.
  always_ff @(posedge wr_clk or posedge wr_base_rst) begin
    if (wr_base_rst) begin
      commit_seen  <= '0;
      visible_ptr  <= '0;
      visible_gray <= '0;
    end else if (!wr_ready) begin
      if (hold_seen_wr) begin
        commit_seen  <= '0;
        visible_ptr  <= '0;
        visible_gray <= '0;
      end
    end else begin
      commit_seen  <= commit_ptr;
      visible_ptr  <= visible_next;
      visible_gray <= to_gray(visible_next);
    end
  end

  // The memory write is registered once, so the writer's logic and the block RAM
  // can sit apart on the die. A word is in the memory by the edge at which the
  // visible pointer first covers it. memory_write is cleared by the reset, because
  // at the edge where the reset lands it may take a write at a torn address, which
  // would land in the next cycle on a word the reader has yet to read.
  logic                 memory_write;
  logic [ADDR_BITS-1:0] memory_address;
  logic [WIDTH-1:0]     memory_data;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) memory_write <= 1'b0;
    else        memory_write <= write_enable;
  end

  always_ff @(posedge wr_clk) begin
    memory_address <= write_ptr[ADDR_BITS-1:0];
    memory_data    <= wr_data;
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
      visible_gray_meta <= '0;
      visible_gray_rd   <= '0;
    end else if (!read_active) begin
      read_ptr          <= '0;
      visible_gray_meta <= '0;
      visible_gray_rd   <= '0;
    end else begin
      visible_gray_meta <= visible_gray;
      visible_gray_rd   <= visible_gray_meta;
      if (rd_en && !rd_empty) read_ptr <= read_next;
    end
  end

  // A reader reset leaves read_gray as it is until the writer has acknowledged
  // the hold and stopped sampling it.
  always_ff @(posedge rd_clk or posedge rd_base_rst) begin
    if (rd_base_rst) begin
      read_gray <= '0;
    end else if (!read_active) begin
      if (ack_seen_rd) read_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      read_gray <= to_gray(read_next);
    end
  end

  // Block RAMs
  // Each block is written on port A and read on port B, 36 bits wide (the
  // PDPW16KD mode). The output register loads at every edge while the read port
  // only moves with rd_en, so a word read stays on rd_data until the next one.
  logic [8:0]           write_row;
  logic [8:0]           read_row;
  logic [36*BLOCKS-1:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [36*BLOCKS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_row  = 9'(memory_address);
  assign read_row   = 9'(read_ptr[ADDR_BITS-1:0]);
  assign write_word = (36*BLOCKS)'(memory_data);
  assign rd_data    = read_word[WIDTH-1:0];

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic [35:0] data_in;
    logic [35:0] data_out;

    assign data_in = write_word[36*block +: 36];
    assign read_word[36*block +: 36] = data_out;

    DP16KD #(
      .DATA_WIDTH_A (36),
      .DATA_WIDTH_B (36),
      .REGMODE_A    (REGMODE),
      .REGMODE_B    (REGMODE),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("DISABLED")
    ) u_ram (
      .CLKA (wr_clk),
      .CEA  (memory_write),
      .WEA  (memory_write),
      .OCEA (1'b1),
      .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (write_row[8]), .ADA12 (write_row[7]), .ADA11 (write_row[6]), .ADA10 (write_row[5]),
      .ADA9  (write_row[4]), .ADA8  (write_row[3]), .ADA7  (write_row[2]), .ADA6  (write_row[1]),
      .ADA5  (write_row[0]), .ADA4  (1'b0),
      .ADA3  (1'b1), .ADA2 (1'b1), .ADA1 (1'b1), .ADA0 (1'b1),
      .DIA17 (data_in[17]), .DIA16 (data_in[16]), .DIA15 (data_in[15]), .DIA14 (data_in[14]),
      .DIA13 (data_in[13]), .DIA12 (data_in[12]), .DIA11 (data_in[11]), .DIA10 (data_in[10]),
      .DIA9  (data_in[9]),  .DIA8  (data_in[8]),  .DIA7  (data_in[7]),  .DIA6  (data_in[6]),
      .DIA5  (data_in[5]),  .DIA4  (data_in[4]),  .DIA3  (data_in[3]),  .DIA2  (data_in[2]),
      .DIA1  (data_in[1]),  .DIA0  (data_in[0]),
      .DIB17 (data_in[35]), .DIB16 (data_in[34]), .DIB15 (data_in[33]), .DIB14 (data_in[32]),
      .DIB13 (data_in[31]), .DIB12 (data_in[30]), .DIB11 (data_in[29]), .DIB10 (data_in[28]),
      .DIB9  (data_in[27]), .DIB8  (data_in[26]), .DIB7  (data_in[25]), .DIB6  (data_in[24]),
      .DIB5  (data_in[23]), .DIB4  (data_in[22]), .DIB3  (data_in[21]), .DIB2  (data_in[20]),
      .DIB1  (data_in[19]), .DIB0  (data_in[18]),

      .CLKB (rd_clk),
      .CEB  (rd_en),
      .WEB  (1'b0),
      .OCEB (1'b1),
      .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (read_row[8]), .ADB12 (read_row[7]), .ADB11 (read_row[6]), .ADB10 (read_row[5]),
      .ADB9  (read_row[4]), .ADB8  (read_row[3]), .ADB7  (read_row[2]), .ADB6  (read_row[1]),
      .ADB5  (read_row[0]), .ADB4  (1'b0),
      .ADB3  (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
      .DOA17 (data_out[17]), .DOA16 (data_out[16]), .DOA15 (data_out[15]), .DOA14 (data_out[14]),
      .DOA13 (data_out[13]), .DOA12 (data_out[12]), .DOA11 (data_out[11]), .DOA10 (data_out[10]),
      .DOA9  (data_out[9]),  .DOA8  (data_out[8]),  .DOA7  (data_out[7]),  .DOA6  (data_out[6]),
      .DOA5  (data_out[5]),  .DOA4  (data_out[4]),  .DOA3  (data_out[3]),  .DOA2  (data_out[2]),
      .DOA1  (data_out[1]),  .DOA0  (data_out[0]),
      .DOB17 (data_out[35]), .DOB16 (data_out[34]), .DOB15 (data_out[33]), .DOB14 (data_out[32]),
      .DOB13 (data_out[31]), .DOB12 (data_out[30]), .DOB11 (data_out[29]), .DOB10 (data_out[28]),
      .DOB9  (data_out[27]), .DOB8  (data_out[26]), .DOB7  (data_out[25]), .DOB6  (data_out[24]),
      .DOB5  (data_out[23]), .DOB4  (data_out[22]), .DOB3  (data_out[21]), .DOB2  (data_out[20]),
      .DOB1  (data_out[19]), .DOB0  (data_out[18])
    );
  end

endmodule
