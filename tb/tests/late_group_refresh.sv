// late_group_refresh: commits that close a flow's tail group during the refresh after a group drop

  typedef struct {
    int port;
    int flow;
    int close;
    int commits;
    int eaxc;
    int run_lengths[4];
    int tail_lengths[2];
    int new_lengths[2];
  } refresh_lane_t;

  typedef struct {
    longint command;
    longint report;
    int     stores[2];
    int     urgent;
  } refresh_result_t;

  // walker reads that take the link port ahead of the refresh
  longint refresh_urgent_log[NUM_PORTS][$];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_refresh_walker
    always @(posedge core_clk)
      if (cycle_zero_known && dut.g_port[p].u_queue.walk_grant && dut.g_port[p].u_queue.walk_urgent)
        refresh_urgent_log[p].push_back(now_cycle());
  end

  function automatic longint refresh_store(refresh_lane_t lane, int tag, longint first, longint last, int skip);
    foreach (group_stores[i])
      if (group_stores[i].port == lane.port && group_stores[i].flow == lane.flow && group_stores[i].tag == tag
          && group_stores[i].cycle >= first && group_stores[i].cycle < last) begin
        if (skip == 0) return group_stores[i].cycle;
        skip--;
      end
    return -1;
  endfunction

  task automatic test_late_group_refresh();
    localparam int ADVANCE = 1;
    localparam int ITERATIONS = 30;
    localparam int FILL_FRAMES = 384;
    localparam int FILL_FLOW = 9;
    localparam int BLOCK_FRAMES = 376;
    localparam int BLOCK_FLOW = 6;
    localparam int BLOCK_EAXC = 16'h0E26;
    refresh_lane_t lanes[2];
    refresh_result_t results[2][$];
    count_start_t starts[2];
    int command_offset[2];
    real last_byte[2];
    int store_latency = 38;
    int sent = 0;
    int s;

    // Both runs rise or stay level, so each is one ordered group behind its
    // head frame and the refresh after its group drop reaches the tail group.
    lanes[0] = '{port: 0, flow: 4, close: 600, commits: 1, eaxc: 16'h0E04, run_lengths: '{64, 72, 80, 96},
                 tail_lengths: '{64, 100}, new_lengths: '{64, 0}};
    lanes[1] = '{port: 1, flow: 4, close: 760, commits: 2, eaxc: 16'h0E24, run_lengths: '{64, 64, 64, 64},
                 tail_lengths: '{64, 64}, new_lengths: '{72, 72}};
    foreach (lanes[k]) command_offset[k] = lanes[k].close - 58;

    wait_core_ready();
    foreach (lanes[k]) begin
      configure_flow(lanes[k].port, lanes[k].flow, ADVANCE, 4, 0, lanes[k].close, 100, 100, 8000, lanes[k].eaxc,
                     PLANE_USER);
      configure_flow(lanes[k].port, FILL_FLOW, ADVANCE, 4, 0, 700, 2000, 2000, 65535, lanes[k].eaxc + 5,
                     PLANE_USER);
    end
    configure_flow(1, BLOCK_FLOW, ADVANCE, 63, 0, 700, 0, 64, 65535, BLOCK_EAXC, PLANE_USER);
    start_card(3);

    // Every cell of both ports is used once by frames that are late at the
    // head, so that later frames take the cells that the walker brings back
    // from the free chain rather than cells never used.
    while (sent < FILL_FRAMES) begin
      wait_boundaries(1);
      s = current_symbol();
      repeat (36) begin
        if (sent == FILL_FRAMES) break;
        foreach (lanes[k]) send_frame(ecpri_frame(lanes[k].eaxc + 5, PLANE_USER, s, 64, 20000 + 1000 * k + sent));
        sent++;
      end
    end
    wait_source_idle();
    wait_boundaries(2);

    // Port 1 is then filled until 16 cells are free, with frames held for 62
    // symbols. An iteration's frames fit in those, and the spare queue runs
    // short when the frames of S + 2 are stored, so the walker takes the link
    // port ahead of the refresh until the held frames leave.
    s = current_symbol();
    for (int i = 0; i < BLOCK_FRAMES; i++) send_frame(ecpri_frame(BLOCK_EAXC, PLANE_USER, s + 62, 64, 30000 + i));
    wait_source_idle();
    wait_boundaries(1);

    foreach (lanes[k]) begin
      expected_total[global_flow(lanes[k].port, FILL_FLOW)] = FILL_FRAMES;
      group_watched[global_flow(lanes[k].port, lanes[k].flow)] = 1;
      counts_start(global_flow(lanes[k].port, lanes[k].flow), starts[k]);
    end
    expected_total[global_flow(1, BLOCK_FLOW)] = BLOCK_FRAMES;

    // Port 0 moves its frame of S + 2 one cycle each iteration and port 1
    // its pair two cycles, twice over.
    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      int offsets[2];
      longint boundary;

      offsets[0] = -12 + iteration;
      offsets[1] = -10 + 2 * (iteration % 15);

      // head frame, the run of S and the tail group of S + 1
      wait_boundaries(1);
      s = current_symbol();
      foreach (lanes[k]) begin
        int seed = 100 * iteration + 10 * k;
        send_frame(ecpri_frame(lanes[k].eaxc, PLANE_USER, s + 2, 64, seed));
        for (int i = 0; i < 4; i++)
          send_frame(ecpri_frame(lanes[k].eaxc, PLANE_USER, s + 2, lanes[k].run_lengths[i], seed + 1 + i));
        for (int i = 0; i < 2; i++)
          send_frame(ecpri_frame(lanes[k].eaxc, PLANE_USER, s + 3, lanes[k].tail_lengths[i], seed + 5 + i));
      end

      // frames of S + 2 around the group drop of the run
      wait_boundaries(1);
      boundary = boundary_log[boundary_log.size() - 1].cycle;
      foreach (lanes[k]) begin
        lvds_burst burst = new();
        int seed = 100 * iteration + 10 * k;
        last_byte[k] = real'(boundary + command_offset[k] + offsets[k] - store_latency);
        for (int n = 0; n < lanes[k].commits; n++)
          burst.add_pulse(ecpri_frame(lanes[k].eaxc, PLANE_USER, s + 4, lanes[k].new_lengths[n], seed + 7 + n));
        burst.start_time = cycle_zero_time + last_byte[k] * CORE_PERIOD_PS
                           - real'(lanes[k].new_lengths[0] - 1) * u_lvds_source.bit_period;
        u_lvds_source.send(burst);
      end
      wait_cycles(900);

      foreach (lanes[k]) begin
        refresh_result_t result;
        result.command = -1;
        result.report = -1;
        result.urgent = 0;
        foreach (group_commands[i])
          if (group_commands[i].port == lanes[k].port && group_commands[i].flow == lanes[k].flow
              && group_commands[i].group && group_commands[i].cycle > boundary && result.command < 0)
            result.command = group_commands[i].cycle;
        foreach (group_reports[i])
          if (group_reports[i].port == lanes[k].port && group_reports[i].flow == lanes[k].flow
              && group_reports[i].cycle > result.command && result.report < 0)
            result.report = group_reports[i].cycle;
        if (result.command < 0 || result.report < 0) begin
          fail($sformatf("port %0d iteration %0d: no group drop of the run followed by a head report",
                         lanes[k].port, iteration));
          continue;
        end
        foreach (refresh_urgent_log[lanes[k].port][i])
          if (refresh_urgent_log[lanes[k].port][i] >= result.command
              && refresh_urgent_log[lanes[k].port][i] < result.report)
            result.urgent++;
        result.stores = '{-1000, -1000};
        for (int n = 0; n < lanes[k].commits; n++)
          result.stores[n] = int'(refresh_store(lanes[k], (s + 4) % 256, boundary, boundary + 900, n)
                                  - result.command);
        note($sformatf("port %0d iteration %0d: group drop at +%0d, next head %0d cycles later, S + 2 stored at %0d%s, %0d urgent walker reads",
                       lanes[k].port, iteration, result.command - boundary, result.report - result.command,
                       result.stores[0], lanes[k].commits == 2 ? $sformatf(" and %0d", result.stores[1]) : "",
                       result.urgent));
        results[k].push_back(result);
      end

      // The first iteration places the rest from its own group drops and
      // store delay.
      if (iteration == 0 && results[0].size() == 1 && results[1].size() == 1) begin
        longint store = refresh_store(lanes[0], (s + 4) % 256, boundary, boundary + 900, 0);
        foreach (lanes[k]) command_offset[k] = int'(results[k][0].command - boundary);
        if (store >= 0) store_latency = int'(real'(store) - last_byte[0]);
        note($sformatf("group drop at +%0d and +%0d, frame stored %0d cycles after its last byte", command_offset[0],
                       command_offset[1], store_latency));
      end

      // tail group sent or dropped, then the frames of S + 2
      wait_boundaries(1);
      wait_cycles(780);
    end
    wait_boundaries(2);

    // A commit counts as landing in the refresh when its frame was stored at
    // most six cycles before the group drop command and before the next head
    // report.
    foreach (lanes[k]) begin
      int hits = 0;
      int stretched = 0;
      int urgent = 0;
      int shortest_refresh = 1000;
      int longest_refresh = 0;
      foreach (results[k][n]) begin
        int refresh = int'(results[k][n].report - results[k][n].command);
        bit hit = 0;
        for (int i = 0; i < lanes[k].commits; i++)
          if (results[k][n].stores[i] >= -6 && results[k][n].stores[i] <= refresh) hit = 1;
        if (hit) hits++;
        if (hit && refresh > 12) stretched++;
        if (hit && results[k][n].urgent > 0) urgent++;
        if (refresh < shortest_refresh) shortest_refresh = refresh;
        if (refresh > longest_refresh) longest_refresh = refresh;
      end
      note($sformatf("port %0d, %0d commit(s) of S + 2: %0d of %0d iterations stored in the refresh, refresh %0d to %0d cycles, longer than 12 in %0d of them, urgent walker reads in %0d",
                     lanes[k].port, lanes[k].commits, hits, results[k].size(), shortest_refresh, longest_refresh,
                     stretched, urgent));
      if (hits < 8 + (corrupt_expectation() ? ITERATIONS : 0))
        fail($sformatf("port %0d: %0d iterations stored a frame in the refresh, expected at least 8", lanes[k].port,
                       hits));
      if (lanes[k].commits == 2 && urgent < 3 + (corrupt_expectation() ? ITERATIONS : 0))
        fail($sformatf("port %0d: urgent walker reads in the refresh of %0d iterations, expected at least 3",
                       lanes[k].port, urgent));
    end

    foreach (lanes[k]) begin
      int g = global_flow(lanes[k].port, lanes[k].flow);
      logic [31:0] cells;
      read_flow_counter(g, KIND_EARLY_CELLS, cells);
      expect_counted_once($sformatf("port %0d", lanes[k].port), g, starts[k],
                          ITERATIONS * (4 + lanes[k].commits) - (int'(cells) - starts[k].cells), ITERATIONS * 3);
      expect_reports_checked(g, ITERATIONS * 5);
      expected_total[g] = ITERATIONS * (7 + lanes[k].commits);
    end
    expect_no_errored_frames();
  endtask
