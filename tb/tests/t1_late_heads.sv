// t1_late_heads: late heads behind a busy wire, the 8-bit tag wrap and an on-time frame behind a late one

  int     t1_late_drops[2][32];
  longint t1_last_late_mask;

  always @(posedge core_clk) begin
    if (cycle_zero_known && dut.g_port[0].u_shaper.trace_late)
      t1_late_drops[0][dut.g_port[0].u_shaper.trace_late_flow]++;
    if (cycle_zero_known && dut.g_port[1].u_shaper.trace_late) begin
      t1_late_drops[1][dut.g_port[1].u_shaper.trace_late_flow]++;
      if (dut.g_port[1].u_shaper.trace_late_flow == 1)
        t1_last_late_mask = widen_past(now_cycle(), dut.g_port[1].u_shaper.trace_late_mask_cycle);
    end
  end

  function automatic int t1_drops_on(int port);
    int total = 0;
    for (int flow = 0; flow < 32; flow++) total += t1_late_drops[port][flow];
    return total;
  endfunction

  task automatic test_t1_late_heads();
    localparam int ADVANCE = 2;
    localparam int EAXC_BUSY_1 = 16'h0F20;
    localparam int EAXC_ON_TIME = 16'h0F21;
    localparam int EAXC_LATE = 16'h0F00;
    localparam int BATCHES = 6;
    localparam int BATCH_FRAMES = 40;
    localparam int BUSY_LENGTH = 1096;
    int frames[32];
    int s;
    longint boundary_cycle;
    longint first_batch;
    byte_queue_t x0, x1, h1, h2, f;
    byte_queue_t late_frames[$];
    int late_sent = 0;

    // The numerology takes effect at a half-subframe boundary, so it is set
    // before the long configuration to be in force when the card starts.
    wait_core_ready();
    set_control(1, 3);

    // Port 1: flow 0 sends 1,518-byte frames, flow 1 has a 600-cycle window.
    configure_flow(1, 0, ADVANCE, 4, 0, 1671, 3000, 3000, 8000, EAXC_BUSY_1, PLANE_USER);
    configure_flow(1, 1, ADVANCE, 4, 0, 600, 3000, 3000, 4000, EAXC_ON_TIME, PLANE_USER);

    // Port 0: flow 0 is the busy flow, flows 1 to 31 carry late control frames
    // with a 300-cycle window. A 1,096-byte frame takes 837 cycles with its gap,
    // one symbol period at numerology 3, so the wire stays busy on one frame a
    // period and the lookahead gate opens about once a period.
    configure_traffic(8'h01);
    for (int flow = 1; flow < 32; flow++)
      configure_flow(0, flow, ADVANCE, 4, 0, 300, 1000, 1000, 2000, EAXC_LATE + flow, PLANE_CONTROL);
    start_card(3);
    if (boundary_log[boundary_log.size() - 1].cycle - boundary_log[boundary_log.size() - 2].cycle > 900)
      fail("numerology 3 not in force when the test starts");

    // On-time H2 behind a late H1 (port 1)
    //
    // X0 opens at B0 and holds the wire until about B0 + 1,190, and X1 follows.
    // H1 (window B0 to B0 + 600) arrives after X0's grant, so it is late from
    // about B0 + 522 while the gate is shut. H2 (window B1 to B1 + 600) is behind
    // it. Once H1 is gone, H2 fits at the gate near B0 + 1,160 and has the
    // earlier deadline than X1.
    s = current_symbol();
    x0 = ecpri_frame(EAXC_BUSY_1, PLANE_USER, s + ADVANCE + 1, 1518, 1);
    x1 = ecpri_frame(EAXC_BUSY_1, PLANE_USER, s + ADVANCE + 2, 1518, 2);
    send_frame(x0);
    send_frame(x1);
    @(boundary_event);
    boundary_cycle = boundary_log[boundary_log.size() - 1].cycle;
    s = current_symbol();
    wait_cycles(30);
    h1 = ecpri_frame(EAXC_ON_TIME, PLANE_USER, s + ADVANCE, 64, 3);
    h2 = ecpri_frame(EAXC_ON_TIME, PLANE_USER, s + ADVANCE + 1, 64, 4);
    send_frame(h1);
    send_frame(h2);
    wait_boundaries(3);
    foreach (grant_log[i])
      if (grant_log[i].port == 1 && grant_log[i].cycle > boundary_cycle)
        note($sformatf("port 1: flow %0d granted from mask-stage cycle B0+%0d", grant_log[i].flow,
                       grant_log[i].mask_cycle - boundary_cycle));
    note($sformatf("port 1: %0d late drops of flow 1, last from mask-stage cycle B0+%0d, H2 %0s",
                   t1_late_drops[1][1], t1_last_late_mask - boundary_cycle,
                   find_egress(1, h2) >= 0 ? "sent" : "not sent"));
    expect_sent(1, x0, "X0");
    expect_sent(1, x1, "X1");
    expect_not_sent(1, h1, "H1, late at the head");
    expect_sent(1, h2, "H2, on time behind the late H1");
    expected_total[global_flow(1, 0)] = 2;
    expected_total[global_flow(1, 1)] = 2;

    // Tag wrap (port 0)
    //
    // F (flow 31) goes first, then 240 frames of flows 1 to 30 over six
    // periods, all admitted one period late (d = -1) and so late at the head.
    // One head is dropped per open gate, the lowest flow first, so F and many
    // heads of flows 1 to 30 stay queued for more than 128 periods, until their
    // tag difference reads positive. None of them may be sent in the window of
    // symbol S + 256.
    start_traffic(8'h01, BUSY_LENGTH);
    wait_boundaries(4);
    first_batch = boundary_log[boundary_log.size() - 1].cycle;
    s = current_symbol();
    f = ecpri_frame(EAXC_LATE + 31, PLANE_CONTROL, s + ADVANCE - 1, 64, 31);
    send_frame(f);
    frames[31]++;
    for (int batch = 0; batch < BATCHES; batch++) begin
      if (batch > 0) wait_boundaries(1);
      s = current_symbol();
      for (int i = 0; i < BATCH_FRAMES; i++) begin
        int flow = 1 + (batch * BATCH_FRAMES + i) % 30;
        late_frames.push_back(ecpri_frame(EAXC_LATE + flow, PLANE_CONTROL, s + ADVANCE - 1, 64,
                                          1000 + batch * 100 + i));
        send_frame(late_frames[$]);
        frames[flow]++;
      end
    end

    // F's tag difference turns positive about 129 periods after its target.
    wait_boundaries(140 - BATCHES);
    note($sformatf("port 0: %0d late drops in 140 periods, F %0s", t1_drops_on(0),
                   t1_late_drops[0][31] > 0 ? "dropped" : "still queued"));

    // With the port idle, a head whose tag wrapped is sent at the next match.
    stop_traffic();
    while (boundary_log[boundary_log.size() - 1].cycle < first_batch + 262 * 836) wait_boundaries(1);
    wait_boundaries(2);

    note($sformatf("port 0: %0d late drops, F %0s", t1_drops_on(0), find_egress(0, f) >= 0 ? "sent" :
                   t1_late_drops[0][31] > 0 ? "dropped late" : "neither sent nor dropped"));
    expect_not_sent(0, f, "F, sent in the window of a later symbol with its tag");

    // every one of them came after its own window had closed
    foreach (late_frames[i]) if (find_egress(0, late_frames[i]) >= 0) late_sent++;
    if (late_sent != 0)
      fail($sformatf("%0d of the %0d frames of flows 1 to 30 admitted after their windows closed were sent",
                     late_sent, late_frames.size()));
    for (int flow = 1; flow < 32; flow++) expected_total[global_flow(0, flow)] = frames[flow];
  endtask
