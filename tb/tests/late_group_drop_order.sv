// late_group_drop_order: an on-time frame behind its flow's late run while other flows of the port turn late with it

  localparam int OTHER_FLOWS_PORT = 5;
  localparam int OTHER_FLOWS_F = 3;
  localparam int OTHER_FLOWS_ADVANCE = 1;
  localparam int OTHER_FLOWS_EAXC = 16'h0E40;
  localparam int OTHER_FLOWS_GROUP = 3;

  // The run's window closes 87 or 88 cycles after the boundary that opens F's
  // window, after a plain period at numerology 1. So the run can no longer fit
  // from 10 or 11 cycles after that boundary, before any scan can see the
  // refill written there (flow 0's from 12 cycles on), and no run frame is
  // granted on the new credit.
  localparam int OTHER_FLOWS_CLOSE = 3344 + 88;

  typedef struct {
    longint cycle;
    int     flow;
    int     tag;
    int     count;
  } other_flows_head_t;

  bit                other_flows_active;
  other_flows_head_t other_flows_heads[$];

  // head reports of the port
  always @(posedge core_clk) begin
    if (other_flows_active && dut.g_port[OTHER_FLOWS_PORT].u_shaper.head_valid
        && dut.g_port[OTHER_FLOWS_PORT].u_shaper.head_present) begin
      other_flows_head_t head;
      head.cycle = now_cycle();
      head.flow = int'(dut.g_port[OTHER_FLOWS_PORT].u_shaper.head_flow);
      head.tag = int'(dut.g_port[OTHER_FLOWS_PORT].u_shaper.head_tag);
      head.count = int'(dut.g_port[OTHER_FLOWS_PORT].u_shaper.head_count);
      other_flows_heads.push_back(head);
    end
  end

  // One case. Every flow in the mask holds a run of six frames of one target,
  // a head group of three and a second group of three, and F follows flow 3's.
  task automatic other_flows_round(string what, int mask, int seed, output real latency, output real after_t0);
    localparam int LIMIT = 187;
    int limit = corrupt_expectation() ? LIMIT - 120 : LIMIT;
    int expected_run = 2 * OTHER_FLOWS_GROUP + int'(corrupt_expectation());
    int s;
    int target;
    int ends_before;
    int drops_start;
    int heads_start;
    int ahead = 0;
    int behind = 0;
    int index;
    int late_before[32];
    int sent_before[32];
    longint first_scan[32];
    longint round_start;
    longint opening;
    longint boundary;
    longint late_from;
    longint f_report = -1;
    longint f_mask = -1;
    real last_byte;
    real t0;
    string timeline = "";
    byte_queue_t primers[$];
    byte_queue_t run[$];
    byte_queue_t on_time;

    for (int flow = 0; flow < 32; flow++) begin
      logic [31:0] value;
      first_scan[flow] = -1;
      if (!mask[flow]) continue;
      read_flow_counter(global_flow(OTHER_FLOWS_PORT, flow), KIND_LATE, value);
      late_before[flow] = int'(value);
      read_flow_counter(global_flow(OTHER_FLOWS_PORT, flow), KIND_SENT, value);
      sent_before[flow] = int'(value);
    end

    // a start whose next period has the plain length
    do begin
      wait_boundaries(1);
      s = current_symbol();
    end while ((s + 1) % (7 << numerology) == 0);
    round_start = now_cycle();
    drops_start = drop_log[OTHER_FLOWS_PORT].size();
    heads_start = other_flows_heads.size();

    // primer and head group, before the run's window opens
    target = s + 1 + OTHER_FLOWS_ADVANCE;
    for (int flow = 0; flow < 32; flow++) begin
      if (!mask[flow]) continue;
      primers.push_back(ecpri_frame(OTHER_FLOWS_EAXC + flow, PLANE_USER, target, 64, seed + 10 * flow));
      send_frame(primers[$]);
      for (int i = 0; i < OTHER_FLOWS_GROUP; i++) begin
        run.push_back(ecpri_frame(OTHER_FLOWS_EAXC + flow, PLANE_USER, target, 64, seed + 10 * flow + 1 + i));
        send_frame(run[$]);
      end
    end

    // Second group. The primers go one per 64 cycles from the opening, and
    // once each has gone its flow's head group is the three frames behind it,
    // which a new frame does not join.
    wait_boundaries(1);
    opening = boundary_log[boundary_log.size() - 1].cycle;
    wait_cycles(1000);
    for (int flow = 0; flow < 32; flow++) begin
      if (!mask[flow]) continue;
      for (int i = 0; i < OTHER_FLOWS_GROUP; i++) begin
        run.push_back(ecpri_frame(OTHER_FLOWS_EAXC + flow, PLANE_USER, target, 64, seed + 10 * flow + 4 + i));
        send_frame(run[$]);
      end
    end

    // F, for the next target, as its window opens
    wait_boundaries(1);
    boundary = boundary_log[boundary_log.size() - 1].cycle;
    ends_before = ingress_end_log.size();
    on_time = ecpri_frame(OTHER_FLOWS_EAXC + OTHER_FLOWS_F, PLANE_USER, target + 1, 64, seed + 999);
    send_frame(on_time);
    wait_source_idle();
    if (ingress_end_log.size() != ends_before + 1)
      fail($sformatf("%s: %0d frame ends seen for F", what, ingress_end_log.size() - ends_before));
    last_byte = ingress_end_log[ingress_end_log.size() - 1];
    late_from = opening + OTHER_FLOWS_CLOSE - (GRANT_LATENCY + 54) + 1;
    t0 = last_byte > real'(late_from) ? last_byte : real'(late_from);

    while (find_egress(OTHER_FLOWS_PORT, on_time) < 0 && now_cycle() < boundary + OTHER_FLOWS_CLOSE + 200)
      wait_us(1.0);
    wait_cycles(400);

    // drop order and timeline
    for (int i = drops_start; i < drop_log[OTHER_FLOWS_PORT].size(); i++) begin
      drop_record_t drop = drop_log[OTHER_FLOWS_PORT][i];
      if (drop.scan && first_scan[drop.flow] < 0) first_scan[drop.flow] = drop.cycle;
      timeline = {timeline, $sformatf(" %0d:%0s%0d@%0.0f", drop.flow, drop.scan ? "s" : "g", drop.count,
                                      real'(drop.cycle) - t0)};
    end
    for (int flow = 0; flow < 32; flow++) begin
      if (!mask[flow] || flow == OTHER_FLOWS_F) continue;
      if (first_scan[flow] >= 0 && first_scan[OTHER_FLOWS_F] >= 0 && first_scan[flow] < first_scan[OTHER_FLOWS_F])
        ahead++;
      else
        behind++;
    end
    for (int i = heads_start; i < other_flows_heads.size(); i++)
      if (other_flows_heads[i].flow == OTHER_FLOWS_F && other_flows_heads[i].tag == (target + 1) % 256
          && f_report < 0)
        f_report = other_flows_heads[i].cycle;
    foreach (grant_log[i])
      if (grant_log[i].port == OTHER_FLOWS_PORT && grant_log[i].flow == OTHER_FLOWS_F && grant_log[i].cycle > boundary)
        f_mask = grant_log[i].mask_cycle;
    note($sformatf("%s: F's last byte at %0.1f, the run late from %0d, t0 = %0.1f (boundary + %0.1f)",
                   what, last_byte, late_from, t0, t0 - real'(boundary)));
    note($sformatf("%s: drops as flow:scan or group, frames, cycle from t0:%s", what, timeline));
    note($sformatf("%s: %0d other flows dropped ahead of flow %0d by the scan, %0d after it, F reported at t0 + %0.1f, granted from mask-stage cycle t0 + %0.1f",
                   what, ahead, OTHER_FLOWS_F, behind, real'(f_report) - t0, real'(f_mask) - t0));

    // F within the limit
    index = find_egress(OTHER_FLOWS_PORT, on_time);
    if (index < 0) begin
      latency = -1.0;
      after_t0 = -1.0;
      fail($sformatf("%s: F not sent", what));
    end else begin
      egress_record record = egress_at(OTHER_FLOWS_PORT, index);
      latency = record.first_data_cycle - last_byte;
      after_t0 = record.first_data_cycle - t0;
      note($sformatf("%s: latency %0.1f cycles from F's last byte, F's first byte at t0 + %0.1f", what, latency,
                     after_t0));
      if (latency > real'(limit))
        fail($sformatf("%s: latency %0.1f cycles (t0 + %0.1f) with %0d other flows late ahead and %0d behind, above %0d",
                       what, latency, after_t0, ahead, behind, limit));
    end
    expect_all_sent(OTHER_FLOWS_PORT, primers, $sformatf("%s: primer", what));
    foreach (run[i]) expect_not_sent(OTHER_FLOWS_PORT, run[i], $sformatf("%s: run frame %0d", what, i));

    // every run frame counted once, as late
    for (int flow = 0; flow < 32; flow++) begin
      int g = global_flow(OTHER_FLOWS_PORT, flow);
      int own = (flow == OTHER_FLOWS_F) ? 1 : 0;
      int admitted = 0;
      int traced = 0;
      int late_after;
      int sent_after;
      logic [31:0] value;
      if (!mask[flow]) continue;
      foreach (decision_log[i])
        if (decision_log[i].cycle >= round_start && decision_log[i].flow == g
            && decision_log[i].result == PARSER_ADMITTED)
          admitted++;
      for (int i = drops_start; i < drop_log[OTHER_FLOWS_PORT].size(); i++)
        if (drop_log[OTHER_FLOWS_PORT][i].flow == flow) traced += drop_log[OTHER_FLOWS_PORT][i].count;
      read_flow_counter(g, KIND_LATE, value);
      late_after = int'(value);
      read_flow_counter(g, KIND_SENT, value);
      sent_after = int'(value);
      if (admitted - 1 - own != expected_run)
        fail($sformatf("%s: flow %0d admitted %0d run frames, expected %0d", what, flow, admitted - 1 - own,
                       expected_run));
      if (late_after - late_before[flow] != expected_run)
        fail($sformatf("%s: flow %0d late counter +%0d, expected %0d", what, flow, late_after - late_before[flow],
                       expected_run));
      if (traced != expected_run)
        fail($sformatf("%s: flow %0d lost %0d frames in traced late drops, expected %0d", what, flow, traced,
                       expected_run));
      if (sent_after - sent_before[flow] != 1 + own)
        fail($sformatf("%s: flow %0d sent counter +%0d, expected %0d", what, flow, sent_after - sent_before[flow],
                       1 + own));
    end
  endtask

  task automatic test_late_group_drop_order();
    int frames[32];
    int masks[4] = '{32'h7F, 32'h78, 32'h6A, 32'h0F};
    string names[4] = '{"flows 0 to 6", "flows 3 to 6", "flows 1, 3, 5, 6", "flows 0 to 3"};
    real latencies[4];
    real after_t0[4];

    wait_core_ready();
    set_control(1, 1);
    for (int flow = 0; flow < 7; flow++)
      configure_flow(OTHER_FLOWS_PORT, flow, OTHER_FLOWS_ADVANCE, 4, 0, OTHER_FLOWS_CLOSE, 64, 64, 65535,
                     OTHER_FLOWS_EAXC + flow, PLANE_USER);
    start_card(1);
    watch_ingress_ends();
    other_flows_active = 1;

    // The scan's round robin starts at flow 0 and goes on from case to case,
    // so each case notes how many other flows it reached ahead of flow 3.
    foreach (masks[k]) begin
      other_flows_round(names[k], masks[k], 1000 * (k + 1), latencies[k], after_t0[k]);
      for (int flow = 0; flow < 32; flow++)
        if (masks[k][flow]) frames[flow] += 1 + 2 * OTHER_FLOWS_GROUP + (flow == OTHER_FLOWS_F ? 1 : 0);
      wait_boundaries(1);
    end

    foreach (masks[k])
      note($sformatf("%s: latency %0.1f cycles, t0 + %0.1f", names[k], latencies[k], after_t0[k]));
    for (int flow = 0; flow < 7; flow++) expected_total[global_flow(OTHER_FLOWS_PORT, flow)] = frames[flow];
    expect_no_errored_frames();
  endtask
