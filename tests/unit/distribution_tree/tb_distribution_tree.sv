`timescale 1ns/1ps

// Unit testbench of distribution_tree
module tb_distribution_tree;

  localparam int LATENCY = 5;
  localparam int WORDS = 20000;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;

  always #5 core_clk = ~core_clk;

  logic        in_valid = 1'b0;
  logic [71:0] in_data = '0;
  logic        in_sop = 1'b0;
  logic        in_eop = 1'b0;
  logic [2:0]  in_bytes = '0;
  logic        in_good = 1'b0;
  logic        in_abort = 1'b0;
  logic [2:0]  in_port = '0;
  logic [4:0]  in_flow = '0;
  logic [7:0]  in_tag = '0;

  logic [7:0]      wr_valid;
  logic [8*72-1:0] wr_data;
  logic [7:0]      wr_sop;
  logic [7:0]      wr_eop;
  logic [8*3-1:0]  wr_bytes;
  logic [7:0]      wr_good;
  logic [7:0]      wr_abort;
  logic [8*5-1:0]  wr_flow;
  logic [8*8-1:0]  wr_tag;

  distribution_tree u_tree (
    .core_clk (core_clk),
    .core_rst (core_rst),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_sop   (in_sop),
    .in_eop   (in_eop),
    .in_bytes (in_bytes),
    .in_good  (in_good),
    .in_abort (in_abort),
    .in_port  (in_port),
    .in_flow  (in_flow),
    .in_tag   (in_tag),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_sop   (wr_sop),
    .wr_eop   (wr_eop),
    .wr_bytes (wr_bytes),
    .wr_good  (wr_good),
    .wr_abort (wr_abort),
    .wr_flow  (wr_flow),
    .wr_tag   (wr_tag)
  );

  // One expected word: the cycle in which it must show and its fields packed as
  // data, sop, eop, bytes, good, abort, flow, tag.
  typedef struct {
    longint      due;
    logic [91:0] fields;
  } expected_t;

  expected_t expected[8][$];
  longint cycle = 0;
  int errors = 0;
  int checked[8] = '{default: 0};
  int reset_words_dropped = 0;
  int first_after_reset = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic logic [91:0] port_fields(int p);
    return {wr_data[72*p +: 72], wr_sop[p], wr_eop[p], wr_bytes[3*p +: 3], wr_good[p], wr_abort[p],
            wr_flow[5*p +: 5], wr_tag[8*p +: 8]};
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // output check
  always @(negedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      automatic bit due_now = expected[p].size() > 0 && expected[p][0].due == cycle;
      if (wr_valid[p] !== 1'b1 && wr_valid[p] !== 1'b0)
        error($sformatf("port %0d wr_valid is %b", p, wr_valid[p]));
      else if (wr_valid[p] && !due_now)
        error($sformatf("port %0d word with none due (next due %0d)", p,
                        expected[p].size() > 0 ? expected[p][0].due : -1));
      else if (!wr_valid[p] && due_now)
        error($sformatf("port %0d missed the word due now", p));
      else if (wr_valid[p]) begin
        if (port_fields(p) !== expected[p][0].fields)
          error($sformatf("port %0d fields %h, expected %h", p, port_fields(p), expected[p][0].fields));
        checked[p]++;
      end
      if (due_now) void'(expected[p].pop_front());
      if (expected[p].size() > 0 && expected[p][0].due < cycle)
        error($sformatf("port %0d word due in %0d still queued", p, expected[p][0].due));
    end
  end

  // Drive one word after the falling edge, so that it is taken at the next rising edge.
  task automatic send_word(int port, bit sop, bit eop);
    expected_t word;
    in_valid = 1'b1;
    in_data  = 72'({$urandom, $urandom, $urandom});
    in_sop   = sop;
    in_eop   = eop;
    in_bytes = 3'($urandom);
    in_good  = 1'($urandom);
    in_abort = 1'($urandom);
    in_port  = 3'(port);
    in_flow  = 5'($urandom);
    in_tag   = 8'($urandom);
    word.due = cycle + longint'(LATENCY);
    word.fields = {in_data, in_sop, in_eop, in_bytes, in_good, in_abort, in_flow, in_tag};
    expected[port].push_back(word);
  endtask

  task automatic idle_word();
    in_valid = 1'b0;
    in_data  = 72'({$urandom, $urandom, $urandom});
    in_port  = 3'($urandom);
    in_sop   = 1'($urandom);
    in_eop   = 1'($urandom);
  endtask

  // Reset for one to four cycles in mid-traffic. Words still in the tree are
  // lost, and a word is sent in the first cycle after the reset ends.
  task automatic reset_pulse(int port);
    @(negedge core_clk);
    idle_word();
    core_rst = 1'b1;
    for (int p = 0; p < 8; p++)
      while (expected[p].size() > 0 && expected[p][$].due > cycle) begin
        void'(expected[p].pop_back());
        reset_words_dropped++;
      end
    repeat ($urandom_range(1, 4)) @(negedge core_clk);
    core_rst = 1'b0;
    send_word(port, 1'b1, 1'b1);
    first_after_reset++;
  endtask

  initial begin
    automatic int sent = 0;

    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;

    // frames to random ports, back to back or with gaps
    while (sent < WORDS) begin
      automatic int port = $urandom_range(7);
      automatic int length = $urandom_range(1, 12);
      for (int w = 0; w < length; w++) begin
        @(negedge core_clk);
        send_word(port, w == 0, w == length - 1);
        sent++;
        if ($urandom_range(9) == 0) begin
          @(negedge core_clk);
          idle_word();
        end
      end
      if (sent % 1000 < length)
        reset_pulse($urandom_range(7));
    end
    @(negedge core_clk);
    idle_word();
    repeat (LATENCY + 3) @(negedge core_clk);

    for (int p = 0; p < 8; p++) begin
      if (checked[p] == 0) error($sformatf("port %0d saw no word", p));
      if (expected[p].size() != 0) error($sformatf("port %0d has %0d words never seen", p, expected[p].size()));
    end
    if (reset_words_dropped == 0) error("no reset met a word in flight");
    $display("words per port: %0d %0d %0d %0d %0d %0d %0d %0d, %0d lost to %0d resets", checked[0], checked[1],
             checked[2], checked[3], checked[4], checked[5], checked[6], checked[7], reset_words_dropped,
             first_after_reset);
    if (errors == 0)
      $display("TEST unit_distribution_tree PASS");
    else
      $display("TEST unit_distribution_tree FAIL %0d errors", errors);
    $finish;
  end

endmodule
