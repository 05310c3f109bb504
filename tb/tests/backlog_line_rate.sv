// backlog_line_rate: backlogs of 67-byte and of mixed frames on their ports, 12-byte gaps throughout

  // Gaps between a port's frames as the PHY saw them, from the end of one frame to
  // the first preamble byte of the next. Every gap of the backlog must be 12 bytes.
  task automatic backlog_gaps(int port, int frames, string what);
    egress_record sent[$];
    int     gap_low = 1 << 30;
    int     gap_high = 0;
    int     gaps_off = 0;
    longint line_bytes = 0;
    real    span_ns;

    foreach (egress_all[i]) if (egress_all[i].port == port) sent.push_back(egress_all[i]);
    if (sent.size() < frames) begin
      fail($sformatf("%s: port %0d sent %0d frames of %0d", what, port, sent.size(), frames));
      return;
    end

    for (int n = 1; n < frames; n++) begin
      int gap = int'((sent[n].first_preamble_cycle - sent[n - 1].end_cycle) * CORE_PERIOD_PS / LINE_BYTE_PS);
      line_bytes += longint'(8 + sent[n - 1].bytes.size() + 12);
      if (gap < gap_low) gap_low = gap;
      if (gap > gap_high) gap_high = gap;
      if (gap != 12) begin
        gaps_off++;
        if (gaps_off <= 6)
          note($sformatf("%s: gap of %0d bytes after frame %0d (%0d bytes), which ended in cycle %0.2f", what, gap,
                         n - 1, sent[n - 1].bytes.size(), sent[n - 1].end_cycle));
      end
    end

    span_ns = (sent[frames - 1].first_preamble_cycle - sent[0].first_preamble_cycle) * CORE_PERIOD_PS * 1.0e-3;
    note($sformatf("BACKLOG %s: port %0d, %0d frames, gaps %0d to %0d bytes, %0d of %0d not 12, %0.2f ns a frame, line rate %0.6f Gb/s",
                   what, port, frames, gap_low, gap_high, gaps_off, frames - 1, span_ns / real'(frames - 1),
                   real'(line_bytes) * 8.0 / span_ns));
    if (gaps_off != 0)
      fail($sformatf("%s: %0d of %0d gaps on port %0d are not 12 bytes (%0d to %0d)", what, gaps_off, frames - 1,
                     port, gap_low, gap_high));
  endtask

  // the last frame of a run must have left the pins by its window's close
  task automatic backlog_inside(int port, byte_queue_t bytes, longint close_cycle, string what);
    int index = find_egress(port, bytes);
    egress_record record;
    if (index < 0) return;
    record = egress_at(port, index);
    if (record.end_cycle > real'(close_cycle))
      fail($sformatf("%s: ends in cycle %0.2f, after the close in %0d", what, record.end_cycle, close_cycle));
  endtask

  task automatic test_backlog_line_rate();
    localparam int ADVANCE = 2;
    localparam int CLOSE = 6687;
    localparam int SHORT_PORT = 1;
    localparam int MIXED_PORT = 6;
    localparam int FLOW = 0;
    localparam int SHORT_EAXC = 16'h0E01;
    localparam int MIXED_EAXC = 16'h0E06;
    localparam int SHORT_LENGTH = 67;
    localparam int SHORT_FRAMES = 80;

    // Every L mod 4 follows every other. The first run takes 4,309 cycles of
    // wire, more than a period, so the second run's window is open when it
    // reaches the head, and both end some 2,000 cycles inside their windows.
    int first_run[22] = '{72, 64, 104, 68, 1517, 276, 66, 75, 64, 90, 65, 413, 72, 73, 212, 88, 169, 67,
                          89, 73, 70, 1518};
    int second_run[13] = '{148, 148, 94, 210, 72, 67, 1516, 71, 1515, 422, 64, 75, 362};
    int short_g = global_flow(SHORT_PORT, FLOW);
    int mixed_g = global_flow(MIXED_PORT, FLOW);
    byte_queue_t short_frames[$];
    byte_queue_t mixed_frames[$];
    int s;
    int mark;
    longint opening;

    wait_core_ready();
    configure_flow(SHORT_PORT, FLOW, ADVANCE, 8, 0, CLOSE, 60000, 60000, 65535, SHORT_EAXC, PLANE_USER);
    configure_flow(MIXED_PORT, FLOW, ADVANCE, 8, 0, CLOSE, 60000, 60000, 65535, MIXED_EAXC, PLANE_USER);
    start_card(1);

    // Both backlogs for S = s + 3, whose window opens at the next boundary, and
    // the second mixed run for S + 1. The link takes about 26 us for them all.
    wait_boundaries(1);
    s = current_symbol();
    mark = boundary_log.size();
    for (int n = 0; n < SHORT_FRAMES; n++) begin
      short_frames.push_back(ecpri_frame(SHORT_EAXC, PLANE_USER, s + ADVANCE + 1, SHORT_LENGTH, n));
      send_frame(short_frames[$]);
    end
    foreach (first_run[n]) begin
      mixed_frames.push_back(ecpri_frame(MIXED_EAXC, PLANE_USER, s + ADVANCE + 1, first_run[n], 100 + n));
      send_frame(mixed_frames[$]);
    end
    foreach (second_run[n]) begin
      mixed_frames.push_back(ecpri_frame(MIXED_EAXC, PLANE_USER, s + ADVANCE + 2, second_run[n], 200 + n));
      send_frame(mixed_frames[$]);
    end
    wait_source_idle();
    wait_cycles(64);
    if (boundary_log.size() != mark)
      fail($sformatf("stimulus: the window of symbol %0d opened before its frames were committed", s + ADVANCE + 1));

    // The mixed backlog ends about 8,100 cycles after the opening, in the third
    // period after it.
    wait_boundaries(1);
    opening = boundary_log[mark].cycle;
    while ((egress_count(SHORT_PORT) < SHORT_FRAMES || egress_count(MIXED_PORT) < mixed_frames.size())
           && boundary_log.size() < mark + 5)
      wait_us(1.0);
    wait_drained(5.0);
    note($sformatf("windows of symbols %0d and %0d open in cycles %0d and %0d", s + ADVANCE + 1, s + ADVANCE + 2,
                   opening, boundary_log[mark + 1].cycle));

    // frames, order and windows
    expect_egress_count(SHORT_PORT, SHORT_FRAMES);
    expect_egress_count(MIXED_PORT, mixed_frames.size());
    expect_all_sent(SHORT_PORT, short_frames, "67-byte frame");
    expect_all_sent(MIXED_PORT, mixed_frames, "mixed frame");
    expect_order(SHORT_PORT, short_frames, "67-byte frame");
    expect_order(MIXED_PORT, mixed_frames, "mixed frame");
    backlog_inside(SHORT_PORT, short_frames[$], opening + CLOSE, "last 67-byte frame");
    backlog_inside(MIXED_PORT, mixed_frames[$size(first_run) - 1], opening + CLOSE, "last frame of the first mixed run");
    backlog_inside(MIXED_PORT, mixed_frames[$], boundary_log[mark + 1].cycle + CLOSE, "last mixed frame");
    expect_no_errored_frames();

    // gaps on the pins
    backlog_gaps(SHORT_PORT, SHORT_FRAMES, "67-byte backlog");
    backlog_gaps(MIXED_PORT, mixed_frames.size(), "mixed backlog");

    expect_flow_counter(short_g, KIND_SENT, SHORT_FRAMES);
    expect_flow_counter(mixed_g, KIND_SENT, mixed_frames.size());
    expected_total[short_g] = SHORT_FRAMES;
    expected_total[mixed_g] = mixed_frames.size();
  endtask
