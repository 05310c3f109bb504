// config_range_mu3, config_range_mu2: O and C out of range for three flows

  task automatic expect_config_error(int lowest, string what);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected = (lowest < 0) ? 0 : (32'h100 | 32'(lowest));
    read_register(ADDR_STATUS, status);
    read_register(ADDR_CONFIG_ERROR, value);
    if (status[STATUS_CONFIG_ERROR] !== (lowest >= 0))
      fail($sformatf("%s: STATUS 0x%08h, configuration error bit should be %0d", what, status, lowest >= 0));
    if (value !== expected)
      fail($sformatf("%s: CONFIG_ERROR reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // Check at the first rewrite pass after a write: the next boundary, once the
  // 32 cycles of the pass have gone by.
  task automatic after_next_pass();
    wait_boundaries(1);
    wait_cycles(40);
  endtask

  task automatic test_config_range(int mu);
    int open_max;
    int close_max;
    int ports[3] = '{1, 2, 3};
    int flows[3] = '{1, 6, 5};
    int open_bad[3];
    int close_bad[3];
    int expected_lowest;
    byte_queue_t dropped[$];
    int dropped_flow[$];
    byte_queue_t resumed[3];

    open_max = (mu == 3) ? 835 : 1671;
    close_max = (mu == 3) ? 1671 : 3343;
    // O at its limit, C equal to O, C one above its limit
    open_bad  = '{open_max, 500, 100};
    close_bad = '{close_max, 500, close_max + 1};

    wait_core_ready();
    configure_traffic(8'h0F);
    foreach (ports[i])
      configure_flow(ports[i], flows[i], 2, 4, open_bad[i], close_bad[i], 3000, 3000, 8000,
                     16'h0900 + i, PLANE_USER);
    start_card(mu);
    start_traffic(8'h0F, 200);
    after_next_pass();
    expected_lowest = corrupt_expectation() ? global_flow(ports[1], flows[1]) : global_flow(ports[0], flows[0]);
    expect_config_error(expected_lowest, "three flows out of range");

    // frames of the three flows, each for the window that opens at the next boundary
    for (int n = 0; n < 6; n++) begin
      int s = current_symbol();
      foreach (ports[i]) begin
        byte_queue_t bytes = ecpri_frame(16'h0900 + i, PLANE_USER, s + 3, 200, 700 + 10 * n + i);
        send_frame(bytes);
        dropped.push_back(bytes);
        dropped_flow.push_back(i);
      end
      wait_boundaries(1);
    end
    wait_source_idle();
    wait_boundaries(4);

    // corrected one at a time, lowest first
    foreach (ports[i]) begin
      logic [31:0] window = 32'(100) | (32'(1500) << 16);
      write_register(ADDR_FLOW_CONFIG + 8 * global_flow(ports[i], flows[i]) + FIELD_WINDOW, window);
      after_next_pass();
      expect_config_error((i < 2) ? global_flow(ports[i + 1], flows[i + 1]) : -1,
                          $sformatf("flow %0d corrected", global_flow(ports[i], flows[i])));
    end

    // and served again
    begin
      int s = current_symbol();
      foreach (ports[i]) begin
        resumed[i] = ecpri_frame(16'h0900 + i, PLANE_USER, s + 3, 200, 800 + i);
        send_frame(resumed[i]);
      end
    end
    wait_boundaries(4);
    stop_traffic();

    foreach (dropped[n]) expect_not_sent(ports[dropped_flow[n]], dropped[n], $sformatf("out-of-range frame %0d", n));
    foreach (ports[i]) begin
      int g = global_flow(ports[i], flows[i]);
      expect_flow_counter(g, KIND_LATE, 6);
      expect_flow_counter(g, KIND_SENT, 1);
      expect_sent(ports[i], resumed[i], $sformatf("flow %0d frame after the correction", g));
      expected_total[g] = 7;
    end
    for (int p = 0; p < 4; p++) expect_traffic_sent(p, 0, $realtime);
    expect_no_errored_frames();
  endtask
