// t6_late_run: an on-time frame behind a run of late frames queued in its own flow, checked against 187 cycles

  localparam int T6_PORT = 2;
  localparam int T6_RUN_FLOW = 31;
  localparam int T6_BUSY_FLOW = 0;

  // longest frame whose wire time is at most the given number of cycles
  function automatic int t6_length_for(int cycles);
    int length = (4 * cycles) / 3 - 8;
    if (length > 1518) length = 1518;
    if (length < 64) length = 64;
    return length;
  endfunction

  int t6_close_offset;
  int t6_late_before;
  int t6_sent_before;
  int t6_cells_before;

  task automatic t6_read_counters(output int late, output int sent, output int cells);
    logic [31:0] value;
    int g = global_flow(T6_PORT, T6_RUN_FLOW);
    read_flow_counter(g, KIND_LATE, value);
    late = int'(value);
    read_flow_counter(g, KIND_SENT, value);
    sent = int'(value);
    read_flow_counter(g, KIND_EARLY_CELLS, value);
    cells = int'(value);
  endtask

  // Send F, follow it to TXD or to its drop, and count the run ahead of it.
  task automatic t6_measure(string what, byte_queue_t on_time, int run_length, int others, int drops_start,
                            longint open_cycle, longint close_cycle, longint decisions_from, output real latency);
    localparam int LIMIT = 187;
    int g = global_flow(T6_PORT, T6_RUN_FLOW);
    int ends_before = ingress_end_log.size();
    int admitted = 0;
    int dropped_before = 0;
    int scan_drops = 0;
    int run_drops = 0;
    int run_traces = 0;
    longint first_drop;
    longint last_drop;
    int run_admitted;
    int ahead;
    int late_after;
    int sent_after;
    int cells_after;
    int index;
    real last_byte;
    longint f_close;
    int expected = run_length + int'(corrupt_expectation());

    send_frame(on_time);
    wait_source_idle();
    if (ingress_end_log.size() != ends_before + 1) begin
      fail($sformatf("%s: %0d frame ends seen for F", what, ingress_end_log.size() - ends_before));
      latency = -1.0;
      return;
    end
    last_byte = ingress_end_log[ingress_end_log.size() - 1];

    f_close = open_cycle + t6_close_offset;
    while (find_egress(T6_PORT, on_time) < 0 && now_cycle() < f_close + 200) wait_us(1.0);
    wait_cycles(16);

    // run frames admitted, and those gone before F's last byte
    foreach (decision_log[i])
      if (decision_log[i].cycle >= decisions_from && decision_log[i].flow == g
          && decision_log[i].result == PARSER_ADMITTED && decision_log[i].cycle < longint'(last_byte))
        admitted++;
    for (int i = drops_start; i < drop_log[T6_PORT].size(); i++) begin
      drop_record_t drop = drop_log[T6_PORT][i];
      if (drop.flow != T6_RUN_FLOW) continue;
      if (real'(drop.cycle) <= last_byte) dropped_before += drop.count;
      if (drop.scan) scan_drops++;
      run_drops += drop.count;
      if (run_traces == 0) first_drop = drop.cycle;
      last_drop = drop.cycle;
      run_traces++;
    end
    run_admitted = admitted - others;
    ahead = run_admitted - dropped_before;

    t6_read_counters(late_after, sent_after, cells_after);
    note($sformatf("%s: F's last byte at cycle %0.1f, %0.1f after its window opened, the run's window closes at +%0d",
                   what, last_byte, last_byte - real'(open_cycle), close_cycle - open_cycle));
    note($sformatf("%s: %0d run frames admitted, %0d dropped before F's last byte, %0d ahead of F, %0d frames in %0d drops traced (%0d by the scan), late counter +%0d, sent +%0d, early_cells +%0d",
                   what, run_admitted, dropped_before, ahead, run_drops, run_traces, scan_drops, late_after - t6_late_before,
                   sent_after - t6_sent_before, cells_after - t6_cells_before));
    if (run_traces > 1)
      note($sformatf("%s: run removed from cycle %0d to %0d in %0d traced drops", what,
                     first_drop, last_drop, run_traces));

    // every run frame is counted once, as late
    if (run_admitted != expected)
      fail($sformatf("%s: %0d run frames admitted, expected %0d", what, run_admitted, expected));
    if (cells_after != t6_cells_before)
      fail($sformatf("%s: %0d frames dropped for cells", what, cells_after - t6_cells_before));

    index = find_egress(T6_PORT, on_time);
    if (index < 0) begin
      latency = real'(f_close - longint'(last_byte));
      fail($sformatf("%s: F not sent behind %0d late frames, dropped late after more than %0.1f cycles", what,
                     run_length, latency));
      if (late_after - t6_late_before != expected + 1)
        fail($sformatf("%s: late counter +%0d, expected %0d with F", what, late_after - t6_late_before,
                       expected + 1));
    end else begin
      egress_record record = egress_at(T6_PORT, index);
      latency = record.first_data_cycle - last_byte;
      note($sformatf("%s: latency %0.1f cycles behind %0d late frames", what, latency, ahead));
      if (latency > real'(LIMIT))
        fail($sformatf("%s: latency %0.1f cycles behind %0d late frames, above %0d", what, latency, ahead, LIMIT));
      if (late_after - t6_late_before != expected)
        fail($sformatf("%s: late counter +%0d, expected %0d", what, late_after - t6_late_before, expected));
      if (sent_after - t6_sent_before != others + 1)
        fail($sformatf("%s: sent counter +%0d, expected %0d", what, sent_after - t6_sent_before, others + 1));
      if (run_drops != expected)
        fail($sformatf("%s: %0d frames in late drops traced, expected %0d", what, run_drops, expected));
    end

    t6_late_before = late_after;
    t6_sent_before = sent_after;
    t6_cells_before = cells_after;
  endtask

  // Run made late by credit. The flow earns one 64-byte frame a period, so
  // the first frame of the batch goes at the opening and the rest wait until
  // the window closes, shortly after the next refill.
  task automatic t6_credit_run(int run_length, int eaxc, int advance, int seed, output real latency);
    string what = $sformatf("credit run of %0d", run_length);
    int s;
    int drops_start = drop_log[T6_PORT].size();
    longint decisions_from = now_cycle();
    longint open_cycle;
    longint close_cycle;
    logic [31:0] queue_state;
    byte_queue_t primer;

    wait_plain_boundary(s);
    primer = ecpri_frame(eaxc, PLANE_USER, s + 1 + advance, 64, seed);
    send_frame(primer);
    for (int i = 0; i < run_length; i++)
      send_frame(ecpri_frame(eaxc, PLANE_USER, s + 1 + advance, 64, seed + 1 + i));

    wait_boundaries(1);
    close_cycle = boundary_log[boundary_log.size() - 1].cycle + t6_close_offset;
    wait_cycles(1000);
    read_register(ADDR_FLOW_CONFIG + 8 * global_flow(T6_PORT, T6_RUN_FLOW) + FIELD_QUEUE, queue_state);
    note($sformatf("%s: QUEUE reads %0d frames and %0d bytes after the first frame's grant", what,
                   queue_state[9:0], queue_state[30:16]));
    if (queue_state[9:0] != run_length || queue_state[30:16] != 64 * run_length)
      fail($sformatf("%s: QUEUE reads %0d frames and %0d bytes, expected %0d and %0d", what, queue_state[9:0],
                     queue_state[30:16], run_length, 64 * run_length));

    wait_boundaries(1);
    open_cycle = boundary_log[boundary_log.size() - 1].cycle;
    t6_measure(what, ecpri_frame(eaxc, PLANE_USER, s + 2 + advance, 64, seed + 999), run_length, 1,
               drops_start, open_cycle, close_cycle, decisions_from, latency);
    expect_sent(T6_PORT, primer, $sformatf("%s: first frame", what));
  endtask

  // Run made late by the wire. Flow 0 sends a chain of long frames from the
  // opening until just after the run can no longer fit, with a deadline one
  // cycle ahead of the run's, so the run never wins the wire.
  task automatic t6_wire_run(int run_length, int eaxc_run, int eaxc_busy, int advance, output real latency);
    localparam int LONG = 1518;
    localparam int READ_OUT = 450;
    string what = $sformatf("wire run of %0d", run_length);
    int s;
    int drops_start = drop_log[T6_PORT].size();
    int first_part;
    int tuned;
    longint decisions_from = now_cycle();
    longint boundary;
    longint close_cycle;
    longint chain_end;
    grant_event_t grant;
    byte_queue_t busy[$];

    // Two long frames and the run hold 766 cells before the opening. The rest
    // of the run comes once the chain's last frame has left the buffer.
    first_part = (768 - 2 - 2 * 48) / 2;
    wait_plain_boundary(s);
    for (int k = 0; k < 2; k++) begin
      busy.push_back(ecpri_frame(eaxc_busy, PLANE_USER, s + 1 + advance, LONG, 5000 + k));
      send_frame(busy[$]);
    end
    for (int i = 0; i < first_part; i++)
      send_frame(ecpri_frame(eaxc_run, PLANE_USER, s + 1 + advance, 64, 6000 + i));

    wait_boundaries(1);
    boundary = boundary_log[boundary_log.size() - 1].cycle;
    close_cycle = boundary + t6_close_offset;

    // The third frame is sized from the second's start, so that the chain
    // frees the wire 30 cycles before the run's close.
    wait_grant(T6_PORT, T6_BUSY_FLOW, boundary, 2, grant);
    wait_until_cycle(grant.cycle + READ_OUT);
    tuned = t6_length_for(int'(close_cycle - 30 - 9 - grant.start - 4 * (wire_cycles(LONG) + 9)));
    busy.push_back(ecpri_frame(eaxc_busy, PLANE_USER, s + 1 + advance, tuned, 5002));
    send_frame(busy[$]);
    for (int k = 3; k < 6; k++) begin
      wait_grant(T6_PORT, T6_BUSY_FLOW, boundary, k, grant);
      wait_until_cycle(grant.cycle + READ_OUT);
      busy.push_back(ecpri_frame(eaxc_busy, PLANE_USER, s + 1 + advance, LONG, 5000 + k));
      send_frame(busy[$]);
    end

    wait_grant(T6_PORT, T6_BUSY_FLOW, boundary, 6, grant);
    chain_end = booked_wire_free(T6_PORT, grant.cycle);
    note($sformatf("%s: chain of %0d frames (third %0d bytes) frees the wire at +%0d, the run's close is +%0d",
                   what, busy.size(), tuned, chain_end - boundary, close_cycle - boundary));
    wait_until_cycle(grant.cycle + READ_OUT);
    for (int i = first_part; i < run_length; i++)
      send_frame(ecpri_frame(eaxc_run, PLANE_USER, s + 1 + advance, 64, 6000 + i));

    // F's last byte comes once the wire is free
    wait_until_cycle(chain_end - 2);
    t6_measure(what, ecpri_frame(eaxc_run, PLANE_USER, s + 2 + advance, 64, 6999), run_length, 0, drops_start,
               boundary_log[boundary_log.size() - 1].cycle, close_cycle, decisions_from, latency);
    note($sformatf("%s: F's last byte %0.1f cycles after the wire was free", what,
                   ingress_end_log[ingress_end_log.size() - 1] - real'(chain_end)));
    expect_all_sent(T6_PORT, busy, $sformatf("%s: busy frame", what));
  endtask

  task automatic test_t6_late_run();
    localparam int ADVANCE = 1;
    localparam int EAXC_RUN = 16'h0D60;
    localparam int EAXC_BUSY = 16'h0D61;
    // The run's window ends 114 or 115 cycles after the next boundary, so the
    // run can no longer fit from about 37 cycles after it, before flow 31's
    // refill there reaches the scan (43 cycles). F still has the whole run ahead.
    localparam int CLOSE = 6804;
    int lengths[4] = '{6, 12, 48, 383};
    real latencies[5];
    int frames = 0;

    wait_core_ready();
    set_control(1, 0);
    t6_close_offset = CLOSE;
    configure_flow(T6_PORT, T6_RUN_FLOW, ADVANCE, 4, 0, CLOSE, 64, 64, 65535, EAXC_RUN, PLANE_USER);
    configure_flow(T6_PORT, T6_BUSY_FLOW, ADVANCE, 4, 0, CLOSE - 1, 10000, 10000, 8000, EAXC_BUSY, PLANE_USER);
    start_card(0);
    watch_ingress_ends();
    t6_read_counters(t6_late_before, t6_sent_before, t6_cells_before);

    foreach (lengths[k]) begin
      t6_credit_run(lengths[k], EAXC_RUN, ADVANCE, 1000 * (k + 1), latencies[k]);
      frames += lengths[k] + 2;
      wait_boundaries(1);
    end
    t6_wire_run(383, EAXC_RUN, EAXC_BUSY, ADVANCE, latencies[4]);
    frames += 384;

    foreach (lengths[k])
      note($sformatf("latency behind a credit run of %0d: %0.1f cycles", lengths[k], latencies[k]));
    note($sformatf("latency behind a wire run of 383: %0.1f cycles", latencies[4]));
    expected_total[global_flow(T6_PORT, T6_RUN_FLOW)] = frames;
    expected_total[global_flow(T6_PORT, T6_BUSY_FLOW)] = 6;
    expect_no_errored_frames();
  endtask
