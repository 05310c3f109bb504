// late_group_stale_shortest: eight 256-byte frames left in a group whose 64-byte frame was sent, ahead of an on-time F

  localparam int STALE_PORT = 4;
  localparam int STALE_FLOW = 5;
  localparam int STALE_EAXC = 16'h0C40;
  localparam int STALE_RUN = 8;
  localparam int STALE_SECOND = 3;
  localparam int STALE_LENGTH = 256;

  // At numerology 1 a plain period is 3,344 or 3,345 cycles. The close lies
  // about 252 cycles after the boundary that follows the opening, so the
  // 256-byte frames stop fitting about 31 cycles after it. Each round adds 0
  // to 7 cycles to place t0 on the decision grid.
  localparam int STALE_PERIOD = 3344;
  localparam int STALE_CLOSE = STALE_PERIOD + 253;

  // A boundary with a plain period before and after it, so that the opening
  // that follows is 3,344 or 3,345 cycles away.
  task automatic stale_wait_boundary(output int s);
    do begin
      wait_boundaries(1);
      s = current_symbol();
    end while (s % 14 == 0 || (s + 1) % 14 == 0);
  endtask

  // One round. Two 64-byte frames and eight 256-byte frames go in before the
  // opening. The first 64-byte frame is the head group alone, so the rest form
  // one group, and the second 64-byte frame is granted from it at the opening.
  // With second set, three more 256-byte frames follow once that group is the
  // head group, and open a group of their own. The burst limit of 256 leaves
  // too little credit for a 256-byte frame after the two grants, even after the
  // refill of 32 bytes at the next boundary.
  task automatic stale_round(string what, bit second, int phase, int seed, output real latency,
                             output real decision, output int frames);
    int g = global_flow(STALE_PORT, STALE_FLOW);
    int flows[$] = '{STALE_FLOW};
    int late[$];
    int sent[$];
    int s;
    int close_offset;
    int reports_start;
    int bad_reports = 0;
    int expected_shortest;
    longint opening;
    longint close;
    longint late_from;
    longint m1;
    real last_byte;
    real t0;
    bit f_sent;
    chain_mark_t mark;
    grant_event_t grant;
    string timeline = "";
    byte_queue_t leading[$];
    byte_queue_t run[$];
    byte_queue_t on_time;

    chain_mark(STALE_PORT, STALE_FLOW, 1, mark);
    reports_start = chain_reports.size();

    // close chosen so that the run stops fitting at the given phase of the grid
    stale_wait_boundary(s);
    close_offset = STALE_CLOSE;
    while ((last_boundary() + STALE_PERIOD + close_offset - GROUP_GRANT_LATENCY - wire_cycles(STALE_LENGTH) + 1) % 8
           != phase)
      close_offset++;
    write_register(ADDR_FLOW_CONFIG + 8 * g + FIELD_WINDOW, 32'(close_offset) << 16);
    write_register(ADDR_FLOW_CONFIG + 8 * g + FIELD_CREDIT, 32'(32) | (32'(256) << 16));

    // run for target s + 2, whose window opens at the next boundary
    for (int i = 0; i < 2; i++) begin
      leading.push_back(ecpri_frame(STALE_EAXC, PLANE_USER, s + 2, 64, seed + i));
      send_frame(leading[i]);
    end
    for (int i = 0; i < STALE_RUN; i++) begin
      run.push_back(ecpri_frame(STALE_EAXC, PLANE_USER, s + 2, STALE_LENGTH, seed + 10 + i));
      send_frame(run[$]);
    end

    wait_boundaries(1);
    opening = last_boundary();
    close = opening + close_offset;
    late_from = group_late_from(close, STALE_LENGTH);
    if (second) begin
      wait_grant(STALE_PORT, STALE_FLOW, opening, 2, grant);
      wait_cycles(60);
      for (int i = 0; i < STALE_SECOND; i++) begin
        run.push_back(ecpri_frame(STALE_EAXC, PLANE_USER, s + 2, STALE_LENGTH, seed + 20 + i));
        send_frame(run[$]);
      end
    end

    // F's last byte comes a few cycles before the run stops fitting
    wait_until_cycle(late_from - 14);
    on_time = ecpri_frame(STALE_EAXC, PLANE_USER, s + 3, 64, seed + 99);
    send_frame(on_time);
    wait_source_idle();
    last_byte = ingress_end_log[ingress_end_log.size() - 1];
    t0 = last_byte > real'(late_from) ? last_byte : real'(late_from);
    note($sformatf("%s: opening at %0d, close offset %0d, F's last byte at opening%s, the run stops fitting at opening%s",
                   what, opening, close_offset, signed_text(last_byte - real'(opening)),
                   signed_text(real'(late_from - opening))));

    chain_follow(what, STALE_PORT, on_time, t0, close + STALE_PERIOD + 1, latency, f_sent);
    chain_note_f(what, STALE_PORT, STALE_FLOW, (s + 3) % 256, longint'(t0));
    m1 = chain_first_scan(STALE_PORT, late_from);
    decision = real'(m1) - t0;
    foreach (drop_log[STALE_PORT][i])
      if (drop_log[STALE_PORT][i].cycle >= mark.from)
        timeline = {timeline, $sformatf(" %s%0d@%0.0f", drop_log[STALE_PORT][i].scan ? "s" : "h",
                                        drop_log[STALE_PORT][i].count, real'(drop_log[STALE_PORT][i].cycle) - t0)};
    note($sformatf("%s: first scan drop from t0%s, drops (scan or head path, frames, cycle from t0):%s", what,
                   signed_text(real'(m1) - t0), timeline));

    // Frames of a group are never shorter than the frames ahead of them, so
    // the head frame is the shortest of its group.
    for (int i = reports_start; i < chain_reports.size(); i++) begin
      chain_report_t report = chain_reports[i];
      if (report.flow != STALE_FLOW) continue;
      expected_shortest = report.length + ((corrupt_expectation() && i == reports_start) ? 1 : 0);
      if (report.shortest != expected_shortest) begin
        if (bad_reports == 0)
          fail($sformatf("%s: head report at t0%s gives a group of %0d with shortest %0d, head frame %0d bytes",
                         what, signed_text(real'(report.cycle) - t0), report.count, report.shortest,
                         report.length));
        bad_reports++;
      end
    end
    if (bad_reports > 1)
      note($sformatf("%s: %0d head reports with a shortest length other than the head frame's", what, bad_reports));

    expect_all_sent(STALE_PORT, leading, $sformatf("%s: leading frame", what));
    foreach (run[i]) expect_not_sent(STALE_PORT, run[i], $sformatf("%s: run frame %0d", what, i));
    late.push_back(run.size() + (f_sent ? 0 : 1));
    sent.push_back(2 + (f_sent ? 1 : 0));
    chain_check_counts(what, STALE_PORT, flows, late, sent, mark);
    frames = 2 + run.size() + 1;
  endtask

  task automatic test_late_group_stale_shortest();
    localparam int ROUNDS = 4;
    int phases[ROUNDS] = '{0, 1, 3, 5};
    real latency[2][ROUNDS];
    real decision[2][ROUNDS];
    int frames;
    int total = 0;
    string names[2] = '{"head group alone", "second group behind"};

    wait_core_ready();
    set_control(1, 1);
    configure_flow(STALE_PORT, STALE_FLOW, 1, 4, 0, STALE_CLOSE, 32, 256, 8000, STALE_EAXC, PLANE_USER);
    start_card(1);
    watch_ingress_ends();
    chain_port = STALE_PORT;

    for (int second = 0; second < 2; second++)
      for (int k = 0; k < ROUNDS; k++) begin
        stale_round($sformatf("%s, round %0d", names[second], k + 1), second[0], phases[k],
                    1000 * (ROUNDS * second + k + 1), latency[second][k], decision[second][k], frames);
        total += frames;
      end

    for (int second = 0; second < 2; second++)
      for (int k = 0; k < ROUNDS; k++)
        note($sformatf("%s, round %0d: first scan decision at t0%s, F at t0 + %0.1f", names[second], k + 1,
                       signed_text(decision[second][k]), latency[second][k]));
    expected_total[global_flow(STALE_PORT, STALE_FLOW)] = total;
    expect_no_errored_frames();
  endtask
