// resets_tx_visible: a tx_clk reset of port 6 in each tx_clk cycle around a frame becoming visible across its TX FIFO

  // The watched frame is the first word written into port 6's TX FIFO after the
  // watch starts. The core side publishes it when the visible pointer passes it,
  // and the tx_clk side's first synchronizer stage takes it in cycle txf_visible.
  bit      txf_watch;
  int      txf_first_pointer;
  real     txf_published;
  longint  txf_visible = -1;
  realtime txf_visible_time;
  longint  txf_first_read;
  realtime txf_core_edge_time;
  bit      txf_active_before;

  task automatic txf_watch_start();
    txf_first_pointer = -1;
    txf_published = -1.0;
    txf_visible = -1;
    txf_first_read = -1;
    txf_active_before = dut.g_port[EDGE_PORT].u_tx.u_fifo.read_active;
    txf_watch = 1;
  endtask

  always @(posedge core_clk) if (txf_watch && cycle_zero_known) begin
    txf_core_edge_time = $realtime;
    #1;
    if (dut.g_port[EDGE_PORT].u_tx.fifo_ready) begin
      if (txf_first_pointer < 0 && dut.g_port[EDGE_PORT].u_tx.u_fifo.write_enable)
        txf_first_pointer = int'(dut.g_port[EDGE_PORT].u_tx.u_fifo.write_ptr);
      if (txf_published < 0.0 && pointer_past(dut.g_port[EDGE_PORT].u_tx.u_fifo.visible_ptr, txf_first_pointer))
        txf_published = to_cycle(txf_core_edge_time);
    end
  end

  // tx_cycle is counted at the same edge by the monitor of resets_tx_last_byte.
  // The stage's input is sampled at the edge itself, because a reset that rises
  // at that edge clears the stage at once and the frame was still taken in V.
  // Without such a reset the stage must agree with the sample.
  always @(posedge dut.tx_clk) if (txf_watch) begin
    bit taken;
    bit stage_past;

    taken = txf_active_before
            && pointer_past(gray_to_binary(dut.g_port[EDGE_PORT].u_tx.u_fifo.visible_gray), txf_first_pointer);
    #1;
    txf_active_before = dut.g_port[EDGE_PORT].u_tx.u_fifo.read_active;
    stage_past = pointer_past(gray_to_binary(dut.g_port[EDGE_PORT].u_tx.u_fifo.visible_gray_meta), txf_first_pointer);
    if (txf_visible < 0 && !dut.g_port[EDGE_PORT].u_tx.tx_rst && taken != stage_past)
      fail($sformatf("TX FIFO monitor of port %0d: sampled %0d at tx_clk cycle %0d, first stage %0d", EDGE_PORT,
                     taken, tx_cycle, stage_past));
    if (txf_visible < 0 && taken && (!dut.g_port[EDGE_PORT].u_tx.tx_rst || tx_reset_rise == tx_cycle)) begin
      txf_visible = tx_cycle;
      txf_visible_time = tx_cycle_time;
    end
    if (!dut.g_port[EDGE_PORT].u_tx.tx_rst) begin
      if (txf_first_read < 0 && txf_first_pointer >= 0 && dut.g_port[EDGE_PORT].u_tx.fifo_read
          && !dut.g_port[EDGE_PORT].u_tx.fifo_empty
          && dut.g_port[EDGE_PORT].u_tx.u_fifo.read_ptr == 10'(txf_first_pointer))
        txf_first_read = tx_cycle;
    end
  end

  task automatic test_resets_tx_visible();
    localparam int FLOW = 0;
    localparam int EAXC = 16'h0E60;
    localparam int OPEN = 600;
    localparam int CLOSE = 1671;
    localparam int LENGTH = 200;
    localparam int FIRST = -3;
    localparam int LAST = 8;
    localparam realtime TX_PERIOD_PS = 8000.0;
    localparam int SEND_HELD = 4;
    int g = global_flow(EDGE_PORT, FLOW);
    int sent_before;
    int uncorrectable_before;
    int monitored_flow_before;
    int monitored_uncorrectable_before;
    int value;
    bit placed[int];
    string wrong = "";
    realtime visible_delay[int];
    int read_delay = 8;
    longint request_lag = 2;

    wait_core_ready();
    configure_flow(EDGE_PORT, FLOW, 1, 4, OPEN, CLOSE, 2000, 2000, 4000, EAXC, PLANE_USER);
    start_card(3);
    g_phy[EDGE_PORT].u_phy.cut_starts_allowed = 1;
    read_flow_counter(g, KIND_SENT, value);
    sent_before = int'(value);
    read_global(16'h18 + EDGE_PORT, uncorrectable_before);
    monitored_flow_before = counted_flow[g];
    monitored_uncorrectable_before = counted_uncorrectable[EDGE_PORT];

    for (int attempt = -1; attempt < 3 * (LAST - FIRST + 1) && placed.size() < LAST - FIRST + 1; attempt++) begin
      int wanted = FIRST - 1;
      int offset;
      int flow_counted;
      int uncorrectable_counted;
      int stubs_before;
      int index;
      bit whole;
      longint boundary_cycle;
      longint m;
      longint landed = -1;
      longint predicted;
      realtime publish_time;
      realtime visible_time;
      byte_queue_t bytes;
      string what;
      string shown;

      // the head is queued before its window opens at the next boundary
      wait_boundaries(1);
      bytes = ecpri_frame(EAXC, PLANE_USER, current_symbol() + 2, LENGTH, 800 + attempt);
      send_frame(bytes);
      @(boundary_event);
      boundary_cycle = boundary_log[boundary_log.size() - 1].cycle;
      m = next_mask_cycle(boundary_cycle + OPEN);
      flow_counted = counted_flow[g];
      uncorrectable_counted = counted_uncorrectable[EDGE_PORT];
      stubs_before = g_phy[EDGE_PORT].u_phy.cut_starts;
      tx_reset_rise = -1;
      txf_watch_start();

      // The send is held in m + 4 and its first word is published a fixed
      // number of cycles later, which the first round measures. V starts at
      // the first tx_clk edge after that core edge, so its phase changes from
      // round to round. Once a phase of m against tx_clk (m mod 3) has shown
      // V, that delay is used instead.
      publish_time = cycle_zero_time + real'(m + SEND_HELD + read_delay) * CORE_PERIOD_PS;
      visible_time = tx_cycle_time + TX_PERIOD_PS * ($floor((publish_time + 100.0 - tx_cycle_time) / TX_PERIOD_PS) + 1.0);
      if (visible_delay.exists(int'(m % 3)))
        visible_time = cycle_zero_time + real'(m) * CORE_PERIOD_PS + visible_delay[int'(m % 3)];
      predicted = tx_cycle + longint'($floor((visible_time - tx_cycle_time) / TX_PERIOD_PS + 0.5));

      // The first round has no reset. The others aim the rise at the tx_clk
      // edge that starts V + wanted. One tx_clk edge in four has no core edge
      // clear of the two edges before it, so a round takes the first offset
      // still missing that has one.
      if (attempt >= 0) tx_aim_reset(visible_time, FIRST, LAST, placed, request_lag, wanted, landed);
      wait_cycles(int'(boundary_cycle + CLOSE + 100 - now_cycle()));
      txf_watch = 0;

      if (txf_visible >= 0)
        visible_delay[int'(m % 3)] = txf_visible_time - cycle_zero_time - real'(m) * CORE_PERIOD_PS;
      if (attempt < 0 && txf_published >= 0.0) read_delay = int'(txf_published) - int'(m) - SEND_HELD;
      flow_counted = counted_flow[g] - flow_counted;
      uncorrectable_counted = counted_uncorrectable[EDGE_PORT] - uncorrectable_counted;
      index = find_egress(EDGE_PORT, bytes);
      whole = index >= 0 && !egress_at(EDGE_PORT, index).tx_error;
      if (attempt < 0) begin
        if (!whole) fail("the frame without a reset did not leave whole");
        if (flow_counted != 1 || uncorrectable_counted != 0)
          fail($sformatf("the frame without a reset counted %0d in its flow and %0d uncorrectable",
                         flow_counted, uncorrectable_counted));
        note($sformatf("without a reset: m %0d, published at core cycle %0.2f (m + %0d + %0d), visible V in tx_clk cycle %0d (%0.2f core cycles after m, predicted %0d), first read in V%0s%0d, first line byte in V%0s%0d",
                       m, txf_published, SEND_HELD, read_delay, txf_visible, to_cycle(txf_visible_time) - real'(m),
                       predicted,
                       txf_first_read < txf_visible ? "" : "+", txf_first_read - txf_visible,
                       tx_line_first < txf_visible ? "" : "+", tx_line_first - txf_visible));
        continue;
      end
      if (landed < 0 || tx_reset_rise < 0) continue;

      // A frame never visible is placed by the delay of the rounds before.
      if (txf_visible >= 0) offset = int'(tx_reset_rise - txf_visible);
      else offset = int'(tx_reset_rise - predicted) < -1 ? int'(tx_reset_rise - predicted) : -1;
      what = $sformatf("tx_clk reset rising in V%0s%0d", offset < 0 ? "" : "+", offset);
      if (whole) shown = "whole";
      else if (index >= 0) shown = "cut";
      else if (g_phy[EDGE_PORT].u_phy.cut_starts != stubs_before) shown = "a preamble stub";
      else shown = "absent";
      note($sformatf("%s, aimed at V%0s%0d (m %0d, published at core cycle %0.2f, V %0d, predicted %0d, first read %0d, request at core cycle %0.2f, rise %0d, %0.0f ps into its tx_clk cycle): %s on TXD, counted %0d in its flow, %0d uncorrectable",
                     what, wanted < 0 ? "" : "+", wanted, m, txf_published, txf_visible, predicted, txf_first_read,
                     to_cycle(tx_request_time), tx_reset_rise, tx_reset_phase, shown, flow_counted,
                     uncorrectable_counted));

      if (corrupt_expectation() && attempt == 0) begin
        whole = !whole;
        shown = {shown, ", taken as the opposite"};
      end
      if (flow_counted != 1 || uncorrectable_counted != (whole ? 0 : 1))
        wrong = {wrong, $sformatf(" V%0s%0d (%s, %0d sent, %0d uncorrectable)", offset < 0 ? "" : "+", offset,
                                  shown, flow_counted, uncorrectable_counted)};
      if (offset >= FIRST && offset <= LAST) placed[offset] = 1;
    end

    expect_every_offset(placed, FIRST, LAST, "tx_clk", "V");

    expect_tx_counts(g, EDGE_PORT, sent_before, monitored_flow_before, uncorrectable_before,
                     monitored_uncorrectable_before);
    if (wrong != "") fail($sformatf("frames counted against what TXD showed, reset in%s", wrong));
  endtask
