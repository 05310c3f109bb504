// late_group_tags: frames of newer tags queued behind a late group stay queued when the group is dropped

  // One pass: a head frame and a run of S, then one frame each of S + 1 to
  // S + 3, all stored while the head frame is still queued, so each newer
  // frame finds the run's last group behind the head and does not join it.
  task automatic tags_pass(string what, int port, int eaxc, int g, int run_lengths[$], int expected_drops[$],
                           int seed);
    int s;
    int newer_lengths[3] = '{64, 72, 90};
    int drops[$];
    string text = "";
    count_start_t start;
    byte_queue_t head;
    byte_queue_t newer[$];

    counts_start(g, start);
    wait_boundaries(1);
    s = current_symbol();
    head = ecpri_frame(eaxc, PLANE_USER, s + 2, 64, seed);
    send_frame(head);
    foreach (run_lengths[i]) send_frame(ecpri_frame(eaxc, PLANE_USER, s + 2, run_lengths[i], seed + 10 + i));
    foreach (newer_lengths[i]) begin
      newer.push_back(ecpri_frame(eaxc, PLANE_USER, s + 3 + i, newer_lengths[i], seed + 20 + i));
      send_frame(newer[i]);
    end
    wait_boundaries(6);

    // late drops of the run, in order
    foreach (drop_log[port][i])
      if (global_flow(port, drop_log[port][i].flow) == g && drop_log[port][i].cycle >= start.from) begin
        drops.push_back(drop_log[port][i].count);
        text = {text, $sformatf(" %0d%s", drop_log[port][i].count, drop_log[port][i].scan ? "s" : "h")};
      end
    note($sformatf("%s: run removed in drops of%s frames (s scan, h head path)", what, text));
    if (corrupt_expectation()) expected_drops[0]++;
    if (drops.size() != expected_drops.size() || !drops_match(drops, expected_drops)) begin
      string wanted = "";
      foreach (expected_drops[i]) wanted = {wanted, $sformatf(" %0d", expected_drops[i])};
      fail($sformatf("%s: run removed in drops of%s frames, expected%s", what, text, wanted));
    end

    expect_sent(port, head, $sformatf("%s: head frame", what));
    foreach (newer[i]) expect_sent(port, newer[i], $sformatf("%s: frame of S + %0d", what, i + 1));
    expect_order(port, newer, $sformatf("%s: frame of a newer tag", what));
    expect_counted_once(what, g, start, run_lengths.size(), 1 + newer.size());
  endtask

  function automatic bit drops_match(int drops[$], int expected[$]);
    foreach (expected[i])
      if (drops[i] != expected[i]) return 0;
    return 1;
  endfunction

  task automatic test_late_group_tags();
    localparam int PORT = 2;
    localparam int FLOW = 7;
    localparam int EAXC = 16'h0E47;
    int g = global_flow(PORT, FLOW);

    // One 64-byte frame a period fits the credit, so the run waits behind the
    // head frame and turns late when the window of S closes.
    wait_core_ready();
    configure_flow(PORT, FLOW, 1, 4, 0, 700, 100, 100, 8000, EAXC, PLANE_USER);
    start_card(3);
    group_watched[g] = 1;

    // The falling run forms [64, 96] and the unordered [80, 72, 64] behind the
    // head. The scan drops the ordered group whole, and the head path drops
    // the unordered one, whose 64-byte shortest is late by then.
    tags_pass("falling lengths", PORT, EAXC, g, '{64, 96, 80, 72, 64}, '{2, 3}, 1);

    // The rising run is one ordered group, gone in one scan drop
    tags_pass("rising lengths", PORT, EAXC, g, '{64, 72, 80, 96, 96}, '{5}, 101);

    expect_reports_checked(g, 10);
    expected_total[g] = 2 * (1 + 5 + 3);
    expect_no_errored_frames();
  endtask
