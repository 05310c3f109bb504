// late_group_all_flows: F behind late runs on all 32 flows of its port, its own flow last in the scan's drop order

  localparam int ALL_FLOWS_PORT = 6;
  localparam int ALL_FLOWS_F = 31;
  localparam int ALL_FLOWS_EAXC = 16'h0C20;
  localparam int ALL_FLOWS_ADVANCE = 1;
  localparam int ALL_FLOWS_GROUP = 3;

  // The runs' window closes 87 or 88 cycles after the boundary that opens F's
  // window, after a plain period at numerology 0. So the runs stop fitting 10
  // or 11 cycles after that boundary, before any scan can see the refill
  // written there (flow 0's from 12 cycles on), and no run frame is granted
  // on the new credit.
  localparam int ALL_FLOWS_CLOSE = 6690 + 87;

  // Odd flows below 31 are control plane. Class 1 is dropped by the scan
  // ahead of class 0, and class 0 goes in round-robin order from flow 0, so
  // flow 31 of class 0 comes last.
  function automatic int all_flows_class(int flow);
    return (flow % 2 == 1 && flow != ALL_FLOWS_F) ? 1 : 0;
  endfunction

  task automatic test_late_group_all_flows();
    string what = "32 flows";
    int flows[$];
    int late[$];
    int sent[$];
    int s;
    int target;
    int ends_before;
    int behind = 0;
    int class_one_after = 0;
    int scans_before_f = 0;
    int heads_before_f = 0;
    longint first_scan[32];
    longint opening;
    longint boundary;
    longint late_from;
    longint m1;
    real last_byte;
    real t0;
    real latency;
    bit f_sent;
    chain_mark_t mark;
    grant_event_t grant;
    string order = "";
    byte_queue_t primers[$];
    byte_queue_t run[$];
    byte_queue_t on_time;

    wait_core_ready();
    set_control(1, 0);
    for (int flow = 0; flow < 32; flow++) begin
      configure_flow(ALL_FLOWS_PORT, flow, ALL_FLOWS_ADVANCE, 4, 0, ALL_FLOWS_CLOSE, 64, 64, 8000,
                     ALL_FLOWS_EAXC + flow, PLANE_USER);
      if (all_flows_class(flow) == 1)
        write_register(ADDR_FLOW_CONFIG + 8 * global_flow(ALL_FLOWS_PORT, flow) + FIELD_CLASS, 32'd1);
    end
    start_card(0);
    watch_ingress_ends();
    chain_port = ALL_FLOWS_PORT;

    chain_mark(ALL_FLOWS_PORT, 0, 32, mark);
    wait_plain_boundary(s);

    // primers and head groups, before the runs' window opens
    target = s + 1 + ALL_FLOWS_ADVANCE;
    for (int flow = 0; flow < 32; flow++) begin
      primers.push_back(ecpri_frame(ALL_FLOWS_EAXC + flow, PLANE_USER, target, 64, 100 * flow));
      send_frame(primers[$]);
      for (int i = 0; i < ALL_FLOWS_GROUP; i++) begin
        run.push_back(ecpri_frame(ALL_FLOWS_EAXC + flow, PLANE_USER, target, 64, 100 * flow + 1 + i));
        send_frame(run[$]);
      end
    end

    // Second groups. Once a flow's primer has gone, its head group is the
    // three frames behind it, which a new frame does not join.
    wait_boundaries(1);
    opening = last_boundary();
    for (int flow = 0; flow < 32; flow++) wait_grant(ALL_FLOWS_PORT, flow, opening, 1, grant);
    wait_cycles(100);
    for (int flow = 0; flow < 32; flow++)
      for (int i = 0; i < ALL_FLOWS_GROUP; i++) begin
        run.push_back(ecpri_frame(ALL_FLOWS_EAXC + flow, PLANE_USER, target, 64, 100 * flow + 4 + i));
        send_frame(run[$]);
      end
    wait_source_idle();
    note($sformatf("%s: last primer granted at opening%s, second groups in by opening%s", what,
                   signed_text(real'(grant.cycle - opening)), signed_text(real'(now_cycle() - opening))));

    // F, for the next target, as its window opens
    wait_boundaries(1);
    boundary = last_boundary();
    ends_before = ingress_end_log.size();
    on_time = ecpri_frame(ALL_FLOWS_EAXC + ALL_FLOWS_F, PLANE_USER, target + 1, 64, 9999);
    send_frame(on_time);
    wait_source_idle();
    if (ingress_end_log.size() != ends_before + 1)
      fail($sformatf("%s: %0d frame ends seen for F", what, ingress_end_log.size() - ends_before));
    last_byte = ingress_end_log[ingress_end_log.size() - 1];
    late_from = group_late_from(opening + ALL_FLOWS_CLOSE, 64);
    t0 = last_byte > real'(late_from) ? last_byte : real'(late_from);
    note($sformatf("%s: F's last byte at boundary%s, the runs stop fitting at boundary%s", what,
                   signed_text(last_byte - real'(boundary)), signed_text(real'(late_from - boundary))));

    chain_follow(what, ALL_FLOWS_PORT, on_time, t0, boundary + ALL_FLOWS_CLOSE, latency, f_sent);
    wait_cycles(400);
    chain_note_f(what, ALL_FLOWS_PORT, ALL_FLOWS_F, (target + 1) % 256, longint'(t0));
    m1 = chain_first_scan(ALL_FLOWS_PORT, late_from);
    note($sformatf("%s: first scan drop from mask-stage cycle t0%s", what, signed_text(real'(m1) - t0)));

    // drop order: each flow's first scan drop
    foreach (first_scan[flow]) first_scan[flow] = -1;
    foreach (drop_log[ALL_FLOWS_PORT][i]) begin
      drop_record_t drop = drop_log[ALL_FLOWS_PORT][i];
      if (drop.cycle < mark.from) continue;
      if (first_scan[ALL_FLOWS_F] < 0) begin
        if (drop.scan) scans_before_f++;
        else heads_before_f++;
      end
      if (drop.scan && first_scan[drop.flow] < 0) begin
        first_scan[drop.flow] = drop.cycle;
        order = {order, $sformatf(" %0d%s@%0.0f", drop.flow, all_flows_class(drop.flow) == 1 ? "c" : "",
                                  real'(drop.cycle) - t0)};
      end
    end
    note($sformatf("%s: first scan drop of each flow (c for class 1, cycle from t0):%s", what, order));
    note($sformatf("%s: %0d scan drops and %0d head-path drops before flow %0d's first scan drop", what,
                   scans_before_f - 1, heads_before_f, ALL_FLOWS_F));
    for (int flow = 0; flow < 32; flow++) begin
      if (flow == ALL_FLOWS_F) continue;
      if (first_scan[flow] < 0 || first_scan[ALL_FLOWS_F] < 0 || first_scan[flow] > first_scan[ALL_FLOWS_F])
        behind++;
      if (all_flows_class(flow) == 1)
        for (int other = 0; other < 32; other++)
          if (all_flows_class(other) == 0 && first_scan[other] >= 0 && first_scan[other] < first_scan[flow]) begin
            class_one_after++;
            break;
          end
    end
    if (class_one_after > 0)
      note($sformatf("%s: %0d class-1 flows first reached after a class-0 flow", what, class_one_after));
    if (behind != int'(corrupt_expectation()))
      fail($sformatf("%s: %0d other flows first reached by the scan after flow %0d or never, expected %0d", what,
                     behind, ALL_FLOWS_F, int'(corrupt_expectation())));

    // every run frame counted once, as late
    expect_all_sent(ALL_FLOWS_PORT, primers, $sformatf("%s: primer", what));
    foreach (run[i]) expect_not_sent(ALL_FLOWS_PORT, run[i], $sformatf("%s: run frame %0d", what, i));
    for (int flow = 0; flow < 32; flow++) begin
      int own = (flow == ALL_FLOWS_F) ? 1 : 0;
      int f_late = (own == 1 && !f_sent) ? 1 : 0;
      flows.push_back(flow);
      late.push_back(2 * ALL_FLOWS_GROUP + f_late);
      sent.push_back(1 + own - f_late);
      expected_total[global_flow(ALL_FLOWS_PORT, flow)] = 1 + 2 * ALL_FLOWS_GROUP + own;
    end
    chain_check_counts(what, ALL_FLOWS_PORT, flows, late, sent, mark);
    note($sformatf("%s: F %0s, %0.1f cycles from t0 (%0.1f from its last byte) behind 31 other late flows", what,
                   f_sent ? "sent" : "dropped late", latency, latency + t0 - last_byte));
    expect_no_errored_frames();
  endtask
