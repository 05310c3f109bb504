// rx_uplink_basic: good frames of 64 to 1,518 bytes on every port, all forwarded

  task automatic test_rx_uplink_basic();
    int lengths[12] = '{64, 65, 66, 67, 128, 301, 511, 1000, 1514, 1517, 1518, 64};
    int preambles[4] = '{7, 0, 3, 7};

    wait_core_ready();
    wait_uplink_ready();

    // Each port has its own order of lengths and gaps, and some frames have short
    // preambles. The gaps keep the eight ports at about 30% of their line rate, so
    // that the uplink has room for every frame.
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i < 12; i++) begin
        rx_job job = rx_good(p, lengths[(i + 3 * p) % 12], 1500 + 37 * ((i + p) % 5));
        if (i % 4 == 1) job.preamble = preambles[(i / 4 + p) % 4];
        void'(rx_send(p, job));
      end

    receive_finish();
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_rx_count(p, RX_FORWARDED, 12);
      for (int kind = 1; kind < 8; kind++) expect_rx_count(p, kind, 0);
    end
    note($sformatf("PHY ppm: port 0 %0.1f, port 7 %0.1f", g_phy[0].u_phy.rx_ppm, g_phy[7].u_phy.rx_ppm));
  endtask
