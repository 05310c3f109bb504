// t2_late_latency: an on-time frame behind six late frames of its own flow, checked against 187 cycles

  task automatic test_t2_late_latency();
    localparam int LIMIT = 187;
    localparam int PORT = 4;
    localparam int FLOW = 5;
    localparam int EAXC = 16'h0D45;
    localparam int LATE_FRAMES = 6;
    int offsets[3] = '{0, 60, 120};
    int g = global_flow(PORT, FLOW);
    int frames = 0;
    real worst = 0.0;

    wait_core_ready();

    // With A = 1 and C = 700, the window of the current symbol closed before
    // this period began, and the window of the next one is open.
    configure_flow(PORT, FLOW, 1, 4, 0, 700, 2000, 2000, 8000, EAXC, PLANE_USER);
    start_card(3);
    watch_ingress_ends();

    foreach (offsets[k]) begin
      int s;
      int count_before = egress_count(PORT);
      int ends_before;
      byte_queue_t on_time;
      egress_record record;
      real latency;
      string what = $sformatf("%0d cycles after the boundary", offsets[k]);

      // Six late frames and F go back to back, one every 10 cycles. Each is
      // queued on its own, so the model gets each frame's own last byte.
      wait_boundaries(1);
      wait_cycles(2 + offsets[k]);
      s = current_symbol();
      ends_before = ingress_end_log.size();
      for (int i = 0; i < LATE_FRAMES; i++) send_frame(ecpri_frame(EAXC, PLANE_USER, s, 64, 10 * k + i));
      on_time = ecpri_frame(EAXC, PLANE_USER, s + 1, 64, 10 * k + 9);
      send_frame(on_time);
      frames += LATE_FRAMES + 1;

      for (int wait_count = 0; wait_count < 3 && egress_count(PORT) == count_before; wait_count++)
        wait_boundaries(1);
      wait_cycles(8);
      if (egress_count(PORT) != count_before + 1) begin
        fail($sformatf("%s: %0d frames left instead of one", what, egress_count(PORT) - count_before));
        continue;
      end
      if (ingress_end_log.size() != ends_before + LATE_FRAMES + 1) begin
        fail($sformatf("%s: %0d frame ends seen on the LVDS frame lane", what, ingress_end_log.size() - ends_before));
        continue;
      end
      expect_sent(PORT, on_time, what);
      record = egress_at(PORT, count_before);
      latency = record.first_data_cycle - ingress_end_log[ingress_end_log.size() - 1];
      if (latency > worst) worst = latency;
      note($sformatf("latency %0.1f cycles behind %0d late frames, %s", latency, LATE_FRAMES, what));
      if (latency > real'(LIMIT))
        fail($sformatf("%s: latency %0.1f cycles behind %0d late frames, above %0d", what, latency, LATE_FRAMES,
                       LIMIT));
      wait_boundaries(1);
    end

    note($sformatf("worst latency %0.1f cycles", worst));
    expect_flow_counter(g, KIND_SENT, $size(offsets));
    expect_flow_counter(g, KIND_LATE, $size(offsets) * LATE_FRAMES);
    expected_total[g] = frames;
    expect_no_errored_frames();
  endtask
