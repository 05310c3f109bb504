// drift_rx: receive and ingress traffic together under drifting clocks

  task automatic test_drift_rx();
    localparam int FRAMES = 50;
    realtime     started;
    logic [31:0] state = 32'h2545_F491;

    wait_core_ready();
    configure_traffic(8'hFF);
    start_card(3);
    started = $realtime;
    start_traffic(8'hFF, 400);

    // about a third of each port's line rate, lengths and gaps drawn per frame
    for (int i = 0; i < FRAMES; i++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        int length;
        int gap;
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        length = 64 + int'(state[15:0] % 16'd937);
        gap = 300 + int'(state[31:16] % 16'd1700);
        void'(rx_send(p, rx_good(p, length, gap)));
      end

    repeat (2) @(u_pps.pulse_sent);
    wait_boundaries(4);
    stop_traffic();

    note($sformatf("LVDS %0.1f ppm, PHY %0.1f ppm on port 0 and %0.1f on port 7, PPS %0.1f ppm",
                   u_lvds_source.ppm, g_phy[0].u_phy.rx_ppm, g_phy[7].u_phy.rx_ppm, u_pps.ppm));
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_traffic_sent(p, started, $realtime);
      expect_flow_counter(global_flow(p, 0), KIND_LATE, 0);
    end
    expect_no_errored_frames();
    expect_uplink_training();

    receive_finish();
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_rx_count(p, RX_FORWARDED, FRAMES);
      for (int kind = 1; kind < 8; kind++) expect_rx_count(p, kind, 0);
    end
  endtask
