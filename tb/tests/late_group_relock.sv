// late_group_relock: a frame whose entry is not written yet after relock is not dropped with the group ahead of it

  task automatic test_late_group_relock();
    localparam int PORT = 5;
    localparam int FLOW = 3;
    localparam int EAXC = 16'h0EA3;
    int g = global_flow(PORT, FLOW);
    int b;
    int before_rewrite = 0;
    int after_rewrite = 0;
    int q_frames = 3 + int'(corrupt_expectation());
    longint relock_cycle;
    longint resume_cycle;
    longint rewrite_cycle = -1;
    longint p_stored = -1;
    count_start_t start;
    byte_queue_t r;
    byte_queue_t q[3];
    byte_queue_t p;

    // A = 1, the window opens 300 cycles after the boundary and closes at 500,
    // and the credit covers one 64-byte frame a period.
    wait_core_ready();
    configure_flow(PORT, FLOW, 1, 4, 300, 500, 64, 64, 8000, EAXC, PLANE_USER);
    start_card(3);
    group_watched[g] = 1;
    counts_start(g, start);

    // link lost for 20 us and retrained
    u_lvds_source.stop_clock();
    wait_us(20.0);
    u_lvds_source.start_clock(400.0e6);
    while (!link_up_seen) wait_cycles(16);
    relock_cycle = link_change_log[link_change_log.size() - 1];
    u_lvds_source.retrain(0);

    // At the first boundary B after relock only the entries of B + 1 are
    // written. R and Q are for B + 1 and P for B (d = -1), whose entry
    // stays invalid until the next boundary.
    @(boundary_event);
    resume_cycle = boundary_log[boundary_log.size() - 1].cycle;
    b = current_symbol();
    if (boundary_log[boundary_log.size() - 2].cycle > relock_cycle)
      fail("more than one boundary between relock and the frames");
    note($sformatf("first boundary %0d cycles after relock", resume_cycle - relock_cycle));
    r = ecpri_frame(EAXC, PLANE_USER, b + 1, 64, 1);
    send_frame(r);
    foreach (q[i]) begin
      q[i] = ecpri_frame(EAXC, PLANE_USER, b + 1, 64, 2 + i);
      send_frame(q[i]);
    end
    p = ecpri_frame(EAXC, PLANE_USER, b, 64, 5);
    send_frame(p);
    wait_boundaries(3);

    foreach (boundary_log[i])
      if (boundary_log[i].symbol == b + 1) rewrite_cycle = boundary_log[i].cycle + FLOW + 2;
    foreach (group_stores[i])
      if (global_flow(group_stores[i].port, group_stores[i].flow) == g && group_stores[i].tag == b % 256)
        p_stored = group_stores[i].cycle;
    if (p_stored < 0) fail("P not stored");

    // Only the Q frames go before the entry of P's parity is written at
    // B + 1, and P goes alone after it.
    foreach (drop_log[PORT][i])
      if (drop_log[PORT][i].flow == FLOW) begin
        drop_record_t drop = drop_log[PORT][i];
        note($sformatf("%s drop of %0d frames %0d cycles after B", drop.scan ? "scan" : "head-path", drop.count,
                       drop.cycle - resume_cycle));
        if (drop.cycle > rewrite_cycle) after_rewrite += drop.count;
        else before_rewrite += drop.count;
      end
    if (before_rewrite != q_frames || after_rewrite != 1)
      fail($sformatf("%0d frames dropped before P's entry was written and %0d after, expected %0d and 1",
                     before_rewrite, after_rewrite, q_frames));
    expect_sent(PORT, r, "R");
    foreach (q[i]) expect_not_sent(PORT, q[i], $sformatf("Q%0d", i + 1));
    expect_not_sent(PORT, p, "P");
    expect_counted_once("flow", g, start, 4, 1);
    expect_reports_checked(g, 3);
    expected_total[g] = 5;
    expect_no_errored_frames();
  endtask
