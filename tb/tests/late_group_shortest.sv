// late_group_shortest, late_group_own_target: eight 256-byte frames turning late ahead of F, checked against 187 cycles

  localparam int SHORTEST_FLOW = 4;
  localparam int SHORTEST_EAXC = 16'h0E04;
  localparam int SHORTEST_RUN = 8;
  localparam int SHORTEST_LENGTH = 256;

  // The close lies 252 or 253 cycles after the boundary that follows the
  // opening, so the 256-byte frames stop fitting about 31 cycles after it,
  // when the next symbol's F can already have arrived in its open window.
  localparam int SHORTEST_CLOSE = 6942;

  // A burst limit of 256 bytes lets the leading 64-byte frames go at the
  // opening and leaves too little credit for a 256-byte frame, even after the
  // refill of 32 bytes at the next boundary.
  task automatic shortest_setup();
    wait_core_ready();
    set_control(1, 0);
    configure_flow(GROUP_PORT, SHORTEST_FLOW, 1, 4, 0, SHORTEST_CLOSE, 32, 256, 8000, SHORTEST_EAXC, PLANE_USER);
    start_card(0);
    watch_ingress_ends();
  endtask

  // Leading frames, eight 256-byte frames and F, all for one flow. The first
  // leading frame is the head group alone, so the frames behind it form
  // groups of their own while they arrive.
  task automatic shortest_case(string what, int leading[$], bit own_target, bit early, int seed,
                               output real latency, output bit sent);
    int flows[$] = '{SHORTEST_FLOW};
    int s;
    longint opening;
    longint close;
    longint late_from;
    longint on_time_close;
    real last_byte;
    byte_queue_t first[$];
    byte_queue_t on_time;

    wait_plain_boundary(s);
    group_mark(flows);

    // run for target s + 2, whose window opens at the next boundary
    foreach (leading[i]) begin
      first.push_back(ecpri_frame(SHORTEST_EAXC, PLANE_USER, s + 2, leading[i], seed + i));
      send_frame(first[i]);
    end
    for (int i = 0; i < SHORTEST_RUN; i++)
      send_frame(ecpri_frame(SHORTEST_EAXC, PLANE_USER, s + 2, SHORTEST_LENGTH, seed + 10 + i));
    on_time = ecpri_frame(SHORTEST_EAXC, PLANE_USER, s + 2 + (own_target ? 0 : 1), 64, seed + 99);
    if (early) send_frame(on_time);

    wait_boundaries(1);
    opening = last_boundary();
    close = opening + SHORTEST_CLOSE;
    late_from = group_late_from(close, SHORTEST_LENGTH);
    on_time_close = own_target ? close : close + 6690;

    // F's last byte comes a few cycles before the run stops fitting
    if (!early) begin
      wait_until_cycle(late_from - 14);
      send_frame(on_time);
    end
    wait_source_idle();
    last_byte = ingress_end_log[ingress_end_log.size() - 1];
    note($sformatf("%s: F's last byte at opening%s, the run stops fitting at opening%s, F's close at opening%s",
                   what, signed_text(last_byte - real'(opening)), signed_text(real'(late_from - opening)),
                   signed_text(real'(on_time_close - opening))));

    group_follow(what, on_time, last_byte, late_from, on_time_close, latency, sent);
    expect_all_sent(GROUP_PORT, first, $sformatf("%s: leading frame", what));
    group_check_counts(what, flows, leading.size() + SHORTEST_RUN + 1);

    // a CREDIT write restores the full credit for the next case
    write_register(ADDR_FLOW_CONFIG + 8 * global_flow(GROUP_PORT, SHORTEST_FLOW) + FIELD_CREDIT,
                   32'(32) | (32'(256) << 16));
  endtask

  // Late drops of the watched flow since the mark, as frame counts in order
  function automatic string shortest_drops(output int counts[$], output int scans);
    string text = "";
    scans = 0;
    for (int k = group_drops_start; k < drop_log[GROUP_PORT].size(); k++)
      if (drop_log[GROUP_PORT][k].flow == SHORTEST_FLOW) begin
        counts.push_back(drop_log[GROUP_PORT][k].count);
        if (drop_log[GROUP_PORT][k].scan) scans++;
        text = {text, $sformatf(" %0d%s", drop_log[GROUP_PORT][k].count, drop_log[GROUP_PORT][k].scan ? "s" : "h")};
      end
    return text;
  endfunction

  // In the ordered run the second leading frame is granted, and the eight
  // 256-byte frames behind it are one group reported with 256 bytes as its
  // shortest, which the scan drops whole. In the unordered run the leading 64 and 65-byte
  // frames are followed by a 64-byte frame that opens an unordered group with
  // the eight, and its 64-byte shortest stays after that frame is sent.
  task automatic test_late_group_shortest();
    int counts[$];
    int scans;
    int expected_first;
    real latency[2];
    bit sent[2];
    string text;

    shortest_setup();
    group_watched[global_flow(GROUP_PORT, SHORTEST_FLOW)] = 1;

    shortest_case("ordered run", '{64, 64}, 0, 0, 100, latency[0], sent[0]);
    text = shortest_drops(counts, scans);
    note($sformatf("ordered run: drops (frames, scan or head path)%s", text));
    expected_first = SHORTEST_RUN + int'(corrupt_expectation());
    if (counts.size() != 1 || counts[0] != expected_first || scans != 1)
      fail($sformatf("ordered run: drops%s, expected one scan drop of %0d", text, expected_first));

    wait_boundaries(1);
    counts.delete();
    shortest_case("unordered run", '{64, 65, 64}, 0, 0, 200, latency[1], sent[1]);
    text = shortest_drops(counts, scans);
    note($sformatf("unordered run: drops (frames, scan or head path)%s", text));
    if (counts.size() != SHORTEST_RUN + int'(corrupt_expectation()) || counts.sum() != SHORTEST_RUN)
      fail($sformatf("unordered run: drops%s, expected %0d of one frame each", text, SHORTEST_RUN));

    note($sformatf("F's first byte at t0 + %0.1f behind the ordered run and t0 + %0.1f behind the unordered run",
                   latency[0], latency[1]));
    expect_reports_checked(global_flow(GROUP_PORT, SHORTEST_FLOW), 8);
    expected_total[global_flow(GROUP_PORT, SHORTEST_FLOW)] = 2 + 3 + 2 * (SHORTEST_RUN + 1);
    expect_no_errored_frames();
  endtask

  // F of the run's own target, first queued with the run before the opening,
  // where it joins the run's group, then arriving as the run stops fitting,
  // when that group is already the head group.
  task automatic test_late_group_own_target();
    real latency[2];
    bit sent[2];
    shortest_setup();
    group_watched[global_flow(GROUP_PORT, SHORTEST_FLOW)] = 1;
    shortest_case("F queued with the run", '{64}, 1, 1, 200, latency[0], sent[0]);
    wait_boundaries(1);
    shortest_case("F arriving at t0", '{64}, 1, 0, 300, latency[1], sent[1]);
    note($sformatf("F queued with the run %0s after %0.1f cycles, F arriving at t0 %0s after %0.1f cycles",
                   sent[0] ? "sent" : "dropped late", latency[0], sent[1] ? "sent" : "dropped late", latency[1]));
    expected_total[global_flow(GROUP_PORT, SHORTEST_FLOW)] = 2 * (1 + SHORTEST_RUN + 1);
    expect_no_errored_frames();
  endtask
