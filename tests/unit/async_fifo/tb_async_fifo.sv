`timescale 1ns/1ps

// Unit testbench of async_fifo: order across unrelated clocks and resets of one side,
// with a copy on the block RAMs' output registers checked against it cycle by cycle

// verilator coverage_off
module tb_async_fifo;

  localparam int WIDTH     = 40;
  localparam int ADDR_BITS = 4;
  localparam int DEPTH     = 1 << ADDR_BITS;

  // A reset is seen by the other side within this many of its cycles
  localparam int SYNC_CYCLES = 4;

  // clocks
  realtime wr_half = 3.333;
  realtime rd_half = 5.333;
  logic    wr_clk = 1'b0;
  logic    rd_clk = 1'b0;

  initial forever #(wr_half) wr_clk = ~wr_clk;
  initial forever #(rd_half) rd_clk = ~rd_clk;

  longint wr_cycle = 0;
  longint rd_cycle = 0;

  always @(posedge wr_clk) wr_cycle <= wr_cycle + 1;
  always @(posedge rd_clk) rd_cycle <= rd_cycle + 1;

  // design under test
  logic                 base_rst = 1'b1;
  logic                 wr_rst = 1'b1;
  logic                 wr_en = 1'b0;
  logic [WIDTH-1:0]     wr_data = '0;
  logic                 wr_commit = 1'b0;
  logic                 wr_rewind = 1'b0;
  logic                 wr_ready;
  logic [ADDR_BITS:0]   wr_free;
  logic                 rd_rst = 1'b1;
  logic                 rd_en = 1'b0;
  logic [WIDTH-1:0]     rd_data;
  logic                 rd_empty;
  logic                 rd_hold;

  async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) u_fifo (
    .wr_clk      (wr_clk),
    .wr_base_rst (base_rst),
    .wr_rst      (wr_rst),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_commit   (wr_commit),
    .wr_rewind   (wr_rewind),
    .wr_ready    (wr_ready),
    .wr_free     (wr_free),
    .rd_clk      (rd_clk),
    .rd_base_rst (base_rst),
    .rd_rst      (rd_rst),
    .rd_en       (rd_en),
    .rd_data     (rd_data),
    .rd_empty    (rd_empty),
    .rd_hold     (rd_hold)
  );

  // Copy with the output register. Its flags must equal those of the first FIFO,
  // and its rd_data must be the first FIFO's rd_data one read cycle later.
  logic                 wr_ready_outreg;
  logic [ADDR_BITS:0]   wr_free_outreg;
  logic [WIDTH-1:0]     rd_data_outreg;
  logic                 rd_empty_outreg;
  logic                 rd_hold_outreg;

  async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS), .REGMODE("OUTREG")) u_fifo_outreg (
    .wr_clk      (wr_clk),
    .wr_base_rst (base_rst),
    .wr_rst      (wr_rst),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_commit   (wr_commit),
    .wr_rewind   (wr_rewind),
    .wr_ready    (wr_ready_outreg),
    .wr_free     (wr_free_outreg),
    .rd_clk      (rd_clk),
    .rd_base_rst (base_rst),
    .rd_rst      (rd_rst),
    .rd_en       (rd_en),
    .rd_data     (rd_data_outreg),
    .rd_empty    (rd_empty_outreg),
    .rd_hold     (rd_hold_outreg)
  );

  int    errors = 0;
  string first_failure = "";

  function automatic void fail(input string text);
    if (errors == 0)
      first_failure = $sformatf("%0t: %s", $realtime, text);
    if (errors < 20)
      $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endfunction

  // Every reset starts a new epoch. Words of an older epoch may still leave
  // the read side until it has seen the reset, and never after.
  int      epoch = 0;
  realtime epoch_start = 0;
  longint  wr_reset_edge = -1;
  bit      last_reset_write = 1'b0;
  longint  rd_reset_edge = -1;

  // Words taken and not yet committed, and committed words in order. A word
  // taken before a reset or while the other side's reset is on its way may be
  // dropped by the reset, but never read after it.
  logic [WIDTH-1:0] open_words [$];
  bit               open_droppable [$];
  logic [WIDTH-1:0] expect_words [$];
  bit               expect_droppable [$];
  bit               crossing = 1'b0;
  int     taken = 0;
  int     delivered = 0;
  int     lost_old = 0;
  bit     write_taken = 1'b0;

  function automatic logic [WIDTH-1:0] word(input int serial);
    return {8'(epoch), 32'(serial)};
  endfunction

  // Both FIFOs
  // rd_data of the first may only change after a cycle with rd_en, since the
  // MAC and the receive FIFO rely on a word staying until the next read.
  logic [WIDTH-1:0] data_seen = '0;
  bit               read_seen = 1'b0;
  int               outreg_cycles = 0;

  always @(posedge wr_clk) begin
    if (wr_ready_outreg !== wr_ready || wr_free_outreg !== wr_free)
      fail($sformatf("write flags differ: ready %b and %b, free %0d and %0d", wr_ready, wr_ready_outreg,
                     wr_free, wr_free_outreg));
  end

  always @(posedge rd_clk) begin
    if (rd_empty_outreg !== rd_empty || rd_hold_outreg !== rd_hold)
      fail($sformatf("read flags differ: empty %b and %b, hold %b and %b", rd_empty, rd_empty_outreg,
                     rd_hold, rd_hold_outreg));
    if (!read_seen && rd_data !== data_seen)
      fail($sformatf("rd_data changed from %h to %h without a read", data_seen, rd_data));
    if (rd_data_outreg !== data_seen)
      fail($sformatf("output register shows %h, expected %h", rd_data_outreg, data_seen));
    else
      outreg_cycles++;
    data_seen = rd_data;
    read_seen = rd_en;
  end

  // write side
  always @(posedge wr_clk) begin
    write_taken = 1'b0;
    if (wr_rst) begin
      if (wr_en && wr_ready)
        fail("write taken while the write side is in reset");
      open_words.delete();
      open_droppable.delete();
    end else begin
      if (rd_reset_edge >= 0 && wr_cycle - rd_reset_edge >= SYNC_CYCLES && wr_en && wr_ready)
        fail($sformatf("write taken %0d write cycles into a read-side reset", wr_cycle - rd_reset_edge));
      if (!wr_ready)
        crossing = 1'b0;
      if (wr_en && wr_ready && !wr_rewind) begin
        open_words.push_back(wr_data);
        open_droppable.push_back(crossing);
        taken++;
        write_taken = 1'b1;
      end
      if (wr_rewind) begin
        open_words.delete();
        open_droppable.delete();
      end else if (wr_commit) begin
        while (open_words.size() != 0) begin
          expect_words.push_back(open_words.pop_front());
          expect_droppable.push_back(open_droppable.pop_front());
        end
      end
      if (wr_free > DEPTH)
        fail($sformatf("wr_free %0d above the depth", wr_free));
    end
  end

  // read side
  bit read_pending = 1'b0;
  int read_percent = 80;
  bit force_read;

  always @(posedge rd_clk) begin
    bit old_allowed;

    if (read_pending) begin
      old_allowed = last_reset_write && $realtime - epoch_start < SYNC_CYCLES * 2 * rd_half;
      while (expect_words.size() != 0 && expect_droppable[0]
             && !(old_allowed && expect_words[0] == rd_data)) begin
        void'(expect_words.pop_front());
        void'(expect_droppable.pop_front());
        lost_old++;
      end
      if (expect_words.size() == 0) begin
        fail($sformatf("word %h read, none expected", rd_data));
      end else if (expect_words[0] != rd_data) begin
        fail($sformatf("word %h read, expected %h", rd_data, expect_words[0]));
        void'(expect_words.pop_front());
        void'(expect_droppable.pop_front());
      end else begin
        void'(expect_words.pop_front());
        void'(expect_droppable.pop_front());
        delivered++;
      end
    end

    if (rd_rst && rd_en && !rd_empty)
      fail("read taken while the read side is in reset");
    if (!rd_rst && wr_reset_edge >= 0 && $realtime - epoch_start >= SYNC_CYCLES * 2 * rd_half
        && rd_en && !rd_empty)
      fail("read taken during a write-side reset");
    read_pending = !rd_rst && rd_en && !rd_empty;
  end

  function automatic void mark_droppable();
    foreach (expect_droppable[index])
      expect_droppable[index] = 1'b1;
    foreach (open_droppable[index])
      open_droppable[index] = 1'b1;
  endfunction

  // Reset of one side, asserted between edges and released just after an edge of its own clock
  task automatic reset_write(input int cycles);
    #(wr_half * 0.7);
    wr_rst = 1'b1;
    epoch++;
    epoch_start = $realtime;
    wr_reset_edge = wr_cycle;
    last_reset_write = 1'b1;
    mark_droppable();
    repeat (cycles) @(posedge wr_clk);
    #0.2;
    wr_rst = 1'b0;
    wr_reset_edge = -1;
  endtask

  task automatic reset_read(input int cycles);
    #(rd_half * 0.3);
    rd_rst = 1'b1;
    epoch++;
    epoch_start = $realtime;
    rd_reset_edge = wr_cycle;
    last_reset_write = 1'b0;
    crossing = 1'b1;
    mark_droppable();
    read_pending = 1'b0;
    repeat (cycles) @(posedge rd_clk);
    #0.2;
    rd_rst = 1'b0;
    rd_reset_edge = -1;
    force_read = 1'b1;
    repeat (4) @(posedge rd_clk);
    force_read = 1'b0;
  endtask

  // writer
  int  serial = 0;
  bit  writer_on = 1'b0;
  bit  commit_with_write = 1'b0;
  int  rewind_percent = 10;
  int  ready_waits [$];

  task automatic write_one(input bit commit);
    int waited = 0;
    while (wr_free <= 2) begin
      @(posedge wr_clk);
      #0.1;
    end
    wr_en     = 1'b1;
    wr_data   = word(serial);
    wr_commit = commit;
    do begin
      @(posedge wr_clk);
      #0.1;
      waited++;
      if (wr_rst) begin
        wr_en = 1'b0;
        wr_commit = 1'b0;
        return;
      end
    end while (!write_taken);
    wr_en     = 1'b0;
    wr_commit = 1'b0;
    serial++;
  endtask

  task automatic write_burst();
    int length = $urandom_range(8, 1);
    for (int index = 0; index < length && !wr_rst; index++)
      write_one(commit_with_write && index == length - 1);
    if (wr_rst || commit_with_write)
      return;
    if ($urandom_range(99) < rewind_percent)
      wr_rewind = 1'b1;
    else
      wr_commit = 1'b1;
    @(posedge wr_clk);
    #0.1;
    wr_rewind = 1'b0;
    wr_commit = 1'b0;
    repeat ($urandom_range(3)) @(posedge wr_clk);
    #0.1;
  endtask

  initial begin
    forever begin
      @(posedge wr_clk);
      #0.1;
      while (writer_on && !wr_rst)
        write_burst();
    end
  end

  // The writer offers a word from the first cycle after its reset ends
  task automatic offer_after_write_reset();
    int waited = 0;
    wr_en   = 1'b1;
    wr_data = word(serial);
    wr_commit = 1'b1;
    do begin
      @(posedge wr_clk);
      #0.1;
      waited++;
    end while (!write_taken && waited < 200);
    wr_en = 1'b0;
    wr_commit = 1'b0;
    if (!write_taken)
      fail("write offered after the reset never taken");
    else
      serial++;
    ready_waits.push_back(waited);
  endtask

  always @(posedge rd_clk)
    rd_en <= force_read || $urandom_range(99) < read_percent;

  task automatic settle(input string where);
    bit on = writer_on;
    writer_on = 1'b0;
    read_percent = 100;
    repeat (20) @(posedge wr_clk);
    repeat (DEPTH * 2 + 40) @(posedge rd_clk);
    while (expect_words.size() != 0 && expect_droppable[0]) begin
      void'(expect_words.pop_front());
      void'(expect_droppable.pop_front());
      lost_old++;
    end
    if (expect_words.size() != 0)
      fail($sformatf("%s: %0d committed words never read, first %h", where, expect_words.size(), expect_words[0]));
    expect_words.delete();
    expect_droppable.delete();
    writer_on = on;
    read_percent = 80;
  endtask

  task automatic traffic(input int words);
    int stop = taken + words;
    writer_on = 1'b1;
    while (taken < stop)
      @(posedge wr_clk);
    writer_on = 1'b0;
    @(posedge wr_clk);
    #0.1;
  endtask

  initial begin
    int seed;
    int start;
    if (!$value$plusargs("seed=%d", seed))
      seed = 5;
    void'($urandom(seed));

    // power-on reset of both sides
    repeat (3) @(posedge rd_clk);
    #0.1 base_rst = 1'b0;
    repeat (2) @(posedge rd_clk);
    #0.1 rd_rst = 1'b0;
    @(posedge wr_clk);
    #0.1 wr_rst = 1'b0;
    repeat (20) @(posedge rd_clk);

    for (int pair = 0; pair < 3; pair++) begin
      case (pair)
        0: begin wr_half = 3.333; rd_half = 5.333; end
        1: begin wr_half = 5.333; rd_half = 4.0;   end
        default: begin wr_half = 4.1; rd_half = 4.37; end
      endcase
      commit_with_write = pair == 1;
      $display("async_fifo: write period %0.3f ns, read period %0.3f ns", 2 * wr_half, 2 * rd_half);

      // Order with commits and rewinds
      traffic(3000);
      settle("traffic");

      // Hold-back: words are invisible until committed, and a rewind drops them
      @(posedge wr_clk);
      #0.1;
      $display("async_fifo: hold-back words from serial %0d at %0t", serial, $realtime);
      start = expect_words.size();
      for (int index = 0; index < 5; index++) begin
        wr_en = 1'b1;
        wr_data = word(serial++);
        @(posedge wr_clk);
        #0.1;
      end
      wr_en = 1'b0;
      repeat (20) @(posedge rd_clk);
      wr_rewind = 1'b1;
      @(posedge wr_clk);
      #0.1;
      wr_rewind = 1'b0;
      for (int index = 0; index < 5; index++) begin
        wr_en = 1'b1;
        wr_data = word(serial++);
        @(posedge wr_clk);
        #0.1;
      end
      wr_en = 1'b0;
      wr_commit = 1'b1;
      @(posedge wr_clk);
      #0.1;
      wr_commit = 1'b0;
      settle("hold-back");

      $display("async_fifo: fill from serial %0d at %0t", serial, $realtime);
      // Fill with the reader stopped
      read_percent = 0;
      repeat (10) @(posedge rd_clk);
      start = taken;
      for (int index = 0; index < 3 * DEPTH; index++) begin
        if (wr_free == 0)
          break;
        wr_en = 1'b1;
        wr_commit = 1'b1;
        wr_data = word(serial++);
        @(posedge wr_clk);
        #0.1;
        wr_en = 1'b0;
        wr_commit = 1'b0;
        @(posedge wr_clk);
        #0.1;
      end
      if (taken - start != DEPTH)
        fail($sformatf("%0d words taken before wr_free reached zero, depth %0d", taken - start, DEPTH));
      settle("fill");

      // Resets of each side alone in mid-traffic
      for (int round = 0; round < 12; round++) begin
        writer_on = 1'b1;
        repeat ($urandom_range(60, 5)) @(posedge rd_clk);
        if (round % 2 == 0) begin
          writer_on = 1'b0;
          reset_write($urandom_range(20, 1));
          offer_after_write_reset();
        end else begin
          reset_read($urandom_range(20, 1));
        end
        traffic(200);
        settle($sformatf("reset round %0d", round));
      end
    end

    $display("async_fifo: %0d words taken, %0d delivered in order, %0d dropped by resets, waits after reset %p",
             taken, delivered, lost_old, ready_waits);
    $display("async_fifo: output register copy matched in %0d read cycles", outreg_cycles);
    if (errors == 0) begin
      $display("TEST unit_async_fifo PASS");
      $finish;
    end else begin
      $display("TEST unit_async_fifo FAIL %0d errors, first at %s", errors, first_failure);
      $fatal(1);
    end
  end

  initial begin
    #20ms;
    $display("TEST unit_async_fifo FAIL time-out");
    $fatal(1);
  end

endmodule
