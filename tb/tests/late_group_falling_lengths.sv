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
  // every frame of the run waits until it is late. With no level frames the
  // primer and run take 767 of the 768 cells, and F takes the primer's two.
  // Level frames of 64 bytes come first, and the alternating frames then wait
  // until the primer has gone, so that they cannot join the level frames'
  // group once it is the head group.
  task automatic falling_case(string what, int level, int first_length, int alternating, int expected_drops,
                              int seed, output real latency);
    int flows[$] = '{FALLING_FLOW};
    int s;
    int scans = 0;
    int head_path = 0;
    int expected = expected_drops + int'(corrupt_expectation());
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
    for (int i = 0; i < level; i++) send_frame(ecpri_frame(FALLING_EAXC, PLANE_USER, s + 2, 64, seed + 1 + i));
    if (level > 0) begin
      wait_boundaries(1);
      wait_cycles(200);
    end
    for (int i = 0; i < alternating; i++)
      send_frame(ecpri_frame(FALLING_EAXC, PLANE_USER, s + 2, i % 2 == 0 ? first_length : 129 - first_length,
                             seed + 1 + level + i));

    if (level == 0) wait_boundaries(1);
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
    group_check_counts(what, flows, level + alternating + 2);

    // The scan takes the ordered head group whole, and each group behind it
    // goes in one head-path drop.
    for (int k = group_drops_start; k < drop_log[GROUP_PORT].size(); k++)
      if (drop_log[GROUP_PORT][k].flow == FALLING_FLOW) begin
        if (drop_log[GROUP_PORT][k].scan) scans++;
        else head_path++;
      end
    note($sformatf("%s: run removed in %0d scan and %0d head-path drops, %0d drops expected by the rules", what,
                   scans, head_path, expected_drops));
    if (scans != 1 || scans + head_path != expected)
      fail($sformatf("%s: run removed in %0d scan and %0d head-path drops, expected 1 and %0d", what, scans,
                     head_path, expected - 1));
  endtask

  // From 65 bytes the run forms [65] and one unordered group of 305, and from
  // 64 bytes [64, 65] and one of 304. Behind 150 level frames, 186 alternating
  // frames from 65 bytes form [65] and an unordered group of 185, so the run
  // is three groups, the worst case of the specification's Latency section.
  // The scan takes the first group whole in each case.
  task automatic test_late_group_falling_lengths();
    int g = global_flow(GROUP_PORT, FALLING_FLOW);
    real latency[3];

    wait_core_ready();
    set_control(1, 0);
    configure_flow(GROUP_PORT, FALLING_FLOW, 1, 4, 0, FALLING_CLOSE, 65, 65, 65535, FALLING_EAXC, PLANE_USER);
    start_card(0);
    watch_ingress_ends();
    group_watched[g] = 1;

    falling_case("run from 65 bytes", 0, 65, FALLING_RUN, 2, 1000, latency[0]);
    wait_boundaries(1);
    falling_case("run from 64 bytes", 0, 64, FALLING_RUN, 2, 2000, latency[1]);
    wait_boundaries(1);
    falling_case("run behind level frames", 150, 65, 186, 3, 3000, latency[2]);

    note($sformatf("F's first byte at t0 + %0.1f behind the run from 65 bytes, t0 + %0.1f from 64 bytes and t0 + %0.1f behind level frames",
                   latency[0], latency[1], latency[2]));
    expect_reports_checked(g, 12);
    expected_total[g] = 3 * 2 + 2 * FALLING_RUN + 150 + 186;
    expect_no_errored_frames();
  endtask
