// Head reports, counter marks and the follow of F for the tests of F behind late runs

  typedef struct {
    longint cycle;
    int     flow;
    int     tag;
    int     length;
    int     shortest;
    int     count;
  } chain_report_t;

  typedef struct {
    longint from;
    int     first;
    int     count;
    int     late[32];
    int     sent[32];
  } chain_mark_t;

  int            chain_port = -1;
  chain_report_t chain_reports[$];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_chain_reports
    always @(posedge core_clk) begin
      if (p == chain_port && cycle_zero_known && dut.g_port[p].u_shaper.head_valid
          && dut.g_port[p].u_shaper.head_present) begin
        chain_report_t report;
        report.cycle = now_cycle();
        report.flow = int'(dut.g_port[p].u_shaper.head_flow);
        report.tag = int'(dut.g_port[p].u_shaper.head_tag);
        report.length = int'(dut.g_port[p].u_shaper.head_length);
        report.shortest = int'(dut.g_port[p].u_shaper.head_shortest);
        report.count = int'(dut.g_port[p].u_shaper.head_count);
        chain_reports.push_back(report);
      end
    end
  end

  // One counter kind for a span of flows, in one burst. A burst of 32 words
  // takes longer than a symbol period at numerology 0.
  task automatic chain_read_kind(int port, int kind, int first, int count, inout int values[32]);
    logic [31:0] words[$];
    spi_read_burst(ADDR_FLOW_COUNT + 256 * kind + global_flow(port, first), count, words);
    foreach (words[i]) values[first + i] = int'(words[i]);
  endtask

  task automatic chain_mark(int port, int first, int count, output chain_mark_t mark);
    int late[32];
    int sent[32];
    chain_read_kind(port, KIND_LATE, first, count, late);
    chain_read_kind(port, KIND_SENT, first, count, sent);
    mark.first = first;
    mark.count = count;
    mark.late = late;
    mark.sent = sent;
    mark.from = now_cycle();
  endtask

  function automatic int chain_admitted(int port, int flow, longint from);
    int admitted = 0;
    foreach (decision_log[i])
      if (decision_log[i].cycle >= from && decision_log[i].flow == global_flow(port, flow)
          && decision_log[i].result == PARSER_ADMITTED)
        admitted++;
    return admitted;
  endfunction

  // Every frame that a flow took in since the mark must be counted once, as
  // sent or as late, and its traced drops must carry exactly the late ones.
  // The bad input expects one more late and one more sent frame on the last
  // flow given.
  task automatic chain_check_counts(string what, int port, int flows[$], int late[$], int sent[$],
                                    chain_mark_t mark);
    int late_now[32];
    int sent_now[32];
    int total_admitted = 0;
    int total_late = 0;
    int total_traced = 0;
    int total_sent = 0;

    chain_read_kind(port, KIND_LATE, mark.first, mark.count, late_now);
    chain_read_kind(port, KIND_SENT, mark.first, mark.count, sent_now);
    foreach (flows[i]) begin
      int flow = flows[i];
      int bad = (i == flows.size() - 1) ? int'(corrupt_expectation()) : 0;
      int expected_late = late[i] + bad;
      int expected_sent = sent[i] + bad;
      int admitted = chain_admitted(port, flow, mark.from);
      int late_counted = late_now[flow] - mark.late[flow];
      int sent_counted = sent_now[flow] - mark.sent[flow];
      int traced = drop_log_frames(port, flow, mark.from, now_cycle());

      total_admitted += admitted;
      total_late += late_counted;
      total_traced += traced;
      total_sent += sent_counted;
      if (admitted != expected_late + expected_sent)
        fail($sformatf("%s: flow %0d admitted %0d frames, expected %0d", what, flow, admitted,
                       expected_late + expected_sent));
      if (late_counted != expected_late)
        fail($sformatf("%s: flow %0d late counter +%0d, expected %0d", what, flow, late_counted, expected_late));
      if (traced != expected_late)
        fail($sformatf("%s: flow %0d lost %0d frames in traced late drops, expected %0d", what, flow, traced,
                       expected_late));
      if (sent_counted != expected_sent)
        fail($sformatf("%s: flow %0d sent counter +%0d, expected %0d", what, flow, sent_counted, expected_sent));
    end
    note($sformatf("%s: %0d flows, %0d frames admitted, late counters +%0d, %0d frames in traced drops, sent +%0d",
                   what, flows.size(), total_admitted, total_late, total_traced, total_sent));
  endtask

  // Follow F to TXD or to its drop, and check its latency from t0.
  task automatic chain_follow(string what, int port, byte_queue_t on_time, real t0, longint on_time_close,
                              output real latency, output bit sent);
    int limit = corrupt_expectation() ? 60 : GROUP_LIMIT;
    int index;

    while (find_egress(port, on_time) < 0 && now_cycle() < on_time_close + 200) wait_us(1.0);
    wait_cycles(16);

    index = find_egress(port, on_time);
    sent = index >= 0;
    if (!sent) begin
      latency = real'(on_time_close) - t0;
      fail($sformatf("%s: F dropped late, not sent by its close at t0 + %0.1f", what, latency));
      return;
    end
    begin
      egress_record record = egress_at(port, index);
      latency = record.first_data_cycle - t0;
      note($sformatf("%s: F's first byte at t0 + %0.1f", what, latency));
      if (latency > real'(limit))
        fail($sformatf("%s: F's latency %0.1f cycles from t0, above %0d", what, latency, limit));
    end
  endtask

  // F's head report and mask-stage cycle, from t0
  task automatic chain_note_f(string what, int port, int flow, int tag, longint t0);
    longint report = -1;
    longint mask = -1;
    foreach (chain_reports[i])
      if (chain_reports[i].flow == flow && chain_reports[i].tag == tag && chain_reports[i].cycle >= t0 - 200
          && report < 0)
        report = chain_reports[i].cycle;
    foreach (grant_log[i])
      if (grant_log[i].port == port && grant_log[i].flow == flow && grant_log[i].cycle > t0 && mask < 0)
        mask = grant_log[i].mask_cycle;
    note($sformatf("%s: F reported at t0%s, granted from mask-stage cycle t0%s", what,
                   report < 0 ? " (none)" : signed_text(real'(report - t0)),
                   mask < 0 ? " (none)" : signed_text(real'(mask - t0))));
  endtask

  // The first scan drop after t0 comes in m1 + 2, so m1 - t0 gives the phase
  // of t0 on the decision grid.
  function automatic longint chain_first_scan(int port, longint from);
    foreach (drop_log[port][i])
      if (drop_log[port][i].cycle >= from && drop_log[port][i].scan) return drop_log[port][i].cycle - 2;
    return -1;
  endfunction
