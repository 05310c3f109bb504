// Counter increments as the counters take them, for the tests that reset a domain at a frame's edge

  // Each test sends one frame a round, so everything counted in a round is that
  // frame's. Flow events are taken at the statistics unit's handshakes, and the
  // ingress and uncorrectable counts at the global counters' increment inputs.
  int counted_flow[NUM_FLOWS];
  int counted_ingress_drops;
  int counted_uncorrectable[NUM_PORTS];

  always @(negedge core_clk) begin
    if (dut.parser_ev_valid && dut.parser_ev_ready)
      counted_flow[dut.parser_ev_flow] += int'(dut.parser_ev_amount);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (dut.queue_ev_valid[p] && dut.queue_ev_ready[p])
        counted_flow[dut.queue_ev_flow[8*p +: 8]] += int'(dut.queue_ev_amount[10*p +: 10]);
      if (dut.shaper_ev_valid[p] && dut.shaper_ev_ready[p])
        counted_flow[dut.shaper_ev_flow[8*p +: 8]] += int'(dut.shaper_ev_amount[10*p +: 10]);
      counted_uncorrectable[p] += int'(dut.count_uncorrectable[4*p +: 4]);
    end
    counted_ingress_drops += int'(dut.count_runt) + int'(dut.count_giant) + int'(dut.count_overflow)
                             + int'(dut.count_unclassified) + int'(dut.count_reset_drop);
  end

  // counts of one flow as the host reads them, all eight kinds
  task automatic read_flow_kinds(int g, output int values[8]);
    for (int kind = 0; kind < 8; kind++) begin
      logic [31:0] value;
      read_flow_counter(g, kind, value);
      values[kind] = int'(value);
    end
  endtask

  // runts, giants, overflows, unclassified frames and ingress reset drops, as
  // the host reads them
  task automatic read_ingress_drops(output int total);
    logic [31:0] values[$];
    logic [31:0] reset_drops;
    spi_read_burst(ADDR_GLOBAL_COUNT, 4, values);
    read_register(ADDR_GLOBAL_COUNT + 8, reset_drops);
    total = int'(reset_drops);
    foreach (values[i]) total += int'(values[i]);
  endtask

  // The monitor must agree with the registers, or its per-round verdicts mean nothing.
  task automatic expect_counts_match(int g, int flow_before[8], int ingress_before, int monitored, string what);
    int flow_after[8];
    int ingress_after;
    int read_total;
    read_flow_kinds(g, flow_after);
    read_ingress_drops(ingress_after);
    read_total = ingress_after - ingress_before + (corrupt_expectation() ? 1 : 0);
    for (int kind = 0; kind < 8; kind++) read_total += flow_after[kind] - flow_before[kind];
    if (read_total != monitored)
      fail($sformatf("%s: flow %0d and ingress drop counters rose by %0d, the counter monitor saw %0d", what, g,
                     read_total, monitored));
  endtask

  // FIFO pointers as the watchers read them
  function automatic logic [9:0] gray_to_binary(logic [9:0] gray);
    logic [9:0] value;
    value[9] = gray[9];
    for (int i = 8; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // true once a pointer has moved past the word at first, within half the FIFO
  function automatic bit pointer_past(logic [9:0] pointer, int first);
    logic [9:0] distance = pointer - 10'(first);
    return first >= 0 && distance != 0 && distance <= 10'd512;
  endfunction

  // every offset of the range must have had its reset placed
  task automatic expect_every_offset(bit placed[int], int first, int last, string what, string mark);
    for (int offset = first; offset <= last; offset++)
      if (!placed.exists(offset))
        fail($sformatf("no %s reset could be placed in %s%0s%0d", what, mark, offset < 0 ? "" : "+", offset));
  endtask

  // a port's sent and uncorrectable counters over SPI against the counter monitor
  task automatic expect_tx_counts(int g, int port, int sent_before, int monitored_flow_before,
                                  int uncorrectable_before, int monitored_uncorrectable_before);
    int value;
    read_flow_counter(g, KIND_SENT, value);
    if (corrupt_expectation()) value++;
    if (int'(value) - sent_before != counted_flow[g] - monitored_flow_before)
      fail($sformatf("flow %0d sent counter rose by %0d, the counter monitor saw %0d", g, int'(value) - sent_before,
                     counted_flow[g] - monitored_flow_before));
    read_global(16'h18 + port, value);
    if (value - uncorrectable_before != counted_uncorrectable[port] - monitored_uncorrectable_before)
      fail($sformatf("uncorrectable frames of port %0d rose by %0d, the counter monitor saw %0d", port,
                     value - uncorrectable_before, counted_uncorrectable[port] - monitored_uncorrectable_before));
  endtask
