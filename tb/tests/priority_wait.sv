// priority_wait: the longest wait of a class-1 head, reported just after a mask-stage cycle that granted a maximum frame

  localparam int WAIT_PORT = 2;
  localparam int WAIT_CONTROL_FLOW = 2;
  localparam int WAIT_BUSY_FLOW = 0;
  localparam int WAIT_BEHIND_FLOW = 1;
  localparam int WAIT_OPEN = 100;
  localparam int WAIT_BUSY_CLOSE = 1400;
  localparam int WAIT_BEHIND_CLOSE = 1550;
  localparam int WAIT_CONTROL_CLOSE = 1650;
  localparam longint WAIT_BOUND = 1195;
  localparam longint WAIT_SCAN_LAG = 10;
  // A 65-byte frame from an idle port frees the wire 88 cycles after its
  // mask-stage cycle m, so the 1,518-byte frame behind it is granted in m + 56
  // and starts in m + 88, as late as G + D allows.
  localparam longint WAIT_FIRST_TO_LONG = 56;
  localparam longint WAIT_LONG_START = 32;

  longint wait_head_cycle = -1;

  // head report of the class-1 flow as the shaper takes it
  always @(posedge core_clk)
    if (cycle_zero_known && dut.g_port[WAIT_PORT].u_shaper.head_valid &&
        dut.g_port[WAIT_PORT].u_shaper.head_present &&
        int'(dut.g_port[WAIT_PORT].u_shaper.head_flow) == WAIT_CONTROL_FLOW)
      wait_head_cycle = now_cycle();

  // the long frame's flow, the class-0 flow behind it and the class-1 flow
  task automatic configure_wait_flows();
    configure_flow(WAIT_PORT, WAIT_BUSY_FLOW, 1, 4, WAIT_OPEN, WAIT_BUSY_CLOSE, 3000, 3000, 8000,
                   priority_eaxc(WAIT_PORT, WAIT_BUSY_FLOW), PLANE_USER);
    configure_flow(WAIT_PORT, WAIT_BEHIND_FLOW, 1, 4, WAIT_OPEN, WAIT_BEHIND_CLOSE, 3000, 3000, 8000,
                   priority_eaxc(WAIT_PORT, WAIT_BEHIND_FLOW), PLANE_USER);
    configure_flow(WAIT_PORT, WAIT_CONTROL_FLOW, 1, 4, WAIT_OPEN, WAIT_CONTROL_CLOSE, 3000, 3000, 8000,
                   priority_eaxc(WAIT_PORT, WAIT_CONTROL_FLOW), PLANE_CONTROL);
  endtask

  task automatic test_priority_wait();
    localparam int ATTEMPTS = 8;
    int   busy_g = global_flow(WAIT_PORT, WAIT_BUSY_FLOW);
    int   behind_g = global_flow(WAIT_PORT, WAIT_BEHIND_FLOW);
    int   control_g = global_flow(WAIT_PORT, WAIT_CONTROL_FLOW);
    // send time to head report: the 64 bytes on the link and the first three
    // steps of the latency budget as measured, corrected after each miss
    real  report_delay = 52.0;
    bit   measured = 0;
    bit   edge_seen = 0;
    int   attempts = 0;

    wait_core_ready();
    configure_wait_flows();
    set_class(WAIT_PORT, WAIT_CONTROL_FLOW, 1);
    start_card(3);

    for (int attempt = 0; attempt < ATTEMPTS && !(measured && edge_seen); attempt++) begin
      int s;
      longint boundary_cycle;
      longint first_mask;
      longint long_mask;
      longint target;
      longint head;
      realtime send_time;
      int grants_before;
      longint granted_mask[int];
      longint granted_start[int];
      byte_queue_t first, long_frame, behind, control;
      int control_index;
      int behind_index;
      int long_index;

      // The class-0 frames are queued in the symbol before their window.
      wait_boundaries(1);
      s = current_symbol();
      first = ecpri_frame(priority_eaxc(WAIT_PORT, WAIT_BUSY_FLOW), PLANE_USER, s + 2, 65, 4 * attempt);
      long_frame = ecpri_frame(priority_eaxc(WAIT_PORT, WAIT_BUSY_FLOW), PLANE_USER, s + 2, 1518, 4 * attempt + 1);
      behind = ecpri_frame(priority_eaxc(WAIT_PORT, WAIT_BEHIND_FLOW), PLANE_USER, s + 2, 64, 4 * attempt + 2);
      control = ecpri_frame(priority_eaxc(WAIT_PORT, WAIT_CONTROL_FLOW), PLANE_CONTROL, s + 2, 64, 4 * attempt + 3);
      send_frame(first);
      send_frame(long_frame);
      send_frame(behind);
      attempts++;
      @(boundary_event);
      boundary_cycle = boundary_log[boundary_log.size() - 1].cycle;
      grants_before = grant_log.size();

      // The class-1 head is aimed at the cycle after the last one that the scan
      // of the long frame's mask-stage cycle sees, and once that is measured, at
      // that last cycle.
      first_mask = next_mask_cycle(boundary_cycle + WAIT_OPEN);
      long_mask = first_mask + WAIT_FIRST_TO_LONG;
      target = long_mask - WAIT_SCAN_LAG + (measured ? 0 : 1);
      send_time = cycle_zero_time + (real'(target) - report_delay) * CORE_PERIOD_PS;
      wait_head_cycle = -1;
      send_frame_at(control, send_time);

      wait_cycles(int'(boundary_cycle + WAIT_OPEN + 1500 - now_cycle()));
      head = wait_head_cycle;
      for (int i = grants_before; i < grant_log.size(); i++)
        if (grant_log[i].port == WAIT_PORT) begin
          granted_mask[grant_log[i].flow] = grant_log[i].mask_cycle;
          granted_start[grant_log[i].flow] = grant_log[i].start;
        end
      control_index = find_egress(WAIT_PORT, control);
      behind_index = find_egress(WAIT_PORT, behind);
      long_index = find_egress(WAIT_PORT, long_frame);
      note($sformatf("attempt %0d: boundary %0d, long frame's m %0d, class-1 head aimed at %0d, reported in %0d",
                     attempt, boundary_cycle, long_mask, target, head));

      if (head < 0 || control_index < 0) begin
        fail($sformatf("attempt %0d: the class-1 frame was not reported or did not leave", attempt));
        break;
      end

      // A head that the scan of the long frame's cycle saw takes that cycle,
      // because it has the higher class. The class-0 frames may then miss their
      // windows.
      if (head <= long_mask - WAIT_SCAN_LAG &&
          (!granted_mask.exists(WAIT_CONTROL_FLOW) || granted_mask[WAIT_CONTROL_FLOW] > long_mask))
        fail($sformatf("attempt %0d: class-1 head reported in m - %0d was not granted by m %0d", attempt,
                       long_mask - head, long_mask));
      if (head == long_mask - WAIT_SCAN_LAG) edge_seen = 1;

      // whatever the placement, class 1 goes before the earlier deadline of flow 1
      if (behind_index >= 0 && behind_index < control_index)
        fail($sformatf("attempt %0d: flow %0d (class 0) left before the class-1 frame", attempt, WAIT_BEHIND_FLOW));

      if (!measured && head == long_mask - WAIT_SCAN_LAG + 1 && granted_mask.exists(WAIT_BUSY_FLOW) && granted_mask[WAIT_BUSY_FLOW] == long_mask &&
          granted_start[WAIT_BUSY_FLOW] == long_mask + WAIT_LONG_START && long_index >= 0 && long_index < control_index) begin
        egress_record record = egress_at(WAIT_PORT, control_index);
        real wait_cycles_measured = record.first_preamble_cycle - real'(head);
        longint planned = granted_start[WAIT_CONTROL_FLOW] - head;
        measured = 1;
        if (behind_index < 0) fail($sformatf("flow %0d frame behind the class-1 frame did not leave", WAIT_BEHIND_FLOW));
        note($sformatf("PRIORITY WAIT %0.2f cycles (%0.3f us) from the head report in cycle %0d to the first preamble byte on TXD, start planned %0d cycles after it, bound %0d",
                       wait_cycles_measured, wait_cycles_measured * CORE_PERIOD_PS * 1.0e-6, head, planned, WAIT_BOUND));
        if (wait_cycles_measured > real'(WAIT_BOUND))
          fail($sformatf("class-1 frame waited %0.2f cycles from its head report, above %0d",
                         wait_cycles_measured, WAIT_BOUND));
      end
      report_delay = report_delay + real'(head - target);
    end

    if (!measured) fail($sformatf("the worst case was not placed in %0d attempts", ATTEMPTS));
    if (!edge_seen)
      fail($sformatf("no class-1 head was reported in m - %0d of the long frame in %0d attempts", WAIT_SCAN_LAG, ATTEMPTS));
    expect_no_errored_frames();
    expected_total[busy_g] = 2 * attempts;
    expected_total[behind_g] = attempts;
    expected_total[control_g] = attempts;
    expect_flow_counter(control_g, KIND_SENT, attempts);
  endtask
