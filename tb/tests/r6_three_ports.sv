// r6_three_ports: three ports at full rate with aligned maximum frames, no loss

  task automatic test_r6_three_ports();
    int      ports[3] = '{0, 3, 6};
    realtime start_time;
    real     load;

    wait_core_ready();
    wait_uplink_ready();

    start_time = $realtime + 2.0e6;
    foreach (ports[i]) void'(rx_train(ports[i], 10, 1518, start_time));

    receive_finish();
    foreach (ports[i]) begin
      expect_rx_count(ports[i], RX_FORWARDED, 10);
      expect_rx_count(ports[i], RX_OVERFLOW, 0);
    end

    // 3 x 380 words every 12.30 us is 62% of the uplink
    load = receive_model.frame_load();
    note($sformatf("uplink load while the frames came in: %0.1f%%", 100.0 * load));
    if (load < 0.55 || load > 0.70) fail($sformatf("uplink load %0.1f%%, expected about 62%%", 100.0 * load));
  endtask
