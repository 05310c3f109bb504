// rx_clock_stop: one port's receive clock stopped in mid-frame and restarted

  task automatic test_rx_clock_stop();
    localparam int PORT = 3;
    rx_job       job;
    int          cut;
    int          after[$];
    logic [31:0] status;

    wait_core_ready();
    wait_uplink_ready();
    read_register(ADDR_STATUS, status);
    if (status[15:8] != 8'hFF) fail($sformatf("receive clocks present 0x%02h before the stop", status[15:8]));

    // the other ports send throughout
    for (int p = 0; p < NUM_PORTS; p++)
      if (p != PORT)
        for (int i = 0; i < 8; i++) void'(rx_send(p, rx_good(p, 200 + 150 * ((i + p) % 8), 150)));

    // The clock stops for 10 us, 700 bytes into a maximum frame. The PHY ends the
    // frame when its clock runs again and waits 4 us before the next one.
    void'(rx_send(PORT, rx_good(PORT, 400)));
    void'(rx_send(PORT, rx_good(PORT, 1518)));
    job = rx_good(PORT, 1518);
    job.stop_after = 8 + 700;
    job.stop_ps = 10.0e6;
    cut = rx_send(PORT, job);
    after.push_back(rx_send(PORT, rx_good(PORT, 64, 500)));
    after.push_back(rx_send(PORT, rx_good(PORT, 1518)));
    after.push_back(rx_send(PORT, rx_good(PORT, 700)));

    wait (!g_phy[PORT].u_phy.rx_clock_running);
    wait_us(2.0);
    read_register(ADDR_STATUS, status);
    if (status[15:8] != (8'hFF & ~(8'h01 << PORT)))
      fail($sformatf("receive clocks present 0x%02h while port %0d's clock is stopped", status[15:8], PORT));
    wait (g_phy[PORT].u_phy.rx_clock_running);
    wait_us(3.0);
    read_register(ADDR_STATUS, status);
    if (status[15:8] != 8'hFF) fail($sformatf("receive clocks present 0x%02h after the restart", status[15:8]));

    receive_finish();
    expect_rx_outcome(PORT, cut, RX_RESET, "frame cut by the stopped clock");
    foreach (after[i]) expect_rx_outcome(PORT, after[i], RX_FORWARDED, "frame after the restart");
    expect_rx_count(PORT, RX_CLOCK_LOSS, 1);
    expect_rx_count(PORT, RX_RESET, 1);
    expect_rx_count(PORT, RX_FORWARDED, 5);
    for (int p = 0; p < NUM_PORTS; p++)
      if (p != PORT) begin
        expect_rx_count(p, RX_FORWARDED, 8);
        expect_rx_count(p, RX_RESET, 0);
        expect_rx_count(p, RX_CLOCK_LOSS, 0);
      end
  endtask
