// rates_ingress: the link at its full rate with 64 and 65-byte frames over every port

  function automatic int rates_eaxc(int g);
    return 16'h0300 + g;
  endfunction

  // flow k of port p, spread over the four scan banks
  function automatic int rates_flow(int port, int k);
    return global_flow(port, (port + 8 * k) % FLOWS_PER_PORT);
  endfunction

  // Four flows on each port, with credits and shares that never bind.
  task automatic rates_configure(int advance, int horizon, int close_offset, int credit);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 4; k++) begin
        int g = rates_flow(p, k);
        configure_flow(p, g % FLOWS_PER_PORT, advance, horizon, 0, close_offset, credit, credit, 65535,
                       rates_eaxc(g), PLANE_USER);
        rate_flows.push_back(g);
        expected_total[g] = 0;
      end
  endtask

  // Keep the source's queue a few frames deep, so that it never sends a training
  // block for want of a frame. The target symbol is taken when the frame is
  // queued, at most about 2 us before it goes out.
  task automatic rates_offer(int g, int length, int target, int seed, int gap_bytes = 1);
    lvds_burst burst = new();
    while (u_lvds_source.pending.size() >= 16) #(20000);
    burst.add_pulse(ecpri_frame(rates_eaxc(g), PLANE_USER, target, length, seed));
    burst.gap_bytes = gap_bytes;
    u_lvds_source.send(burst);
    expected_total[g]++;
  endtask

  // global counters 0x0010 to 0x0013
  string rates_global_names[4] = '{"runts", "giants", "ingress_overflows", "unclassified"};

  task automatic rates_global_drops();
    int value;
    foreach (rates_global_names[i]) begin
      read_global(i, value);
      rate_at_most(rates_global_names[i], value, "frames", 0);
    end
  endtask

  task automatic test_rates_ingress();
    localparam int ADVANCE = 1;
    int      frames_65;
    int      frames_mixed;
    int      gap_bytes = 1;
    int      ports = NUM_PORTS;
    int      late_frames = 0;
    longint  offered_frames = 0;
    longint  offered_bytes = 0;
    longint  admitted = 0;
    longint  egress_total = 0;
    longint  first_decision;
    real     seconds;
    real     required;

    rate_settings();
    frames_65 = scaled(9000);
    frames_mixed = scaled(9000);
    // +RATE_GAP_BYTES widens the gap between frames, to show the rate check failing
    if ($value$plusargs("RATE_GAP_BYTES=%d", gap_bytes)) ;
    // +RATE_PORTS deals the frames to fewer ports, which cannot drain the link
    if ($value$plusargs("RATE_PORTS=%d", ports)) ;
    if (ports < 1 || ports > NUM_PORTS) fail($sformatf("RATE_PORTS=%0d is not a port count", ports));
    // +RATE_LATE_FRAMES sends the first frames for a symbol already gone, which
    // the model drops as late and the loss checks must refuse
    if ($value$plusargs("RATE_LATE_FRAMES=%d", late_frames)) ;
    rate_overload = ports < NUM_PORTS;
    wait_core_ready();
    set_control(0, 3);
    rates_configure(ADVANCE, 4, 1671, 16000);
    start_card(3);

    // 65-byte frames alone for the first half, then a mix, dealt to the ports
    // in turn
    first_decision = decision_log.size();
    ingress_watch = 1;
    for (int i = 0; i < frames_65 + frames_mixed; i++) begin
      int length = (i < frames_65) ? 65 : 64 + int'($urandom_range(0, 1));
      rates_offer(rates_flow(i % ports, (i / ports) % 4), length,
                  current_symbol() + ADVANCE - ((i < late_frames) ? 4 : 0), i,
                  gap_bytes);
      offered_frames++;
      offered_bytes += length;
      if (i % 3000 == 2999) note($sformatf("%0d frames offered", i + 1));
    end
    wait_source_idle();
    wait_us(1.0);
    ingress_watch = 0;
    wait_drained();

    for (int i = first_decision; i < decision_log.size(); i++)
      if (decision_log[i].result == PARSER_ADMITTED) admitted++;
    for (int p = 0; p < NUM_PORTS; p++) egress_total += egress_count(p);
    expect_no_errored_frames();

    // A frame of L bytes takes L + 1 byte times with its gap, and the training
    // blocks take at most 0.8% of the link.
    seconds = (ingress_last_end - ingress_first) * 1.0e-12;
    required = 4.8 * (1.0 - BLOCK_SHARE) * real'(offered_bytes) / real'(offered_bytes + offered_frames);
    rate_count("offered_frames", offered_frames);
    rate_count("offered_bytes", offered_bytes, "bytes");
    rate_count("link_frames", ingress_frames);
    rate_count("link_bytes", ingress_bytes, "bytes");
    rate_figure("link_span", seconds * 1.0e6, "us");
    rate_figure("link_frame_rate", real'(ingress_frames) / seconds / 1.0e6, "Mframes/s");
    rate_at_least("link_byte_rate", real'(ingress_bytes) * 8.0 / seconds / 1.0e9, "Gb/s", required * rate_expect);
    rate_count("admitted", admitted);
    rate_count("sent", egress_total);
    rate_at_most("not_admitted", offered_frames - admitted, "frames", 0);
    if (!rate_overload) rate_at_most("not_sent", offered_frames - egress_total, "frames", 0);
    if (ingress_frames != offered_frames)
      fail($sformatf("%0d frames seen on the link pins, %0d offered", ingress_frames, offered_frames));
    rates_global_drops();

    // Each loaded port must send back to back while the link feeds it, leaving
    // out its first ten frames and those after the link's last frame.
    if (rate_overload)
      for (int p = 0; p < ports; p++)
        port_line_rate(p, 10, port_frames_before(p, to_cycle(ingress_last_end)) - 2);
  endtask
