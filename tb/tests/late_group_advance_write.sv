// late_group_advance_write: a late group at the head while a TIMING write that lowers A moves its window one period on

  localparam int ADVANCE_WRITE_OLD = 3;
  localparam int ADVANCE_WRITE_NEW = 2;
  localparam int ADVANCE_WRITE_EAXC = 16'h0E80;
  localparam int ADVANCE_WRITE_GROUP = 3;

  // The group's head report is expected 15 cycles after the mask-stage cycle
  // of the scan drop ahead of it (13 after the command in m + 2).
  localparam int ADVANCE_WRITE_REPORT = 15;

  typedef struct {
    int     port;
    longint cycle;
    int     tag;
    int     count;
    longint close;
  } advance_write_event_t;

  bit                   advance_write_active;
  advance_write_event_t advance_write_heads[$];
  advance_write_event_t advance_write_entries[$];

  // Port p carries flow p, so the rewrite of its entry comes p cycles after
  // that of port 0, while the scans and head reports of all ports line up.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_advance_write
    always @(posedge core_clk) begin
      if (advance_write_active) begin
        advance_write_event_t entry;
        entry.port = p;
        entry.cycle = now_cycle();
        if (dut.g_port[p].u_shaper.head_valid && dut.g_port[p].u_shaper.head_flow == p
            && dut.g_port[p].u_shaper.head_present) begin
          entry.tag = int'(dut.g_port[p].u_shaper.head_tag);
          entry.count = int'(dut.g_port[p].u_shaper.head_count);
          advance_write_heads.push_back(entry);
        end
        if (dut.g_port[p].u_shaper.entry_write && dut.g_port[p].u_shaper.entry_flow == p) begin
          entry.tag = int'(dut.g_port[p].u_shaper.entry_tag);
          entry.close = widen_after(entry.cycle - 100, dut.g_port[p].u_shaper.entry_close);
          advance_write_entries.push_back(entry);
        end
      end
    end
  end

  // length of a symbol period on record, -1 when there is none
  function automatic longint advance_write_period(int symbol);
    for (int i = boundary_log.size() - 2; i >= 0; i--)
      if (boundary_log[i].symbol == symbol) return boundary_log[i + 1].cycle - boundary_log[i].cycle;
    return -1;
  endfunction

  task automatic advance_write_timing(int advance);
    for (int p = 0; p < NUM_PORTS; p++)
      write_register(ADDR_FLOW_CONFIG + 8 * global_flow(p, p) + FIELD_TIMING, 32'(advance) | (32'd4 << 8));
  endtask

  // One round on all eight ports. Port p's entry is rewritten p cycles after
  // port 0's, so the eight ports cover eight cycles around the group's report.
  task automatic advance_write_round(string what, int first_offset, int seed, inout int reached, inout int seen_by_model);
    int symbols = 7 << numerology;
    int wrap = 35840 << numerology;
    int expected = 1 + ADVANCE_WRITE_GROUP + int'(corrupt_expectation());
    int s;
    int target;
    int close_offset;
    int late_before[NUM_PORTS];
    int sent_before[NUM_PORTS];
    longint round_start;
    longint period_before;
    longint period_open;
    longint opening_expected;
    longint rewrite_expected;
    longint scan_mask;
    longint opening;
    longint rewrite_boundary;

    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [31:0] value;
      read_flow_counter(global_flow(p, p), KIND_LATE, value);
      late_before[p] = int'(value);
      read_flow_counter(global_flow(p, p), KIND_SENT, value);
      sent_before[p] = int'(value);
    end

    // The PPS period is one half subframe, so each symbol lasts as long as the
    // one a half subframe before, which places the next two boundaries exactly.
    wait_boundaries(1);
    s = current_symbol();
    round_start = now_cycle();
    period_before = advance_write_period((s - symbols + wrap) % wrap);
    period_open = advance_write_period((s + 1 - symbols + wrap) % wrap);
    if (period_before < 0 || period_open < 0) begin
      fail($sformatf("%s: symbols %0d and %0d not on record", what, s + 1 - symbols, s + 2 - symbols));
      return;
    end
    opening_expected = boundary_log[boundary_log.size() - 1].cycle + period_before;
    rewrite_expected = opening_expected + period_open;

    // The scan of grid cycle scan_mask drops the head, which puts port 0's
    // rewrite at first_offset - 7 to first_offset from the group's report. The
    // run turns late four cycles ahead of that grid cycle, so an error of a
    // cycle in the boundaries keeps it.
    scan_mask = rewrite_expected + 2 - ADVANCE_WRITE_REPORT - first_offset;
    scan_mask += (8 - scan_mask % 8) % 8;
    close_offset = int'(scan_mask - 4 + GRANT_LATENCY + 54 - 1 - opening_expected);

    // primer and group of one target on each port
    target = s + 1 + ADVANCE_WRITE_OLD;
    for (int p = 0; p < NUM_PORTS; p++) begin
      send_frame(ecpri_frame(ADVANCE_WRITE_EAXC + p, PLANE_USER, target, 64, seed + 10 * p));
      for (int i = 0; i < ADVANCE_WRITE_GROUP; i++)
        send_frame(ecpri_frame(ADVANCE_WRITE_EAXC + p, PLANE_USER, target, 64, seed + 10 * p + 1 + i));
    end
    for (int p = 0; p < NUM_PORTS; p++)
      write_register(ADDR_FLOW_CONFIG + 8 * global_flow(p, p) + FIELD_WINDOW, 32'(close_offset) << 16);
    if (now_cycle() > opening_expected - 40)
      fail($sformatf("%s: WINDOW writes ended in cycle %0d, the window opens at %0d", what, now_cycle(),
                     opening_expected));

    // A lowered by one once the old entries are written
    wait_boundaries(1);
    opening = boundary_log[boundary_log.size() - 1].cycle;
    wait_cycles(40);
    advance_write_timing(ADVANCE_WRITE_NEW);
    if (now_cycle() > rewrite_expected - 40)
      fail($sformatf("%s: TIMING writes ended in cycle %0d, the rewrite boundary is at %0d", what, now_cycle(),
                     rewrite_expected));
    wait_boundaries(1);
    rewrite_boundary = boundary_log[boundary_log.size() - 1].cycle;
    wait_cycles(40);
    advance_write_timing(ADVANCE_WRITE_OLD);
    wait_boundaries(2);
    note($sformatf("%s: C = %0d, boundaries at %0d and %0d (expected %0d and %0d), scan drop expected from %0d",
                   what, close_offset, opening, rewrite_boundary, opening_expected, rewrite_expected, scan_mask));

    for (int p = 0; p < NUM_PORTS; p++) begin
      int g = global_flow(p, p);
      int admitted = 0;
      int traced = 0;
      int late_after;
      int sent_after;
      longint rewrite = -1;
      longint rewrite_close = 0;
      longint old_close = 0;
      longint scan = -1;
      longint report = -1;
      longint drop = -1;
      int dropped = 0;
      logic [31:0] value;

      foreach (advance_write_entries[i]) begin
        advance_write_event_t entry = advance_write_entries[i];
        if (entry.port != p || entry.tag != target % 256) continue;
        if (entry.cycle > opening && entry.cycle < opening + 40) old_close = entry.close;
        if (entry.cycle > rewrite_boundary && entry.cycle < rewrite_boundary + 40) begin
          rewrite = entry.cycle;
          rewrite_close = entry.close;
        end
      end
      foreach (drop_log[p][i]) begin
        drop_record_t record = drop_log[p][i];
        if (record.flow != p || record.cycle < round_start) continue;
        traced += record.count;
        if (record.scan && scan < 0) scan = record.cycle;
        if (!record.scan && record.count > 1 && drop < 0) begin
          drop = record.cycle;
          dropped = record.count;
        end
      end
      foreach (advance_write_heads[i])
        if (advance_write_heads[i].port == p && scan >= 0 && advance_write_heads[i].cycle > scan && report < 0)
          report = advance_write_heads[i].cycle;
      if (rewrite < 0 || report < 0) begin
        fail($sformatf("%s: port %0d, rewrite of the entry in %0d, head report after the scan drop in %0d", what, p,
                       rewrite, report));
        continue;
      end

      note($sformatf("%s: port %0d: entry close %0d rewritten to %0d in x %0s %0d, scan drop x - %0d, %0s",
                     what, p, old_close, rewrite_close, rewrite >= report ? "+" : "-",
                     rewrite >= report ? rewrite - report : report - rewrite, report - scan,
                     drop < 0 ? "group kept" : $sformatf("group of %0d dropped in x + %0d", dropped, drop - report)));
      if (rewrite >= report && rewrite <= report + 3) reached++;
      if (drop >= 0 && rewrite >= report && rewrite <= drop - 4) seen_by_model++;

      // no group dropped whole that its rewritten window still takes
      if (drop >= 0 && (corrupt_expectation() ? rewrite - 8 : rewrite) < drop
          && drop + GRANT_LATENCY + 54 <= rewrite_close)
        fail($sformatf("%s: port %0d dropped a group of %0d frames as late in x + %0d, after its entry was rewritten in x + %0d with close %0d, which every frame fits",
                       what, p, dropped, drop - report, rewrite - report, rewrite_close));

      // every frame counted once
      foreach (decision_log[i])
        if (decision_log[i].cycle >= round_start && decision_log[i].flow == g
            && decision_log[i].result == PARSER_ADMITTED)
          admitted++;
      read_flow_counter(g, KIND_LATE, value);
      late_after = int'(value);
      read_flow_counter(g, KIND_SENT, value);
      sent_after = int'(value);
      if (admitted != expected)
        fail($sformatf("%s: port %0d admitted %0d frames, expected %0d", what, p, admitted, expected));
      if (late_after - late_before[p] + sent_after - sent_before[p] != expected)
        fail($sformatf("%s: port %0d counted %0d late and %0d sent, expected %0d in all", what, p,
                       late_after - late_before[p], sent_after - sent_before[p], expected));
      if (traced != late_after - late_before[p] + int'(corrupt_expectation()))
        fail($sformatf("%s: port %0d lost %0d frames in traced late drops, the late counter %0d", what, p, traced,
                       late_after - late_before[p]));
    end
  endtask

  task automatic test_late_group_advance_write();
    int reached = 0;
    int seen_by_model = 0;

    wait_core_ready();
    set_control(1, 0);
    for (int p = 0; p < NUM_PORTS; p++)
      configure_flow(p, p, ADVANCE_WRITE_OLD, 4, 0, 6750, 64, 64, 65535, ADVANCE_WRITE_EAXC + p, PLANE_USER);
    start_card(0);
    advance_write_active = 1;
    wait_boundaries(8);

    advance_write_round("first round", 0, 1000, reached, seen_by_model);
    advance_write_round("second round", 4, 2000, reached, seen_by_model);

    note($sformatf("%0d ports had the rewrite between the group's head report and the earliest drop, %0d dropped the group late enough for the model to judge it on the rewritten entry",
                   reached, seen_by_model));
    if (reached == 0)
      fail("no port had its entry rewritten between the group's head report and the earliest drop");
    for (int p = 0; p < NUM_PORTS; p++) expected_total[global_flow(p, p)] = 2 * (1 + ADVANCE_WRITE_GROUP);
    expect_no_errored_frames();
  endtask
