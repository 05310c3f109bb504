// t4_reset_grant: tx_port_reset rising in each cycle from m - 12 to m + 3 around a grant on port 2

  // rises of port 2's tx_port_reset and grants made while it is high
  longint port2_reset_rise = -1;
  int     port2_reset_grants;
  longint port2_reset_grant_cycle = -1;
  bit     port2_reset_before;

  always @(posedge core_clk) begin
    if (cycle_zero_known) begin
      if (dut.g_port[2].tx_port_reset && !port2_reset_before) port2_reset_rise = now_cycle();
      if (dut.g_port[2].tx_port_reset && dut.g_port[2].u_shaper.trace_grant) begin
        port2_reset_grants++;
        port2_reset_grant_cycle = now_cycle();
      end
      port2_reset_before = dut.g_port[2].tx_port_reset;
    end
  end

  task automatic read_port2_counts(int g, output int sent, output int late, output int flush,
                                   output int uncorrectable);
    logic [31:0] value;
    read_flow_counter(g, KIND_SENT, value);
    sent = int'(value);
    read_flow_counter(g, KIND_LATE, value);
    late = int'(value);
    read_flow_counter(g, KIND_FLUSH, value);
    flush = int'(value);
    read_register(ADDR_GLOBAL_COUNT + 16'h18 + 2, value);
    uncorrectable = int'(value);
  endtask

  task automatic test_t4_reset_grant();
    localparam int PORT = 2;
    localparam int FLOW = 0;
    localparam int EAXC = 16'h0D20;
    localparam int OPEN = 600;
    localparam int CLOSE = 1671;
    localparam int FIRST = -12;
    localparam int LAST = 3;
    int g = global_flow(PORT, FLOW);
    bit placed[int];
    int frames = 0;
    longint reset_lag = 3;
    int sent_before, late_before, flush_before, uncorrectable_before;

    wait_core_ready();
    configure_flow(PORT, FLOW, 1, 4, OPEN, CLOSE, 2000, 2000, 4000, EAXC, PLANE_USER);
    start_card(3);

    for (int attempt = 0; attempt < 3 * (LAST - FIRST + 1) && placed.size() < LAST - FIRST + 1; attempt++) begin
      int wanted = FIRST;
      int offset;
      int s;
      longint boundary_cycle;
      longint m;
      longint landed;
      longint rise;
      int grants_before;
      int sent_after, late_after, flush_after, uncorrectable_after;
      int into_reset_before;
      byte_queue_t bytes;
      string what;

      while (placed.exists(wanted)) wanted++;
      if (attempt == 0) read_port2_counts(g, sent_before, late_before, flush_before, uncorrectable_before);

      // a 64-byte head for the window that opens 600 cycles after the next boundary
      wait_boundaries(1);
      s = current_symbol();
      bytes = ecpri_frame(EAXC, PLANE_USER, s + 2, 64, attempt);
      send_frame(bytes);
      frames++;
      @(boundary_event);
      boundary_cycle = boundary_log[boundary_log.size() - 1].cycle;
      grants_before = grant_log.size();
      into_reset_before = port2_reset_grants;

      // The RESET_CTRL strobe reaches tx_port_reset a fixed number of cycles
      // later, measured on each round and used for the next.
      m = next_mask_cycle(boundary_cycle + OPEN);
      port2_reset_rise = -1;
      write_register_at(ADDR_RESET_CTRL, 32'(1 << (8 + PORT)), m + wanted - reset_lag, landed);
      wait_cycles(8);
      rise = port2_reset_rise;
      if (landed >= 0 && rise >= 0) reset_lag = rise - landed;
      offset = int'(rise - m);
      what = $sformatf("tx_port_reset rising at m%0s%0d", offset < 0 ? "" : "+", offset);
      note($sformatf("%s (boundary %0d, m %0d, RESET_CTRL strobe %0d, rise %0d)", what, boundary_cycle, m,
                     landed, rise));
      wait_us(1.0);
      write_register(ADDR_RESET_CTRL, 0);

      // after the release the frame still fits its window
      wait_cycles(int'(boundary_cycle + CLOSE + 100 - now_cycle()));
      read_port2_counts(g, sent_after, late_after, flush_after, uncorrectable_after);
      if (landed >= 0 && rise >= 0 && offset >= FIRST && offset <= LAST) begin
        placed[offset] = 1;
        check_reset_round(what, offset, m, bytes, g, grants_before, into_reset_before,
                          sent_after - sent_before, late_after - late_before, flush_after - flush_before,
                          uncorrectable_after - uncorrectable_before);
      end
      sent_before = sent_after;
      late_before = late_after;
      flush_before = flush_after;
      uncorrectable_before = uncorrectable_after;
    end

    for (int offset = FIRST; offset <= LAST; offset++)
      if (!placed.exists(offset))
        fail($sformatf("no tx_port_reset rise could be placed at m%0s%0d", offset < 0 ? "" : "+", offset));
    expected_total[g] = frames;
    expect_no_errored_frames();
  endtask

  task automatic check_reset_round(string what, int offset, longint m, byte_queue_t bytes, int g,
                                   int grants_before, int into_reset_before, int sent, int late, int flush,
                                   int uncorrectable);
    localparam int PORT = 2;
    int granted_mask = -1;

    for (int i = grants_before; i < grant_log.size(); i++)
      if (grant_log[i].port == PORT && grant_log[i].flow == g % FLOWS_PER_PORT && granted_mask < 0)
        granted_mask = int'(grant_log[i].mask_cycle - m);
    if (port2_reset_grants != into_reset_before)
      fail($sformatf("%s: grant traced in cycle m%0s%0d while the port was in reset", what,
                     port2_reset_grant_cycle < m ? "" : "+", port2_reset_grant_cycle - m));

    // Rising at m + 3, the reset finds the frame granted in m + 2 and aborts it.
    // Earlier, nothing is granted into the reset and the frame leaves after it.
    if (offset == 3) begin
      if (granted_mask != 0)
        fail($sformatf("%s: first grant from m%0s%0d, expected m", what, granted_mask < 0 ? "" : "+",
                       granted_mask));
      if (uncorrectable != 1)
        fail($sformatf("%s: uncorrectable errors of port %0d went up by %0d, expected 1", what, PORT,
                       uncorrectable));
    end else begin
      expect_sent(PORT, bytes, what);
      if (uncorrectable != 0)
        fail($sformatf("%s: uncorrectable errors of port %0d went up by %0d, expected 0", what, PORT,
                       uncorrectable));
    end
    if (sent != 1 || late != 0 || flush != 0)
      fail($sformatf("%s: flow %0d counted %0d sent, %0d late, %0d flushed, expected exactly one sent",
                     what, g, sent, late, flush));
  endtask
