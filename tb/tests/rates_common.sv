// Figures and pin monitors of the long rate tests

  localparam realtime LINK_BYTE_PS  = 1.0e6 / 600.0;
  localparam realtime LINE_BYTE_PS  = 8000.0;
  localparam real     BLOCK_SHARE   = 0.008;
  localparam real     UPLINK_WORDS_PER_S = 150.0e6;

  bit    rate_test;
  bit    rate_overload;
  real   rate_scale = 1.0;
  real   rate_expect = 1.0;
  int    rate_flows[$];

  // +RATE_SCALE shortens or lengthens the stimulus, and +RATE_EXPECT raises every
  // required rate by a factor. Both are there to show that the checks can fail.
  // A test takes its frame counts only after this has run.
  task automatic rate_settings();
    rate_test = 1;
    if ($value$plusargs("RATE_SCALE=%f", rate_scale)) ;
    if ($value$plusargs("RATE_EXPECT=%f", rate_expect)) ;
    if (rate_scale <= 0.0 || rate_expect <= 0.0)
      fail($sformatf("RATE_SCALE %0f and RATE_EXPECT %0f must be positive", rate_scale, rate_expect));
    note($sformatf("rate test: stimulus scale %0.3f, required rates times %0.3f", rate_scale, rate_expect));
  endtask

  function automatic int scaled(int count);
    int value = int'(real'(count) * rate_scale);
    return (value < 2) ? 2 : value;
  endfunction

  // one line per figure: RATE <test> <figure> <value> <unit> [min|max <limit> PASS|FAIL]
  function automatic void rate_figure(string figure, real value, string unit);
    $display("RATE %s %s %0.6g %s", test_name, figure, value, unit);
  endfunction

  function automatic void rate_count(string figure, longint value, string unit = "frames");
    $display("RATE %s %s %0d %s", test_name, figure, value, unit);
  endfunction

  function automatic void rate_at_least(string figure, real value, string unit, real required);
    bit passed = value >= required;
    $display("RATE %s %s %0.6g %s min %0.6g %s", test_name, figure, value, unit, required,
             passed ? "PASS" : "FAIL");
    if (!passed) fail($sformatf("%s is %0.6g %s, short of the %0.6g %s required", figure, value, unit,
                                required, unit));
  endfunction

  function automatic void rate_at_most(string figure, longint value, string unit, longint limit);
    bit passed = value <= limit;
    $display("RATE %s %s %0d %s max %0d %s", test_name, figure, value, unit, limit, passed ? "PASS" : "FAIL");
    if (!passed) fail($sformatf("%s is %0d %s, above the %0d allowed", figure, value, unit, limit));
  endfunction

  // Ingress pins. The frame lane is sampled in the middle of each byte time, half
  // a bit after the forwarded clock's edge, and every flag pulse of 64 bytes or
  // more counts as a frame.
  bit      ingress_watch;
  longint  ingress_frames;
  longint  ingress_bytes;
  longint  ingress_pulse;
  realtime ingress_first;
  realtime ingress_last_end;
  realtime ingress_pulse_start;

  realtime ingress_edge;

  always @(lvds_in_clk) begin
    if (ingress_watch) begin
      ingress_edge = $realtime;
      #(LINK_BYTE_PS / 2.0);
      if (lvds_in_frame === 1'b1) begin
        if (ingress_pulse == 0) ingress_pulse_start = ingress_edge;
        ingress_pulse++;
      end else if (ingress_pulse > 0) begin
        if (ingress_pulse >= 64) begin
          if (ingress_frames == 0) ingress_first = ingress_pulse_start;
          ingress_frames++;
          ingress_bytes += ingress_pulse;
          ingress_last_end = ingress_edge;
        end
        ingress_pulse = 0;
      end
    end
  end

  // Flow counters of the flows a rate test used, summed by kind, from the
  // harness's end-of-test read.
  function automatic longint flow_kind_total(int kind);
    longint total = 0;
    foreach (rate_flows[i]) total += longint'(counter_value[ADDR_FLOW_COUNT + 256 * kind + rate_flows[i]]);
    return total;
  endfunction

  string rate_kind_names[8] = '{"sent", "late", "early_horizon", "early_cells", "early_share",
                                "over_budget", "flush", "crc"};

  // Called by the harness after it has read the counters.
  task automatic rates_report();
    if (!rate_test || rate_flows.size() == 0) return;
    for (int kind = 0; kind < 8; kind++)
      rate_count($sformatf("counter_%s", rate_kind_names[kind]), flow_kind_total(kind));
    // Where the ports cannot drain the link, frames wait until they are late or
    // find no cells, and the model predicts each of those drops.
    for (int kind = 1; kind < 8; kind++)
      if (!rate_overload || !(kind inside {KIND_LATE, KIND_EARLY_CELLS, KIND_EARLY_SHARE}))
        rate_at_most($sformatf("dropped_%s", rate_kind_names[kind]), flow_kind_total(kind), "frames", 0);
  endtask

  // Line rate of one port over a run of frames, from the preamble and end times
  // that the PHY model took on TXD. Frames first to last are counted, and the run
  // ends at the start of the frame after the last one. The shaper books a frame's
  // exact wire time, 3 (L + 8) / 4 cycles, and the 9-cycle gap in quarter cycles,
  // so the required rate is that of 12-byte gaps throughout, whatever the lengths.
  task automatic port_line_rate(int port, int first, int last);
    egress_record frames[$];
    longint line_bytes = 0;
    longint frame_bytes = 0;
    longint planned_quarters = 0;
    int     gap_low = 1 << 30;
    int     gap_high = 0;
    int     gaps_long = 0;
    real    seconds;
    real    required;

    foreach (egress_all[i]) if (egress_all[i].port == port) frames.push_back(egress_all[i]);
    if (last + 1 >= frames.size() || first < 0 || last <= first) begin
      fail($sformatf("port %0d sent %0d frames, too few to measure frames %0d to %0d", port,
                     frames.size(), first, last));
      return;
    end

    for (int n = first; n <= last; n++) begin
      int length = frames[n].bytes.size();
      int gap;
      if (frames[n].tx_error) fail($sformatf("port %0d frame %0d sent with TX_ER", port, n));
      frame_bytes += longint'(length);
      line_bytes += longint'(8 + length + 12);
      planned_quarters += longint'(3 * (length + 8) + 4 * 9);
      gap = int'((frames[n + 1].first_preamble_cycle - frames[n].end_cycle) * CORE_PERIOD_PS / LINE_BYTE_PS);
      if (gap < gap_low) gap_low = gap;
      if (gap > gap_high) gap_high = gap;
      if (gap > 12) begin
        gaps_long++;
        if (gaps_long <= 4)
          note($sformatf("port %0d: gap of %0d bytes after frame %0d, which ended in cycle %0.1f", port, gap, n,
                         frames[n].end_cycle));
      end
    end
    seconds = (frames[last + 1].first_preamble_cycle - frames[first].first_preamble_cycle) * CORE_PERIOD_PS * 1.0e-12;
    required = real'(line_bytes) * 8.0 / (real'(planned_quarters) * CORE_PERIOD_PS / 4.0 * 1.0e-3) * (1.0 - 1.0e-9);

    rate_count($sformatf("port%0d_frames", port), longint'(last - first + 1));
    rate_figure($sformatf("port%0d_span", port), seconds * 1.0e6, "us");
    rate_figure($sformatf("port%0d_frame_rate", port), real'(frame_bytes) * 8.0 / seconds / 1.0e9, "Gb/s");
    rate_count($sformatf("port%0d_gap_min", port), longint'(gap_low), "bytes");
    rate_count($sformatf("port%0d_gap_max", port), longint'(gap_high), "bytes");
    rate_count($sformatf("port%0d_gaps_over_12", port), longint'(gaps_long), "gaps");
    rate_at_least($sformatf("port%0d_line_rate", port), real'(line_bytes) * 8.0 / seconds / 1.0e9, "Gb/s",
                  required * rate_expect);
  endtask

  // frames of a port whose preamble began before a core cycle
  function automatic int port_frames_before(int port, real cycle);
    int count = 0;
    foreach (egress_all[i])
      if (egress_all[i].port == port && egress_all[i].first_preamble_cycle < cycle) count++;
    return count;
  endfunction
