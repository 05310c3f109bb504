// late_group_window_write: a late run after a WINDOW or TIMING write to a flow that is never empty, checked against 187 cycles

  localparam int WRITE_FLOW = 31;
  localparam int WRITE_EAXC = 16'h0E31;
  localparam int WRITE_RUN = 48;
  localparam int WRITE_STEADY_PERIODS = 3;

  // One 64-byte frame a period is sent two symbols ahead of its target, so
  // the flow always holds a frame whose window opens a period later. The host
  // writes WINDOW or TIMING with such a frame queued, the steady frames go on
  // for two more periods, and the frame then queued is followed by a run of its
  // own target, which waits for credit, and by F for the next target. With
  // R = B_max = 64 and C near 6,800 the run stops fitting about 34 cycles after
  // the boundary at which F is sent, before flow 31's refill there reaches the
  // scan.
  task automatic window_write_round(string what, int field, logic [31:0] value, int seed, ref int frames);
    int flows[$] = '{WRITE_FLOW};
    int g = global_flow(GROUP_PORT, WRITE_FLOW);
    int s;
    int traces;
    int max_traces = corrupt_expectation() ? 1 : 3;
    longint opening;
    longint close;
    longint late_from;
    real last_byte;
    real latency;
    bit sent;
    logic [31:0] queue_state;
    logic [31:0] window;
    byte_queue_t steady[$];
    byte_queue_t on_time;

    group_mark(flows);

    // steady frames, then the write with one of them queued
    for (int period = 0; period < WRITE_STEADY_PERIODS; period++) begin
      s = current_symbol();
      steady.push_back(ecpri_frame(WRITE_EAXC, PLANE_USER, s + 3, 64, seed + period));
      send_frame(steady[$]);
      if (period == 0) begin
        wait_cycles(500);
        read_register(ADDR_FLOW_CONFIG + 8 * g + FIELD_QUEUE, queue_state);
        if (queue_state[9:0] != 10'(1 + corrupt_expectation()))
          fail($sformatf("%s: QUEUE reads %0d frames at the write, expected %0d", what, queue_state[9:0],
                         1 + corrupt_expectation()));
        write_register(ADDR_FLOW_CONFIG + 8 * g + field, value);
      end
      wait_boundaries(1);
    end

    // The frame queued now is the run's first. Steady frames go on until a
    // period of ordinary length follows.
    s = current_symbol();
    while ((s + 1) % 7 == 0) begin
      steady.push_back(ecpri_frame(WRITE_EAXC, PLANE_USER, s + 3, 64, seed + 10));
      send_frame(steady[$]);
      wait_boundaries(1);
      s = current_symbol();
    end
    for (int i = 0; i < WRITE_RUN; i++)
      send_frame(ecpri_frame(WRITE_EAXC, PLANE_USER, s + 2, 64, seed + 100 + i));

    // F goes at the boundary after the opening, as the run's first frame has left
    wait_boundaries(1);
    opening = last_boundary();
    read_register(ADDR_FLOW_CONFIG + 8 * g + FIELD_WINDOW, window);
    close = opening + longint'(window[31:16]);
    late_from = group_late_from(close, 64);
    wait_boundaries(1);
    on_time = ecpri_frame(WRITE_EAXC, PLANE_USER, s + 3, 64, seed + 199);
    send_frame(on_time);
    wait_source_idle();
    last_byte = ingress_end_log[ingress_end_log.size() - 1];
    note($sformatf("%s: F's last byte at boundary%s, the run stops fitting at boundary%s", what,
                   signed_text(last_byte - real'(last_boundary())), signed_text(real'(late_from - last_boundary()))));

    group_follow(what, on_time, last_byte, late_from, last_boundary() + longint'(window[31:16]), latency, sent);
    expect_all_sent(GROUP_PORT, steady, $sformatf("%s: steady frame", what));
    group_check_counts(what, flows, steady.size() + WRITE_RUN + 1);
    frames += steady.size() + WRITE_RUN + 1;

    // Groups of one tag need no hold-off after the write, so the run goes in
    // one scan drop and at most two group drops.
    traces = drop_log[GROUP_PORT].size() - group_drops_start;
    if (traces > max_traces)
      fail($sformatf("%s: the run of %0d went in %0d traced drops, expected at most %0d", what, WRITE_RUN,
                     traces, max_traces));
    note($sformatf("%s: F %0s, %0.1f cycles from t0 behind %0d late frames in %0d traced drops", what,
                   sent ? "sent" : "dropped late", latency, WRITE_RUN, traces));
  endtask

  task automatic test_late_group_window_write();
    int frames = 0;

    wait_core_ready();
    set_control(1, 0);
    configure_flow(GROUP_PORT, WRITE_FLOW, 1, 4, 0, 6804, 64, 64, 65535, WRITE_EAXC, PLANE_USER);
    start_card(0);
    watch_ingress_ends();

    window_write_round("WINDOW write", FIELD_WINDOW, 32'(6800) << 16, 1000, frames);
    wait_boundaries(1);
    window_write_round("TIMING write", FIELD_TIMING, 32'(1) | (32'(5) << 8), 2000, frames);

    expected_total[global_flow(GROUP_PORT, WRITE_FLOW)] = frames;
    expect_no_errored_frames();
  endtask
