// Timing helpers and frame counts shared by the late group tests

  localparam int GROUP_PORT = 3;
  localparam int GROUP_LIMIT = 187;
  localparam int GROUP_GRANT_LATENCY = 24;

  // first cycle in which a frame of this length no longer fits before the close
  function automatic longint group_late_from(longint close, int length);
    return close - GROUP_GRANT_LATENCY - wire_cycles(length) + 1;
  endfunction

  function automatic string signed_text(real value);
    return $sformatf("%s%0.1f", value < 0.0 ? "" : "+", value);
  endfunction

  function automatic longint last_boundary();
    return boundary_log[boundary_log.size() - 1].cycle;
  endfunction

  // Counter marks
  int     group_late_before[32];
  int     group_sent_before[32];
  int     group_drops_start;
  longint group_decisions_from;

  task automatic group_mark(int flows[$]);
    logic [31:0] value;
    foreach (flows[i]) begin
      read_flow_counter(global_flow(GROUP_PORT, flows[i]), KIND_LATE, value);
      group_late_before[flows[i]] = int'(value);
      read_flow_counter(global_flow(GROUP_PORT, flows[i]), KIND_SENT, value);
      group_sent_before[flows[i]] = int'(value);
    end
    group_drops_start = drop_log[GROUP_PORT].size();
    group_decisions_from = now_cycle();
  endtask

  // Every frame that the flows took in since the mark must be counted once, as
  // sent or as late, and the traced drops must remove exactly the late ones.
  task automatic group_check_counts(string what, int flows[$], int frames);
    int expected = frames + int'(corrupt_expectation());
    int admitted = 0;
    int late = 0;
    int sent = 0;
    int traced = 0;
    int traces = 0;
    int scans = 0;
    logic [31:0] value;

    foreach (flows[i]) begin
      int g = global_flow(GROUP_PORT, flows[i]);
      foreach (decision_log[k])
        if (decision_log[k].cycle >= group_decisions_from && decision_log[k].flow == g
            && decision_log[k].result == PARSER_ADMITTED)
          admitted++;
      for (int k = group_drops_start; k < drop_log[GROUP_PORT].size(); k++)
        if (drop_log[GROUP_PORT][k].flow == flows[i]) begin
          traced += drop_log[GROUP_PORT][k].count;
          traces++;
          if (drop_log[GROUP_PORT][k].scan) scans++;
        end
      read_flow_counter(g, KIND_LATE, value);
      late += int'(value) - group_late_before[flows[i]];
      read_flow_counter(g, KIND_SENT, value);
      sent += int'(value) - group_sent_before[flows[i]];
      read_register(ADDR_FLOW_CONFIG + 8 * g + FIELD_QUEUE, value);
      if (value[9:0] != 10'(corrupt_expectation()))
        fail($sformatf("%s: QUEUE of flow %0d reads %0d frames at the end", what, flows[i], value[9:0]));
    end

    note($sformatf("%s: %0d frames admitted, sent +%0d, late +%0d, %0d frames in %0d traced drops (%0d by the scan)",
                   what, admitted, sent, late, traced, traces, scans));
    if (admitted != expected)
      fail($sformatf("%s: %0d frames admitted, expected %0d", what, admitted, expected));
    if (late + sent != expected)
      fail($sformatf("%s: late +%0d and sent +%0d count %0d frames, expected %0d", what, late, sent,
                     late + sent, expected));
    if (traced != expected - sent)
      fail($sformatf("%s: %0d frames in the traced late drops, expected %0d", what, traced, expected - sent));
  endtask

  // The traced drops since the mark, relative to t0
  task automatic group_list_drops(string what, longint t0);
    string text = "";
    for (int k = group_drops_start; k < drop_log[GROUP_PORT].size(); k++) begin
      drop_record_t drop = drop_log[GROUP_PORT][k];
      text = {text, $sformatf(" %0d:%s%s%0d", drop.flow, signed_text(real'(drop.cycle - t0)), drop.scan ? "s" : "h",
                              drop.count)};
    end
    note($sformatf("%s: drops (flow:cycle from t0, scan or head path, frames)%s", what, text));
  endtask

  // Follow F to TXD or to its drop. Its latency counts from t0, the later of
  // its last ingress byte and the first cycle in which the run ahead of it no
  // longer fits, and is checked against the limit.
  task automatic group_follow(string what, byte_queue_t on_time, real last_byte, longint late_from,
                              longint on_time_close, output real latency, output bit sent);
    int limit = corrupt_expectation() ? 60 : GROUP_LIMIT;
    int index;
    real t0 = last_byte > real'(late_from) ? last_byte : real'(late_from);

    while (find_egress(GROUP_PORT, on_time) < 0 && now_cycle() < on_time_close + 200) wait_us(1.0);
    wait_cycles(16);
    group_list_drops(what, longint'(t0));

    index = find_egress(GROUP_PORT, on_time);
    sent = index >= 0;
    if (!sent) begin
      latency = real'(on_time_close) - t0;
      fail($sformatf("%s: F dropped late, not sent within the %0.1f cycles from t0 to its close", what, latency));
      return;
    end
    begin
      egress_record record = egress_at(GROUP_PORT, index);
      latency = record.first_data_cycle - t0;
      note($sformatf("%s: F's first byte %0.1f cycles after t0 and %0.1f after its last byte (t0 %0.1f cycles after it)",
                     what, latency, record.first_data_cycle - last_byte, t0 - last_byte));
      if (latency > real'(limit))
        fail($sformatf("%s: F's latency %0.1f cycles from t0, above %0d", what, latency, limit));
    end
  endtask
