// Group monitors shared by the late_group tests

  typedef struct {
    int     port;
    int     flow;
    longint cycle;
    bit     group;
  } group_command_t;

  typedef struct {
    int     port;
    int     flow;
    longint cycle;
    int     tag;
    int     count;
    int     shortest;
  } group_report_t;

  typedef struct {
    int     port;
    int     flow;
    longint cycle;
    int     tag;
    int     length;
  } group_store_t;

  group_command_t group_commands[$];
  group_report_t  group_reports[$];
  group_store_t   group_stores[$];

  // Expected groups of each watched flow, built by the rules of the
  // specification from the frames the queue manager stores and the grants
  // and drops the shaper traces. A group's length is its last frame's while
  // it is ordered and the shortest committed to it once it is unordered.
  bit group_watched[NUM_FLOWS];
  int watch_frame_tag[NUM_FLOWS][$];
  int watch_frame_length[NUM_FLOWS][$];
  int watch_group_tag[NUM_FLOWS][$];
  int watch_group_length[NUM_FLOWS][$];
  bit watch_group_unordered[NUM_FLOWS][$];
  int watch_group_count[NUM_FLOWS][$];
  int watch_reports_checked[NUM_FLOWS];
  bit watch_last_opened[NUM_FLOWS];
  int watch_last_length[NUM_FLOWS];
  bit watch_corrupted;
  bit watch_scan_corrupted;

  function automatic void watch_clear(int g);
    watch_frame_tag[g].delete();
    watch_frame_length[g].delete();
    watch_group_tag[g].delete();
    watch_group_length[g].delete();
    watch_group_unordered[g].delete();
    watch_group_count[g].delete();
  endfunction

  function automatic string watch_order(int g);
    if (watch_group_unordered[g][0]) return "unordered";
    return "ordered";
  endfunction

  // The head group (index 0) is never joined. A frame shorter than the last
  // frame of an ordered group of its tag opens an unordered group, also when
  // that group is the head group.
  function automatic void watch_commit(int g, int tag, int length);
    int last = watch_group_tag[g].size() - 1;
    bit same_tag = last >= 0 && watch_group_tag[g][last] == tag;
    bit falls = same_tag && !watch_group_unordered[g][last] && length < watch_group_length[g][last];

    watch_frame_tag[g].push_back(tag);
    watch_frame_length[g].push_back(length);
    watch_last_opened[g] = !(last >= 1 && same_tag && (watch_group_unordered[g][last] || !falls));
    if (!watch_last_opened[g]) begin
      watch_last_length[g] = watch_group_length[g][last];
      watch_group_count[g][last]++;
      if (!watch_group_unordered[g][last] || length < watch_group_length[g][last])
        watch_group_length[g][last] = length;
    end else begin
      watch_group_tag[g].push_back(tag);
      watch_group_length[g].push_back(length);
      watch_group_unordered[g].push_back(falls);
      watch_group_count[g].push_back(1);
    end
  endfunction

  // A frame that found no free cells is counted at its end, a few cycles
  // after it was stored, and is the flow's last frame.
  function automatic void watch_uncommit(int g);
    int last = watch_group_tag[g].size() - 1;
    if (last < 0) return;
    void'(watch_frame_tag[g].pop_back());
    void'(watch_frame_length[g].pop_back());
    if (watch_last_opened[g]) begin
      void'(watch_group_tag[g].pop_back());
      void'(watch_group_length[g].pop_back());
      void'(watch_group_unordered[g].pop_back());
      void'(watch_group_count[g].pop_back());
    end else begin
      watch_group_count[g][last]--;
      watch_group_length[g][last] = watch_last_length[g];
    end
  endfunction

  function automatic void watch_take_frame(int g);
    void'(watch_frame_tag[g].pop_front());
    void'(watch_frame_length[g].pop_front());
    watch_group_count[g][0]--;
    if (watch_group_count[g][0] == 0) begin
      void'(watch_group_tag[g].pop_front());
      void'(watch_group_length[g].pop_front());
      void'(watch_group_unordered[g].pop_front());
      void'(watch_group_count[g].pop_front());
    end
  endfunction

  typedef enum {REMOVED_BY_GRANT, REMOVED_BY_SCAN, REMOVED_BY_HEAD_PATH} removal_t;

  // shortest length of the head group as its head report gives it
  function automatic int watch_shortest(int g);
    return watch_group_unordered[g][0] ? watch_group_length[g][0] : watch_frame_length[g][0];
  endfunction

  // A grant takes the head frame. When the head report gave the head frame's
  // own length as the shortest, a late head makes the whole group late. The
  // scan then drops the group, and otherwise the head frame alone. A
  // head-path drop takes the group when it is late and the head alone only
  // when the shortest still fits. The bad input expects one frame more in the
  // first scan drop.
  function automatic void watch_removed(int g, int count, longint cycle, string how, removal_t removal);
    int group_count;
    int shortest;
    bit whole;
    bit head_path;
    int expected;
    if (watch_frame_tag[g].size() == 0) begin
      fail($sformatf("flow %0d: %s at cycle %0d with no frame stored", g, how, cycle));
      return;
    end
    group_count = watch_group_count[g][0];
    shortest = watch_shortest(g);
    whole = shortest == watch_frame_length[g][0];
    head_path = removal == REMOVED_BY_HEAD_PATH;
    expected = removal == REMOVED_BY_SCAN && whole ? group_count : 1;
    if (removal == REMOVED_BY_SCAN && corrupt_expectation() && !watch_scan_corrupted) begin
      expected++;
      watch_scan_corrupted = 1;
    end
    if (head_path ? (count == group_count || (count == 1 && !whole)) : count == expected) begin
      repeat (count) watch_take_frame(g);
    end else begin
      fail($sformatf("flow %0d: %s of %0d frames at cycle %0d, expected %s (head group of %0d, %s, shortest %0d, head %0d bytes)",
                     g, how, count, cycle,
                     head_path && !whole ? $sformatf("1 or %0d", group_count)
                                         : $sformatf("%0d", head_path ? group_count : expected),
                     group_count, watch_order(g), shortest, watch_frame_length[g][0]));
      while (count > 0 && watch_frame_tag[g].size() > 0) begin
        watch_take_frame(g);
        count--;
      end
    end
  endfunction

  // The bad input adds one frame to the first head group checked.
  function automatic void watch_report(int g, longint cycle, int tag, int count, int shortest, int length);
    int expected_count;
    int expected_shortest;
    if (watch_frame_tag[g].size() == 0) begin
      fail($sformatf("flow %0d: head reported at cycle %0d (tag %0d, %0d frames) with no frame stored", g, cycle,
                     tag, count));
      return;
    end
    expected_count = watch_group_count[g][0];
    expected_shortest = watch_shortest(g);
    if (corrupt_expectation() && !watch_corrupted) begin
      expected_count++;
      watch_corrupted = 1;
    end
    if (tag != watch_frame_tag[g][0] || length != watch_frame_length[g][0])
      fail($sformatf("flow %0d: head at cycle %0d has tag %0d and %0d bytes, expected tag %0d and %0d bytes", g,
                     cycle, tag, length, watch_frame_tag[g][0], watch_frame_length[g][0]));
    if (count != expected_count || shortest != expected_shortest)
      fail($sformatf("flow %0d: head group at cycle %0d has %0d frames, shortest %0d, expected %0d and %0d (%s)", g,
                     cycle, count, shortest, expected_count, expected_shortest, watch_order(g)));
    watch_reports_checked[g]++;
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_group_watch
    int store_flow;
    int store_tag;
    int store_length;

    always @(posedge core_clk) begin
      if (cycle_zero_known) begin
        longint cycle;
        cycle = now_cycle();

        // frames at the queue manager's write port
        if (dut.g_port[p].u_queue.wr_valid) begin
          int bytes;
          bytes = (dut.g_port[p].u_queue.wr_eop && dut.g_port[p].u_queue.wr_bytes != 0)
                  ? int'(dut.g_port[p].u_queue.wr_bytes) : 8;
          if (dut.g_port[p].u_queue.wr_sop) begin
            store_flow = int'(dut.g_port[p].u_queue.wr_flow);
            store_tag = int'(dut.g_port[p].u_queue.wr_tag);
            store_length = 0;
          end
          store_length += bytes;
          if (dut.g_port[p].u_queue.wr_eop) begin
            group_store_t store;
            int g;
            g = global_flow(p, store_flow);
            store.port = p;
            store.flow = store_flow;
            store.cycle = cycle;
            store.tag = store_tag;
            store.length = store_length;
            group_stores.push_back(store);
            if (group_watched[g] && dut.g_port[p].u_queue.wr_good && !dut.g_port[p].u_queue.wr_abort)
              watch_commit(g, store_tag, store_length);
          end
        end

        if (dut.g_port[p].u_queue.ev_valid && dut.g_port[p].u_queue.ev_ready
            && dut.g_port[p].u_queue.ev_kind == KIND_EARLY_CELLS && group_watched[dut.g_port[p].u_queue.ev_flow])
          watch_uncommit(int'(dut.g_port[p].u_queue.ev_flow));

        // commands taken by the queue manager
        if (dut.g_port[p].u_queue.cmd_valid && dut.g_port[p].u_queue.cmd_ready) begin
          group_command_t command;
          command.port = p;
          command.flow = int'(dut.g_port[p].u_queue.cmd_flow);
          command.cycle = cycle;
          command.group = dut.g_port[p].u_queue.cmd_group;
          group_commands.push_back(command);
        end

        // grants and late drops
        if (dut.g_port[p].u_shaper.trace_grant) begin
          int g;
          g = global_flow(p, int'(dut.g_port[p].u_shaper.trace_grant_flow));
          if (group_watched[g]) watch_removed(g, 1, cycle, "grant", REMOVED_BY_GRANT);
        end
        if (dut.g_port[p].u_shaper.trace_late) begin
          int g;
          bit scan;
          g = global_flow(p, int'(dut.g_port[p].u_shaper.trace_late_flow));
          scan = widen_past(cycle, dut.g_port[p].u_shaper.trace_late_mask_cycle) != cycle - 1;
          if (group_watched[g])
            watch_removed(g, int'(dut.g_port[p].u_shaper.trace_late_count), cycle,
                          scan ? "scan drop" : "head-path drop", scan ? REMOVED_BY_SCAN : REMOVED_BY_HEAD_PATH);
        end

        // head reports
        if (dut.g_port[p].u_shaper.head_valid && dut.g_port[p].u_shaper.head_present) begin
          group_report_t report;
          int g;
          report.port = p;
          report.flow = int'(dut.g_port[p].u_shaper.head_flow);
          report.cycle = cycle;
          report.tag = int'(dut.g_port[p].u_shaper.head_tag);
          report.count = int'(dut.g_port[p].u_shaper.head_count);
          report.shortest = int'(dut.g_port[p].u_shaper.head_shortest);
          group_reports.push_back(report);
          g = global_flow(p, report.flow);
          if (group_watched[g])
            watch_report(g, cycle, report.tag, report.count, report.shortest,
                         int'(dut.g_port[p].u_shaper.head_length));
        end
      end
    end
  end

  // frames admitted to a flow from a cycle on
  function automatic int admitted_since(int g, longint from);
    int admitted = 0;
    foreach (decision_log[i])
      if (decision_log[i].cycle >= from && decision_log[i].flow == g && decision_log[i].result == PARSER_ADMITTED)
        admitted++;
    return admitted;
  endfunction

  typedef struct {
    longint from;
    int     late;
    int     sent;
    int     cells;
  } count_start_t;

  task automatic counts_start(int g, output count_start_t start);
    logic [31:0] value;
    start.from = now_cycle();
    read_flow_counter(g, KIND_LATE, value);
    start.late = int'(value);
    read_flow_counter(g, KIND_SENT, value);
    start.sent = int'(value);
    read_flow_counter(g, KIND_EARLY_CELLS, value);
    start.cells = int'(value);
  endtask

  // Each frame admitted since the start is counted once, as sent, as late or
  // for want of cells, and the traced drops carry exactly the late ones. The
  // bad input expects one late frame more.
  task automatic expect_counted_once(string what, int g, count_start_t start, int late, int sent);
    logic [31:0] value;
    int late_counted;
    int sent_counted;
    int cells_counted;
    int admitted = admitted_since(g, start.from);
    int traced = drop_log_frames(g / FLOWS_PER_PORT, g % FLOWS_PER_PORT, start.from, now_cycle());

    read_flow_counter(g, KIND_LATE, value);
    late_counted = int'(value) - start.late;
    read_flow_counter(g, KIND_SENT, value);
    sent_counted = int'(value) - start.sent;
    read_flow_counter(g, KIND_EARLY_CELLS, value);
    cells_counted = int'(value) - start.cells;
    late += int'(corrupt_expectation());
    note($sformatf("%s: %0d frames admitted, late counter +%0d, sent +%0d, early_cells +%0d, %0d frames in traced drops",
                   what, admitted, late_counted, sent_counted, cells_counted, traced));

    if (late_counted != late) fail($sformatf("%s: late counter +%0d, expected %0d", what, late_counted, late));
    if (sent_counted != sent) fail($sformatf("%s: sent counter +%0d, expected %0d", what, sent_counted, sent));
    if (traced != late) fail($sformatf("%s: %0d frames in traced late drops, expected %0d", what, traced, late));
    if (admitted != late + sent + cells_counted)
      fail($sformatf("%s: %0d frames admitted, %0d counted as late, sent or short of cells", what, admitted,
                     late + sent + cells_counted));
  endtask

  task automatic expect_reports_checked(int g, int minimum);
    note($sformatf("flow %0d: %0d head groups checked", g, watch_reports_checked[g]));
    if (watch_reports_checked[g] < minimum)
      fail($sformatf("flow %0d: %0d head groups checked, expected at least %0d", g, watch_reports_checked[g],
                     minimum));
  endtask
