// resets_tx_last_byte: a tx_clk reset of port 6 in each tx_clk cycle around a frame's last byte on TXD

  localparam int EDGE_PORT = 6;

  // tx_clk cycles are numbered by the edge that starts them. The MAC's line
  // register feeds the ODDRX1F cells, so a line byte is on TXD one cycle later.
  // tx_reset_rise is the cycle in which the port's reset synchronizer output
  // rises, read when it rises, so a rise in the time step of an edge but ahead
  // of it belongs to the cycle before.
  longint  tx_cycle;
  realtime tx_cycle_time;
  longint  tx_line_first = -1;
  longint  tx_line_last = -1;
  longint  tx_reset_rise = -1;
  realtime tx_reset_time;
  realtime tx_reset_phase;
  bit      tx_line_before;

  always @(posedge dut.tx_clk) begin
    tx_cycle++;
    tx_cycle_time = $realtime;
    #1;
    if (dut.g_port[EDGE_PORT].u_tx.u_mac.line_enable) begin
      if (!tx_line_before) tx_line_first = tx_cycle;
      tx_line_last = tx_cycle;
    end
    tx_line_before = dut.g_port[EDGE_PORT].u_tx.u_mac.line_enable;
  end

  always @(posedge dut.g_port[EDGE_PORT].u_tx.tx_rst) begin
    tx_reset_rise = tx_cycle;
    tx_reset_time = $realtime;
    tx_reset_phase = $realtime - tx_cycle_time;
  end

  // The request flop rises at a core edge and tx_rst two tx_clk edges later.
  realtime tx_request_time;

  always @(posedge dut.u_clock_reset.tx_request[EDGE_PORT]) tx_request_time = $realtime;

  // Finds the core edge at which the request must rise for tx_rst to rise at
  // the tx_clk edge at rise_time. It returns 0 when that edge is not 0.5 ns
  // clear of the tx_clk edges on either side, because a request that meets a
  // tx_clk edge can be taken at that edge or the next.
  function automatic bit tx_request_edge(realtime rise_time, output longint cycle);
    localparam realtime TX_PERIOD_PS = 8000.0;
    localparam realtime CLEAR_PS = 500.0;

    cycle = longint'($ceil((rise_time - 2.0 * TX_PERIOD_PS + CLEAR_PS - cycle_zero_time) / CORE_PERIOD_PS));
    return cycle_zero_time + real'(cycle) * CORE_PERIOD_PS <= rise_time - TX_PERIOD_PS - CLEAR_PS;
  endfunction

  // Aims a tx_clk reset of EDGE_PORT at offset wanted from the tx_clk edge at
  // base_time: the first offset still missing that has a clear request edge, or
  // the first missing one. The strobe-to-request lag is learned from each write.
  task automatic tx_aim_reset(realtime base_time, int first, int last, ref bit placed[int],
                              ref longint request_lag, output int wanted, output longint landed);
    localparam realtime TX_PERIOD_PS = 8000.0;
    longint request_edge;
    longint request_edge_try;

    wanted = first - 1;
    for (int candidate = first; candidate <= last && wanted < first; candidate++)
      if (!placed.exists(candidate)
          && tx_request_edge(base_time + real'(candidate) * TX_PERIOD_PS, request_edge_try)) begin
        wanted = candidate;
        request_edge = request_edge_try;
      end
    if (wanted < first) begin
      wanted = first;
      while (placed.exists(wanted)) wanted++;
      void'(tx_request_edge(base_time + real'(wanted) * TX_PERIOD_PS, request_edge));
    end

    tx_request_time = -1.0;
    write_register_at(ADDR_RESET_CTRL, 32'(1 << (8 + EDGE_PORT)), request_edge - request_lag, landed);
    wait_us(1.0);
    write_register(ADDR_RESET_CTRL, 0);
    if (landed >= 0 && tx_request_time >= 0.0)
      request_lag = longint'($floor(to_cycle(tx_request_time) + 0.5)) - landed;
  endtask

  task automatic test_resets_tx_last_byte();
    localparam int FLOW = 0;
    localparam int EAXC = 16'h0E60;
    localparam int OPEN = 600;
    localparam int CLOSE = 1671;
    localparam int FIRST = -2;
    localparam int LAST = 10;
    localparam realtime TX_PERIOD_PS = 8000.0;
    int g = global_flow(EDGE_PORT, FLOW);
    int sent_before;
    int uncorrectable_before;
    int monitored_flow_before;
    int monitored_uncorrectable_before;
    int value;
    bit placed[int];
    string wrong = "";
    realtime end_delay[int];
    realtime end_delay_latest;
    longint request_lag = 2;

    wait_core_ready();
    configure_flow(EDGE_PORT, FLOW, 1, 4, OPEN, CLOSE, 2000, 2000, 4000, EAXC, PLANE_USER);
    start_card(3);
    read_flow_counter(g, KIND_SENT, value);
    sent_before = int'(value);
    read_global(16'h18 + EDGE_PORT, uncorrectable_before);
    monitored_flow_before = counted_flow[g];
    monitored_uncorrectable_before = counted_uncorrectable[EDGE_PORT];

    for (int attempt = -1; attempt < 3 * (LAST - FIRST + 1) && placed.size() < LAST - FIRST + 1; attempt++) begin
      int wanted = FIRST - 1;
      int length = 64 + (attempt < 0 ? 0 : attempt % 4);
      int offset;
      int flow_counted;
      int uncorrectable_counted;
      int egress_before;
      int index;
      bit whole;
      longint boundary_cycle;
      longint m;
      longint landed = -1;
      longint last_byte;
      realtime end_time;
      realtime last_byte_time;
      byte_queue_t bytes;
      string what;
      string shown;

      // the head is queued before its window opens at the next boundary
      wait_boundaries(1);
      bytes = ecpri_frame(EAXC, PLANE_USER, current_symbol() + 2, length, 600 + attempt);
      send_frame(bytes);
      @(boundary_event);
      boundary_cycle = boundary_log[boundary_log.size() - 1].cycle;
      m = next_mask_cycle(boundary_cycle + OPEN);
      egress_before = egress_count(EDGE_PORT);
      flow_counted = counted_flow[g];
      uncorrectable_counted = counted_uncorrectable[EDGE_PORT];
      tx_reset_rise = -1;

      // The first round has no reset. L is kept for each phase of m against
      // tx_clk (m mod 3, as three core cycles take four tx_clk cycles), and a
      // phase not yet seen takes the latest. A round aims at the first offset
      // still missing that has a clear request edge, and the length moves L by
      // one cycle a round.
      if (attempt >= 0) begin
        end_time = cycle_zero_time + real'(m) * CORE_PERIOD_PS + real'(length) * TX_PERIOD_PS
                   + (end_delay.exists(int'(m % 3)) ? end_delay[int'(m % 3)] : end_delay_latest);
        tx_aim_reset(end_time, FIRST, LAST, placed, request_lag, wanted, landed);
      end
      wait_cycles(int'(boundary_cycle + CLOSE + 100 - now_cycle()));

      // L from the MAC's first line byte, which also holds for a cut frame
      last_byte = tx_line_first + 8 + longint'(length);
      if (attempt < 0 && tx_line_last + 1 != last_byte)
        fail($sformatf("last line byte of a whole frame in tx_clk cycle %0d, expected %0d", tx_line_last,
                       last_byte - 1));
      last_byte_time = tx_cycle_time - real'(tx_cycle - last_byte) * TX_PERIOD_PS;
      end_delay_latest = last_byte_time - cycle_zero_time - real'(m) * CORE_PERIOD_PS - real'(length) * TX_PERIOD_PS;
      end_delay[int'(m % 3)] = end_delay_latest;
      flow_counted = counted_flow[g] - flow_counted;
      uncorrectable_counted = counted_uncorrectable[EDGE_PORT] - uncorrectable_counted;
      index = find_egress(EDGE_PORT, bytes);
      whole = index >= 0 && !egress_at(EDGE_PORT, index).tx_error;
      if (egress_count(EDGE_PORT) != egress_before + 1)
        fail($sformatf("attempt %0d: %0d frames on TXD of port %0d, expected 1", attempt,
                       egress_count(EDGE_PORT) - egress_before, EDGE_PORT));
      if (attempt < 0) begin
        if (!whole) fail("the frame without a reset did not leave whole");
        if (flow_counted != 1 || uncorrectable_counted != 0)
          fail($sformatf("the frame without a reset counted %0d in its flow and %0d uncorrectable",
                         flow_counted, uncorrectable_counted));
        note($sformatf("without a reset: m %0d, last byte on TXD in tx_clk cycle %0d, %0.2f core cycles after m",
                       m, last_byte, to_cycle(last_byte_time) - real'(m)));
        continue;
      end
      if (landed < 0 || tx_reset_rise < 0) continue;
      offset = int'(tx_reset_rise - last_byte);
      what = $sformatf("tx_clk reset rising in L%0s%0d", offset < 0 ? "" : "+", offset);
      shown = whole ? "whole" : "cut";
      note($sformatf("%s, aimed at L%0s%0d (%0d bytes, m %0d, strobe %0d, request at core cycle %0.2f, rise at %0.2f, %0.0f ps into its tx_clk cycle): %s on TXD, counted %0d in its flow, %0d uncorrectable",
                     what, wanted < 0 ? "" : "+", wanted, length, m, landed, to_cycle(tx_request_time),
                     to_cycle(tx_reset_time), tx_reset_phase, shown, flow_counted, uncorrectable_counted));

      // sent once either way, and an abort only when TXD showed the cut
      if (flow_counted != 1 || uncorrectable_counted != (whole ? 0 : 1))
        wrong = {wrong, $sformatf(" L%0s%0d (%s, %0d sent, %0d uncorrectable)", offset < 0 ? "" : "+", offset,
                                  shown, flow_counted, uncorrectable_counted)};
      if (offset >= FIRST && offset <= LAST) placed[offset] = 1;
    end

    expect_every_offset(placed, FIRST, LAST, "tx_clk", "L");

    // the monitor against the registers
    expect_tx_counts(g, EDGE_PORT, sent_before, monitored_flow_before, uncorrectable_before,
                     monitored_uncorrectable_before);
    if (wrong != "") fail($sformatf("frames counted against what TXD showed, reset in%s", wrong));
  endtask
