// late_group_falling_lengths: a full buffer of alternating 65 and 64-byte frames of one tag turning late ahead of F

  localparam int FALLING_FLOW = 31;
  localparam int FALLING_EAXC = 16'h0E3F;
  localparam int FALLING_RUN = 306;

  // The run's window ends 114 or 115 cycles after the boundary that follows
  // its opening. Its 64-byte frames stop fitting about 37 cycles after that
  // boundary and its 65-byte frames a cycle earlier, both before flow 31's
  // refill there reaches the scan (43 cycles).
  localparam int FALLING_CLOSE = 6804;

  // A 64-byte primer goes at the opening and leaves a byte of credit, so
  // every frame of the run waits until it is late. Primer and run take 767 of
  // the 768 cells, and F takes the primer's two.
  task automatic falling_case(string what, int first_length, int expected_groups, int seed, output real latency);
    int flows[$] = '{FALLING_FLOW};
    int s;
    int traces = 0;
    int limit = corrupt_expectation() ? 1 : 3;
    longint close;
    longint late_from;
    real last_byte;
    bit sent;
    byte_queue_t primer;
    byte_queue_t on_time;

    wait_plain_boundary(s);
    group_mark(flows);
    primer = ecpri_frame(FALLING_EAXC, PLANE_USER, s + 2, 64, seed);
    send_frame(primer);
    for (int i = 0; i < FALLING_RUN; i++)
      send_frame(ecpri_frame(FALLING_EAXC, PLANE_USER, s + 2, i % 2 == 0 ? first_length : 129 - first_length,
                             seed + 1 + i));

    wait_boundaries(1);
    close = last_boundary() + FALLING_CLOSE;
    late_from = group_late_from(close, 64);

    // F of the next symbol as its window opens
    wait_boundaries(1);
    on_time = ecpri_frame(FALLING_EAXC, PLANE_USER, s + 3, 64, seed + 999);
    send_frame(on_time);
    wait_source_idle();
    last_byte = ingress_end_log[ingress_end_log.size() - 1];
    note($sformatf("%s: F's last byte at %0.1f, the run stops fitting at %0d", what, last_byte, late_from));

    group_follow(what, on_time, last_byte, late_from, last_boundary() + FALLING_CLOSE, latency, sent);
    expect_sent(GROUP_PORT, primer, $sformatf("%s: primer", what));
    group_check_counts(what, flows, FALLING_RUN + 2);

    for (int k = group_drops_start; k < group_drops.size(); k++)
      if (group_drops[k].flow == FALLING_FLOW) traces++;
    note($sformatf("%s: run removed in %0d drops, %0d expected by the rules", what, traces, expected_groups));
    if (traces > limit) fail($sformatf("%s: run removed in %0d drops, more than %0d", what, traces, limit));
  endtask

  // Starting with 65 bytes the run is [65] and one unordered group of 305.
  // Starting with 64 bytes it is [64, 65] and one unordered group of 304, and
  // the scan takes the first 64-byte frame alone, so three drops.
  task automatic test_late_group_falling_lengths();
    int g = global_flow(GROUP_PORT, FALLING_FLOW);
    real latency[2];

    wait_core_ready();
    set_control(1, 0);
    configure_flow(GROUP_PORT, FALLING_FLOW, 1, 4, 0, FALLING_CLOSE, 65, 65, 65535, FALLING_EAXC, PLANE_USER);
    start_card(0);
    watch_ingress_ends();
    group_watched[g] = 1;

    falling_case("run from 65 bytes", 65, 2, 1000, latency[0]);
    wait_boundaries(1);
    falling_case("run from 64 bytes", 64, 3, 2000, latency[1]);

    note($sformatf("F's first byte at t0 + %0.1f behind the run from 65 bytes and t0 + %0.1f from 64 bytes",
                   latency[0], latency[1]));
    expect_reports_checked(g, 8);
    expected_total[g] = 2 * (FALLING_RUN + 2);
    expect_no_errored_frames();
  endtask
