// late_group_tags: frames of newer tags queued behind a late group stay queued when the group is dropped

  task automatic test_late_group_tags();
    localparam int PORT = 2;
    localparam int FLOW = 7;
    localparam int EAXC = 16'h0E47;
    localparam int RUN = 5;
    int run_lengths[RUN] = '{64, 96, 80, 72, 64};
    int newer_lengths[3] = '{64, 72, 90};
    int g = global_flow(PORT, FLOW);
    int s;
    int group_frames = 0;
    count_start_t start;
    byte_queue_t head;
    byte_queue_t newer[$];

    // One 64-byte frame a period fits the credit, so the run waits behind the
    // head frame and turns late when the window of S closes.
    wait_core_ready();
    configure_flow(PORT, FLOW, 1, 4, 0, 700, 100, 100, 8000, EAXC, PLANE_USER);
    start_card(3);
    group_watched[g] = 1;
    counts_start(g, start);

    // Head frame and run of S, then one frame each of S + 1 to S + 3, all
    // stored while the head frame is still queued, so each newer frame
    // finds the run's group last and not at the head.
    wait_boundaries(1);
    s = current_symbol();
    head = ecpri_frame(EAXC, PLANE_USER, s + 2, 64, 1);
    send_frame(head);
    foreach (run_lengths[i]) send_frame(ecpri_frame(EAXC, PLANE_USER, s + 2, run_lengths[i], 10 + i));
    foreach (newer_lengths[i]) begin
      newer.push_back(ecpri_frame(EAXC, PLANE_USER, s + 3 + i, newer_lengths[i], 20 + i));
      send_frame(newer[i]);
    end
    wait_boundaries(6);

    foreach (drop_log[PORT][i])
      if (drop_log[PORT][i].flow == FLOW && drop_log[PORT][i].count > 1) begin
        group_frames = drop_log[PORT][i].count;
        note($sformatf("group drop of %0d frames at cycle %0d", drop_log[PORT][i].count, drop_log[PORT][i].cycle));
      end
    if (group_frames != RUN - 1 + int'(corrupt_expectation()))
      fail($sformatf("run removed with a group drop of %0d frames, expected %0d", group_frames,
                     RUN - 1 + int'(corrupt_expectation())));

    expect_sent(PORT, head, "head frame");
    foreach (newer[i]) expect_sent(PORT, newer[i], $sformatf("frame of S + %0d", i + 1));
    expect_order(PORT, newer, "frame of a newer tag");
    expect_counted_once("flow", g, start, RUN, 1 + newer.size());
    expect_reports_checked(g, 5);
    expected_total[g] = 1 + RUN + newer.size();
    expect_no_errored_frames();
  endtask
