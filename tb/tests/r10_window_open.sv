// r10_window_open: a window that opens while a decision is in the shaper's pipeline

  task automatic test_r10_window_open();
    localparam int EAXC_EARLY = 16'h0A00;
    localparam int EAXC_LATE = 16'h0A01;

    wait_core_ready();
    configure_flow(3, 0, 1, 2, 0, 1600, 2000, 3000, 8000, EAXC_EARLY, PLANE_USER);
    configure_flow(3, 1, 1, 2, 1, 700, 2000, 3000, 8000, EAXC_LATE, PLANE_USER);
    start_card(3);

    // Flow 0 is eligible from its entry write on. Flow 1 has the earlier
    // deadline and opens a few cycles later, stepped one cycle a round across
    // two scans of eight cycles.
    for (int open_offset = 1; open_offset <= 16; open_offset++) begin
      int s;
      byte_queue_t wide;
      byte_queue_t narrow;
      longint boundary_cycle;

      configure_flow(3, 1, 1, 2, open_offset, 700, 2000, 3000, 8000, EAXC_LATE, PLANE_USER);
      wait_boundaries(1);
      s = current_symbol();
      wide = ecpri_frame(EAXC_EARLY, PLANE_USER, s + 2, 64, 2 * open_offset);
      narrow = ecpri_frame(EAXC_LATE, PLANE_USER, s + 2, 64, 2 * open_offset + 1);
      send_frame(wide);
      send_frame(narrow);
      @(boundary_event);
      boundary_cycle = boundary_log[boundary_log.size() - 1].cycle;
      wait_boundaries(1);

      expect_sent(3, wide, $sformatf("round %0d wide-window frame", open_offset));
      expect_sent(3, narrow, $sformatf("round %0d narrow-window frame", open_offset));

      // Flow 1's entry is written in cycle 3 after the boundary, and a scan
      // sees the state ten cycles before its mask-stage cycle, so any mask
      // stage from cycle 13 and the opening on must pick flow 1.
      begin
        int wide_grant = -1;
        int narrow_grant = -1;
        int opened = (open_offset > 13) ? open_offset : 13;
        foreach (grant_log[i]) begin
          if (grant_log[i].port != 3 || grant_log[i].cycle <= boundary_cycle) continue;
          if (grant_log[i].flow == 0 && wide_grant < 0) wide_grant = i;
          if (grant_log[i].flow == 1 && narrow_grant < 0) narrow_grant = i;
        end
        if (wide_grant >= 0 && narrow_grant > wide_grant &&
            grant_log[wide_grant].mask_cycle >= boundary_cycle + opened)
          fail($sformatf("round %0d: flow 0 granted from mask cycle %0d after the boundary, when flow 1 was open",
                         open_offset, grant_log[wide_grant].mask_cycle - boundary_cycle));
      end
    end

    expect_flow_counter(global_flow(3, 0), KIND_SENT, 16);
    expect_flow_counter(global_flow(3, 1), KIND_SENT, 16);
    expect_flow_counter(global_flow(3, 0), KIND_LATE, 0);
    expect_flow_counter(global_flow(3, 1), KIND_LATE, 0);
  endtask
