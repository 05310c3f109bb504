// resets_in_visible: an in_clk reset in each core cycle around a frame becoming visible to the core

  // The watched frame is the first whose sop word enters the ingress FIFO after
  // the watch starts. Its sop word is published to the core side when the write
  // side's visible pointer passes it, and the core's first synchronizer stage
  // (visible_gray_meta) takes it at the next core edge, in cycle in_visible.
  bit     in_watch;
  int     in_sop_pointer;
  real    in_published;
  longint in_visible;
  longint in_first_read;
  longint in_hold_rise;
  int     in_words;
  bit     in_words_done;
  bit     in_cut;

  task automatic in_watch_start();
    in_sop_pointer = -1;
    in_published = -1.0;
    in_visible = -1;
    in_first_read = -1;
    in_hold_rise = -1;
    in_words = 0;
    in_words_done = 0;
    in_cut = 0;
    in_watch = 1;
  endtask

  // write side, just after each in_clk edge
  realtime in_edge_time;

  always @(posedge dut.u_ingress.u_logic.in_clk) if (in_watch) begin
    in_edge_time = $realtime;
    #1;
    if (!dut.u_ingress.u_logic.in_rst) begin
      if (in_sop_pointer < 0 && dut.u_ingress.u_logic.u_fifo.write_enable
          && dut.u_ingress.u_logic.u_fifo.wr_data[64])
        in_sop_pointer = int'(dut.u_ingress.u_logic.u_fifo.write_ptr);
      if (in_published < 0.0 && pointer_past(dut.u_ingress.u_logic.u_fifo.visible_ptr, in_sop_pointer))
        in_published = to_cycle(in_edge_time);
    end
  end

  // core side, labelled with the cycle that the edge starts
  always @(posedge core_clk) if (in_watch && cycle_zero_known) begin
    longint cycle;
    #1;
    cycle = now_cycle();
    if (dut.u_ingress.u_logic.in_hold && in_hold_rise < 0) in_hold_rise = cycle;
    if (in_visible < 0 && pointer_past(gray_to_binary(dut.u_ingress.u_logic.u_fifo.visible_gray_meta), in_sop_pointer))
      in_visible = cycle;
    if (in_first_read < 0 && in_sop_pointer >= 0 && dut.u_ingress.u_logic.fifo_read
        && !dut.u_ingress.u_logic.fifo_empty
        && dut.u_ingress.u_logic.u_fifo.read_ptr == 10'(in_sop_pointer))
      in_first_read = cycle;
    if (dut.u_ingress.rx_valid && !in_words_done && (in_words > 0 || dut.u_ingress.rx_sop)) begin
      in_words++;
      if (dut.u_ingress.rx_eop) begin
        in_words_done = 1;
        in_cut = dut.u_ingress.rx_cut;
      end
    end
  end

  task automatic test_resets_in_visible();
    localparam int FIRST = -2;
    localparam int LAST = 5;
    localparam int LEAD = 700;
    int g = global_flow(0, 0);
    int flow_before[8];
    int ingress_before;
    int monitored_before;
    int frames = 0;
    bit placed[int];
    int published = 0;
    int lost_count = 0;
    string lost = "";
    string doubled = "";
    real published_delay = 25.0;
    longint hold_lag = 2;

    wait_core_ready();
    configure_traffic(8'h01);
    start_card(3);
    read_flow_kinds(g, flow_before);
    read_ingress_drops(ingress_before);
    monitored_before = counted_flow[g] + counted_ingress_drops;

    // A first frame without a reset gives the delay from its first byte to publication.
    begin
      byte_queue_t bytes = ecpri_frame(traffic_eaxc(0), PLANE_USER, current_symbol() + 3, 64, 700);
      realtime start = $realtime + 1.0e6;
      in_watch_start();
      send_frame_at(bytes, start);
      frames++;
      wait_us(2.0);
      if (in_published < 0.0) fail("first frame not published to the core side of the ingress FIFO");
      else published_delay = in_published - to_cycle(start);
      note($sformatf("first frame: first byte at cycle %0.2f, published at %0.2f, read from %0d", to_cycle(start),
                     in_published, in_first_read));
      in_watch = 0;
      wait_boundaries(3);
    end

    for (int attempt = 0; attempt < 3 * (LAST - FIRST + 1) && placed.size() < LAST - FIRST + 1; attempt++) begin
      int wanted = FIRST;
      int offset;
      int monitored;
      longint predicted;
      longint target;
      longint landed;
      realtime start;
      byte_queue_t bytes;
      string what;
      string closing;

      while (placed.exists(wanted)) wanted++;

      // The hold rise is aimed at cycle target and publication half a cycle
      // before the edge of target - wanted.
      bytes = ecpri_frame(traffic_eaxc(0), PLANE_USER, current_symbol() + 3, 64, 710 + attempt);
      target = now_cycle() + LEAD;
      start = cycle_zero_time + (real'(target - wanted) - 0.5 - published_delay) * CORE_PERIOD_PS;
      predicted = longint'($floor(to_cycle(start) + published_delay)) + 1;
      monitored = counted_flow[g] + counted_ingress_drops;
      in_watch_start();
      send_frame_at(bytes, start);
      frames++;
      write_register_at(ADDR_RESET_CTRL, 32'(1 << RESET_IN_CLK), target - hold_lag, landed);
      u_lvds_source.retrain(400.0e6);
      wait_cycles(int'(target + 40 - now_cycle()));
      in_watch = 0;
      if (landed >= 0 && in_hold_rise >= 0) hold_lag = in_hold_rise - landed;
      if (in_published >= 0.0) published_delay = in_published - to_cycle(start);
      // A frame never published is placed by the delay of the rounds before.
      if (in_visible >= 0) offset = int'(in_hold_rise - in_visible);
      else offset = int'(in_hold_rise - predicted) < -1 ? int'(in_hold_rise - predicted) : -1;
      what = $sformatf("in_clk reset in V%0s%0d", offset < 0 ? "" : "+", offset);

      // relock, then the frame has had every chance to be counted
      wait_us(2.0);
      write_register(ADDR_RESET_CTRL, 0);
      while (!link_up_seen) wait_cycles(16);
      u_lvds_source.retrain(0);
      wait_synchronized();
      wait_boundaries(2);
      monitored = counted_flow[g] + counted_ingress_drops - monitored;

      closing = in_cut ? " and closed as cut" : "";
      note($sformatf("%s: published at %0.2f, V %0d, first read in %0d, hold from %0d, %0d of its words read%s, counted %0d",
                     what, in_published, in_visible, in_first_read, in_hold_rise, in_words - int'(in_cut), closing,
                     monitored));
      if (in_hold_rise < 0 || landed < 0) continue;
      if (in_visible >= 0) published++;
      if (in_visible >= 0 && monitored == 0) begin
        lost_count++;
        lost = {lost, $sformatf(" V%0s%0d (%0d of its words read)", offset < 0 ? "" : "+", offset,
                                in_words - int'(in_cut))};
      end
      if (monitored > 1)
        doubled = {doubled, $sformatf(" V%0s%0d (counted %0d)", offset < 0 ? "" : "+", offset, monitored)};
      if (offset >= FIRST && offset <= LAST) placed[offset] = 1;
    end

    expect_every_offset(placed, FIRST, LAST, "in_clk", "V");
    expect_counts_match(g, flow_before, ingress_before, counted_flow[g] + counted_ingress_drops - monitored_before,
                        "resets_in_visible");
    if (lost != "")
      fail($sformatf("%0d of %0d frames published to the core side counted nowhere, in_clk reset in%s", lost_count,
                     published, lost));
    if (doubled != "") fail($sformatf("frames counted more than once, reset in%s", doubled));
    note($sformatf("%0d frames sent, %0d counted", frames,
                   counted_flow[g] + counted_ingress_drops - monitored_before));
  endtask
