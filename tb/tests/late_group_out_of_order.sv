// late_group_out_of_order: F behind a full buffer of late frames whose targets alternate, a group per frame

  localparam int ORDER_PORT = 1;
  localparam int ORDER_FLOW = 9;
  localparam int ORDER_EAXC = 16'h0C60;
  localparam int ORDER_ADVANCE = 1;

  // A primer and 383 frames of 64 bytes hold all 768 cells. The primer goes
  // at the opening, and F takes its two cells.
  localparam int ORDER_RUN = 383;

  // The run's window closes 87 or 88 cycles after the boundary that opens F's
  // window, so the run stops fitting before the scan sees the refill there.
  localparam int ORDER_CLOSE = 6690 + 87;

  task automatic test_late_group_out_of_order();
    string what = "alternating targets";
    int flows[$] = '{ORDER_FLOW};
    int late[$];
    int sent[$];
    int s;
    int target;
    int ends_before;
    int scans = 0;
    int heads = 0;
    int frames = 0;
    int groups = 0;
    longint opening;
    longint boundary;
    longint late_from;
    longint m1;
    longint last_drop = -1;
    real last_byte;
    real t0;
    real latency;
    bit f_sent;
    chain_mark_t mark;
    logic [31:0] queue_state;
    byte_queue_t primer;
    byte_queue_t run[$];
    byte_queue_t on_time;

    wait_core_ready();
    set_control(1, 0);
    configure_flow(ORDER_PORT, ORDER_FLOW, ORDER_ADVANCE, 4, 0, ORDER_CLOSE, 64, 64, 65535, ORDER_EAXC, PLANE_USER);
    start_card(0);
    watch_ingress_ends();
    chain_port = ORDER_PORT;

    chain_mark(ORDER_PORT, ORDER_FLOW, 1, mark);
    wait_plain_boundary(s);

    // The primer and the even frames are for target s + 2, whose window opens
    // at the next boundary. The odd frames are for s + 1, whose window is
    // open already but which wait behind the primer.
    target = s + 1 + ORDER_ADVANCE;
    primer = ecpri_frame(ORDER_EAXC, PLANE_USER, target, 64, 1);
    send_frame(primer);
    for (int i = 0; i < ORDER_RUN; i++) begin
      run.push_back(ecpri_frame(ORDER_EAXC, PLANE_USER, target - i % 2, 64, 10 + i));
      send_frame(run[i]);
    end
    wait_source_idle();

    wait_boundaries(1);
    opening = last_boundary();
    wait_cycles(200);
    read_register(ADDR_FLOW_CONFIG + 8 * global_flow(ORDER_PORT, ORDER_FLOW) + FIELD_QUEUE, queue_state);
    note($sformatf("%s: QUEUE reads %0d frames and %0d bytes after the primer's grant", what, queue_state[9:0],
                   queue_state[30:16]));

    // F, for the next target, as its window opens
    wait_boundaries(1);
    boundary = last_boundary();
    ends_before = ingress_end_log.size();
    on_time = ecpri_frame(ORDER_EAXC, PLANE_USER, target + 1, 64, 9999);
    send_frame(on_time);
    wait_source_idle();
    if (ingress_end_log.size() != ends_before + 1)
      fail($sformatf("%s: %0d frame ends seen for F", what, ingress_end_log.size() - ends_before));
    last_byte = ingress_end_log[ingress_end_log.size() - 1];
    late_from = group_late_from(opening + ORDER_CLOSE, 64);
    t0 = last_byte > real'(late_from) ? last_byte : real'(late_from);
    note($sformatf("%s: F's last byte at boundary%s, the run stops fitting at boundary%s", what,
                   signed_text(last_byte - real'(boundary)), signed_text(real'(late_from - boundary))));

    chain_follow(what, ORDER_PORT, on_time, t0, boundary + ORDER_CLOSE, latency, f_sent);
    chain_note_f(what, ORDER_PORT, ORDER_FLOW, (target + 1) % 256, longint'(t0));
    m1 = chain_first_scan(ORDER_PORT, late_from);

    // how the run went
    foreach (chain_reports[i])
      if (chain_reports[i].cycle >= late_from && chain_reports[i].flow == ORDER_FLOW && chain_reports[i].count > 1)
        groups++;
    foreach (drop_log[ORDER_PORT][i]) begin
      drop_record_t drop = drop_log[ORDER_PORT][i];
      if (drop.cycle < mark.from) continue;
      if (drop.scan) scans++;
      else heads++;
      frames += drop.count;
      last_drop = drop.cycle;
    end
    note($sformatf("%s: first scan drop from t0%s, %0d frames in %0d drops (%0d by the scan), the last at t0%s, %0.1f cycles a frame",
                   what, signed_text(real'(m1) - t0), frames, scans + heads, scans,
                   signed_text(real'(last_drop) - t0), real'(last_drop - m1) / real'(frames > 1 ? frames - 1 : 1)));
    if (groups > 0) note($sformatf("%s: %0d head reports of the run gave a group of more than one frame", what, groups));

    expect_sent(ORDER_PORT, primer, $sformatf("%s: primer", what));
    foreach (run[i]) expect_not_sent(ORDER_PORT, run[i], $sformatf("%s: run frame %0d", what, i));
    late.push_back(ORDER_RUN + (f_sent ? 0 : 1));
    sent.push_back(1 + (f_sent ? 1 : 0));
    chain_check_counts(what, ORDER_PORT, flows, late, sent, mark);
    note($sformatf("%s: F %0s, %0.1f cycles from t0 behind %0d late frames", what,
                   f_sent ? "sent" : "dropped late", latency, ORDER_RUN));
    expected_total[global_flow(ORDER_PORT, ORDER_FLOW)] = 1 + ORDER_RUN + 1;
    expect_no_errored_frames();
  endtask
