// late_group_four_flows, late_group_six_flows: F behind late runs of several flows of its port, checked against 187 cycles

  localparam int OTHERS_EAXC = 16'h0E10;
  localparam int OTHERS_RUN = 6;
  localparam int OTHERS_LENGTH = 128;

  // The close lies 160 or 161 cycles after the boundary that follows the
  // opening, so the 128-byte runs stop fitting about 36 cycles after it.
  localparam int OTHERS_CLOSE = 6850;

  // Flows 0 to count - 1 each hold a run of 128-byte frames that waits for
  // credit. F is behind the run of the last flow, which comes last in the round
  // robin, and that run is split into two groups so that it needs a scan drop
  // and two group drops. Each flow earns 64 bytes a period against a burst
  // limit of 128, so its first frame goes at the opening, the run never has the
  // credit, and F has it from the next refill on.
  task automatic test_other_flows(int count);
    int flows[$];
    int last = count - 1;
    int s;
    int frames = 0;
    longint opening;
    longint late_from;
    real last_byte;
    real latency;
    bit sent;
    grant_event_t grant;
    byte_queue_t first[$];
    byte_queue_t on_time;
    string what = $sformatf("%0d flows", count);

    wait_core_ready();
    set_control(1, 0);
    for (int flow = 0; flow < count; flow++) begin
      configure_flow(GROUP_PORT, flow, 1, 4, 0, OTHERS_CLOSE, 64, OTHERS_LENGTH, 8000, OTHERS_EAXC + flow,
                     PLANE_USER);
      flows.push_back(flow);
    end
    start_card(0);
    watch_ingress_ends();

    wait_plain_boundary(s);
    group_mark(flows);

    // first frames and runs for target s + 2, half of the last flow's run held back
    foreach (flows[i]) begin
      first.push_back(ecpri_frame(OTHERS_EAXC + i, PLANE_USER, s + 2, OTHERS_LENGTH, 1000 * i));
      send_frame(first[i]);
      for (int k = 0; k < (i == last ? OTHERS_RUN / 2 : OTHERS_RUN); k++)
        send_frame(ecpri_frame(OTHERS_EAXC + i, PLANE_USER, s + 2, OTHERS_LENGTH, 1000 * i + 1 + k));
    end

    // The rest of the last flow's run comes once its group ahead is the head
    // group, so it opens a second group of the same tag.
    wait_boundaries(1);
    opening = last_boundary();
    wait_grant(GROUP_PORT, last, opening, 1, grant);
    wait_cycles(200);
    for (int k = OTHERS_RUN / 2; k < OTHERS_RUN; k++)
      send_frame(ecpri_frame(OTHERS_EAXC + last, PLANE_USER, s + 2, OTHERS_LENGTH, 1000 * last + 1 + k));

    // F's last byte comes a few cycles before the runs stop fitting
    late_from = group_late_from(opening + OTHERS_CLOSE, OTHERS_LENGTH);
    wait_until_cycle(late_from - 14);
    on_time = ecpri_frame(OTHERS_EAXC + last, PLANE_USER, s + 3, 64, 1000 * last + 99);
    send_frame(on_time);
    wait_source_idle();
    last_byte = ingress_end_log[ingress_end_log.size() - 1];
    note($sformatf("%s: F's last byte at opening%s, the runs stop fitting at opening%s", what,
                   signed_text(last_byte - real'(opening)), signed_text(real'(late_from - opening))));

    group_follow(what, on_time, last_byte, late_from, opening + 6690 + OTHERS_CLOSE, latency, sent);
    expect_all_sent(GROUP_PORT, first, $sformatf("%s: first frame", what));
    group_check_counts(what, flows, count * (1 + OTHERS_RUN) + 1);
    note($sformatf("%s: F %0s, %0.1f cycles from t0 behind %0d other late flows", what,
                   sent ? "sent" : "dropped late", latency, count - 1));

    foreach (flows[i]) expected_total[global_flow(GROUP_PORT, flows[i])] = 1 + OTHERS_RUN + (i == last);
    expect_no_errored_frames();
  endtask

  task automatic test_late_group_four_flows();
    test_other_flows(4);
  endtask

  task automatic test_late_group_six_flows();
    test_other_flows(6);
  endtask
