// rx_uplink_resets: an rx_clk reset and an up_clk reset, each in mid-traffic

  // A register write in its own process. One SPI write takes effect about
  // 4.5 us after the call, and a second one 4.6 us after the first.
  localparam realtime SPI_WRITE_PS = 4.5e6;

  task automatic pulse_reset(int bit_number);
    fork
      begin
        write_register(ADDR_RESET_CTRL, 32'(1) << bit_number);
        write_register(ADDR_RESET_CTRL, 0);
      end
    join_none
  endtask

  task automatic wait_until(realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  task automatic test_rx_uplink_resets();
    localparam int PORT = 2;
    realtime start_time;
    realtime frames_end;
    realtime released;
    int      held;
    int      cut;
    int      unseen;
    int      after[$];
    int      burst[NUM_PORTS];
    int      incoming[$];
    int      refused[$];
    int      resumed[$];
    int      burst_cut = 0;
    int      resets = 0;

    wait_core_ready();
    wait_uplink_ready();

    // rx_clk reset of port 2, 2.5 us after every port has ended a maximum frame.
    // Port 2's frame then waits behind those of ports 0 and 1, and its next frame
    // is coming in. A 64-byte frame comes while the domain is held, and three
    // more after it is released.
    start_time = $realtime + 2.0e6;
    frames_end = start_time + rx_line_time(1518);
    for (int p = 0; p < NUM_PORTS; p++) burst[p] = rx_send(p, rx_good(p, 1518, 12, start_time));
    held = burst[PORT];
    cut = rx_send(PORT, rx_good(PORT, 500, 12, frames_end + 0.5e6));
    unseen = rx_send(PORT, rx_good(PORT, 64, 12, frames_end + 5.0e6));
    for (int i = 0; i < 3; i++) after.push_back(rx_send(PORT, rx_good(PORT, 300 + 500 * i, 12, frames_end + 10.0e6)));
    wait_until(frames_end + 2.5e6 - SPI_WRITE_PS);
    pulse_reset(16 + PORT);
    wait_rx_idle();
    wait_us(30.0);

    // up_clk reset 6 us after every port has ended a maximum frame, while the
    // merge sends the third of them. Ports 0 to 3 are receiving their next frame
    // then, and ports 4 to 7 start a short one while the domain is held.
    start_time = $realtime + 2.0e6;
    frames_end = start_time + rx_line_time(1518);
    for (int p = 0; p < NUM_PORTS; p++) burst[p] = rx_send(p, rx_good(p, 1518, 12, start_time));
    for (int p = 0; p < 4; p++) incoming.push_back(rx_send(p, rx_good(p, 1000, 12, frames_end + 0.3e6)));
    for (int p = 4; p < NUM_PORTS; p++) refused.push_back(rx_send(p, rx_good(p, 64, 12, frames_end + 7.0e6)));
    wait_until(frames_end + 6.0e6 - SPI_WRITE_PS);
    pulse_reset(1);
    wait (u_lvds_sink.in_reset);
    wait (!u_lvds_sink.in_reset);
    released = $realtime;
    for (int p = 0; p < NUM_PORTS; p++) resumed.push_back(rx_send(p, rx_good(p, 200 + 100 * p, 12, released + 3.0e6)));

    receive_finish();

    // rx_clk reset
    expect_rx_outcome(PORT, held, RX_FORWARDED, "frame whole in the FIFO at the rx_clk reset");
    expect_rx_outcome(PORT, cut, RX_RESET, "frame cut by the rx_clk reset");
    expect_rx_outcome(PORT, unseen, RX_UNSEEN, "frame sent while rx_clk was held");
    foreach (after[i]) expect_rx_outcome(PORT, after[i], RX_FORWARDED, "frame after the rx_clk reset");

    // up_clk reset
    for (int p = 0; p < NUM_PORTS; p++) begin
      int kind = receive_model.outcome(p, burst[p]);
      if (kind == RX_RESET) burst_cut++;
      else if (kind != RX_FORWARDED)
        fail($sformatf("port %0d frame %0d in the FIFO at the up_clk reset is %s", p, burst[p],
                       receive_model.kind_name(kind)));
    end
    if (burst_cut != 1) fail($sformatf("%0d frames cut on the uplink by the up_clk reset, expected 1", burst_cut));
    for (int p = 0; p < 4; p++) expect_rx_outcome(p, incoming[p], RX_RESET, "frame being received at the up_clk reset");
    for (int p = 4; p < NUM_PORTS; p++) expect_rx_outcome(p, refused[p - 4], RX_RESET, "frame started during the up_clk reset");
    for (int p = 0; p < NUM_PORTS; p++) expect_rx_outcome(p, resumed[p], RX_FORWARDED, "frame after the up_clk reset");
    for (int p = 0; p < NUM_PORTS; p++) resets += int'(receive_model.counter[RX_RESET][p]);
    if (resets != 10) fail($sformatf("%0d reset drops in the model, expected 10", resets));
  endtask
