// r6_eight_ports: aligned maximum frames on all eight ports, one burst and then
// sustained

  task automatic test_r6_eight_ports();
    localparam int BURST = 3;
    localparam int SUSTAINED = 14;
    localparam int GAP = 66;
    realtime start_time;
    int      first[NUM_PORTS];
    int      dropped = 0;

    wait_core_ready();
    wait_uplink_ready();

    // A single burst of three frames loses nothing, the last port of the round
    // peaking at 935 of its 1,024 words.
    start_time = $realtime + 2.0e6;
    for (int p = 0; p < NUM_PORTS; p++) void'(rx_train(p, BURST, 1518, start_time));
    wait_receive_drained();

    // Sustained at 96% of the line rate. With 66-byte gaps each port sends eight
    // frames in the time of five rounds of the merge (eight frames and four
    // blocks each), so every port forwards five of them and drops three. The
    // arrivals then keep their place in the round, and each frame fits or
    // overflows by tens of words. At the full line rate the place drifts, and
    // some frames come within the read delay of full.
    start_time = $realtime + 2.0e6;
    for (int p = 0; p < NUM_PORTS; p++) begin
      first[p] = rx_send(p, rx_good(p, 1518, 12, start_time));
      for (int i = 1; i < SUSTAINED; i++) void'(rx_send(p, rx_good(p, 1518, GAP)));
    end

    receive_finish();
    for (int p = 0; p < NUM_PORTS; p++) begin
      string pattern = "";
      int    port_drops = 0;
      for (int n = 0; n < BURST; n++) expect_rx_outcome(p, n, RX_FORWARDED, "burst frame");
      for (int n = first[p]; n < first[p] + SUSTAINED; n++) begin
        int kind = receive_model.outcome(p, n);
        pattern = {pattern, (kind == RX_FORWARDED) ? "F" : (kind == RX_OVERFLOW) ? "o" : "?"};
        if (kind == RX_OVERFLOW) port_drops++;
      end
      note($sformatf("port %0d sustained frames: %s", p, pattern));
      if (port_drops == 0) fail($sformatf("port %0d dropped no sustained frame", p));
      dropped += port_drops;
    end
    note($sformatf("%0d of %0d sustained frames dropped as overflows", dropped, NUM_PORTS * SUSTAINED));
  endtask
