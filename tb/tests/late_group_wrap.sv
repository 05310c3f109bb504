// late_group_wrap: a frame 128 tags after a late group behind a waiting head is not dropped with that group

  task automatic test_late_group_wrap();
    localparam int PORT = 3;
    localparam int FLOW = 2;
    localparam int EAXC = 16'h0E62;
    localparam int HORIZON = 63;
    int g = global_flow(PORT, FLOW);
    int s;
    longint z_open = -1;
    longint z_stored = -1;
    count_start_t start;
    byte_queue_t drain;
    byte_queue_t frame_x;
    byte_queue_t frame_y;
    byte_queue_t frame_z;
    grant_event_t z_grant;

    // A = 0, and C reaches the next period, so X can wait for credit until
    // after Z is stored. With R = 0 the credit comes only from host writes.
    wait_core_ready();
    configure_flow(PORT, FLOW, 0, HORIZON, 0, 1671, 0, 64, 8000, EAXC, PLANE_USER);
    start_card(3);
    group_watched[g] = 1;
    counts_start(g, start);

    // one frame takes the credit
    s = current_symbol();
    drain = ecpri_frame(EAXC, PLANE_USER, s + 1, 64, 1);
    send_frame(drain);
    wait_boundaries(3);
    expect_sent(PORT, drain, "credit drain");

    // X for s + 63 and Y for s - 1 (d = -1) behind it
    wait_boundaries(1);
    s = current_symbol();
    frame_x = ecpri_frame(EAXC, PLANE_USER, s + 63, 64, 2);
    frame_y = ecpri_frame(EAXC, PLANE_USER, s - 1, 64, 3);
    send_frame(frame_x);
    send_frame(frame_y);

    // Z for s + 127 at s + 64, 128 tags after Y
    while (current_symbol() != s + 64) wait_boundaries(1);
    frame_z = ecpri_frame(EAXC, PLANE_USER, s + 127, 64, 4);
    send_frame(frame_z);
    wait_source_idle();
    wait_cycles(100);
    foreach (group_stores[i])
      if (global_flow(group_stores[i].port, group_stores[i].flow) == g && group_stores[i].tag == (s + 127) % 256)
        z_stored = group_stores[i].cycle;
    if (z_stored < 0) fail("Z not stored");
    else note($sformatf("Z stored at cycle %0d, in symbol s + 64", z_stored));

    // X and Y go late, then the credit is given back for Z
    while (current_symbol() != s + 67) wait_boundaries(1);
    write_register(ADDR_FLOW_CONFIG + 8 * g + FIELD_CREDIT, 32'h0040_0000);
    while (current_symbol() != s + 128) wait_boundaries(1);
    wait_boundaries(1);

    foreach (drop_log[PORT][i])
      if (drop_log[PORT][i].flow == FLOW)
        note($sformatf("%s drop of %0d frames at cycle %0d", drop_log[PORT][i].scan ? "scan" : "head-path",
                       drop_log[PORT][i].count, drop_log[PORT][i].cycle));
    foreach (boundary_log[i])
      if (boundary_log[i].symbol == s + 127) z_open = boundary_log[i].cycle;

    expect_not_sent(PORT, frame_x, "X");
    expect_not_sent(PORT, frame_y, "Y");
    expect_sent(PORT, frame_z, "Z");
    z_grant.cycle = -1;
    foreach (grant_log[i])
      if (grant_log[i].port == PORT && grant_log[i].flow == FLOW && grant_log[i].cycle > z_stored)
        z_grant = grant_log[i];
    if (z_grant.cycle >= 0) begin
      note($sformatf("Z granted %0d cycles after the boundary of its symbol", z_grant.cycle - z_open));
      if (z_open < 0 || z_grant.cycle < z_open + (corrupt_expectation() ? 100000 : 0))
        fail($sformatf("Z granted at cycle %0d, before its window opened at %0d", z_grant.cycle, z_open));
    end
    expect_counted_once("flow", g, start, 2, 2);
    expect_reports_checked(g, 3);
    expected_total[g] = 4;
    expect_no_errored_frames();
  endtask
