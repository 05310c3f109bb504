// reset_core: power-on reset in mid-traffic after a loss of lock of PLL A

  // pins while core_rst is held
  bit      core_reset_watch;
  int      reset_tx_starts[NUM_PORTS];
  int      reset_tx_enabled[NUM_PORTS];
  int      reset_miso_driven;
  int      reset_phy_released;
  int      reset_uplink_run;

  // TX_EN may stay high for the few tx_clk cycles that the asynchronous reset
  // takes through the output register, and then must stay low.
  localparam int TX_CUT_CYCLES = 4;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_reset_tx_watch
    int  cycles_in_reset;
    logic enable_before;

    always @(posedge rgmii_txc[p]) begin
      logic enable;
      #(2000.0);
      enable = rgmii_tx_ctl[p];
      if (core_reset_watch && dut.core_rst === 1'b1) begin
        cycles_in_reset++;
        if (enable === 1'b1 && enable_before !== 1'b1) reset_tx_starts[p]++;
        if (enable === 1'b1 && cycles_in_reset > TX_CUT_CYCLES) reset_tx_enabled[p]++;
      end else begin
        cycles_in_reset = 0;
      end
      enable_before = enable;
    end
  end

  // An undriven net reads as zero under Verilator, so MISO is judged by the enable of
  // its output buffer.
  always @(posedge core_clk) begin
    if (core_reset_watch && dut.core_rst === 1'b1) begin
      if (dut.spi_miso_enable !== 1'b0) reset_miso_driven++;
      if (phy_reset_n !== 1'b0) reset_phy_released++;
    end
  end

  always @(lvds_out_clk) begin
    if (core_reset_watch && dut.core_rst === 1'b1 && uplink_flag_run > reset_uplink_run)
      reset_uplink_run = uplink_flag_run;
  end

  task automatic test_reset_core();
    localparam int PORTS = 8'h0F;
    logic [31:0] value;
    logic [31:0] values[$];
    logic [31:0] words[$];
    int expected_zero[int];
    int grants;
    int egress_before;
    int blocks;
    realtime resynchronized;

    wait_core_ready();
    write_register(ADDR_PHY_CONTROL, 0);
    configure_traffic(PORTS);
    start_card(3);
    start_traffic(PORTS, 1000);
    wait_boundaries(3);
    expect_uplink_training();

    // about 2 us into a 1,000-byte frame on port 0
    grants = grant_log.size();
    forever begin
      bit granted = 0;
      @(posedge core_clk);
      for (int i = grants; i < grant_log.size(); i++) if (grant_log[i].port == 0) granted = 1;
      if (granted) break;
      grants = grant_log.size();
    end
    wait_us(5.0);

    // The baseband device is asked to retrain, as after any power-on of the card.
    traffic_running = 0;
    u_lvds_source.pending.delete();
    u_lvds_source.retrain(300.0e6);
    u_lvds_sink.strict = 0;
    egress_before = egress_all.size();
    core_reset_watch = 1;
    fork
      begin
        lose_lock(0, 3.0e6);
        restart_harness();
      end
      begin
        // an access during the reset is ignored and MISO stays released
        wait_us(1.0);
        words.push_back(32'h0000_0007);
        u_spi.write_burst(ADDR_CONTROL, words);
        u_spi.read_burst(ADDR_ID, 1, values);
        if (values[0] === CARD_ID) fail("ID read during power-on reset was answered");
      end
    join
    core_reset_watch = 0;
    egress_before = egress_all.size();
    note($sformatf("core_rst held for %0.1f us", (core_reset_released - core_reset_asserted) / 1.0e6));

    // pins during the reset
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reset_tx_starts[p] != 0) fail($sformatf("port %0d: %0d frames started during core_rst", p, reset_tx_starts[p]));
      if (reset_tx_enabled[p] != 0)
        fail($sformatf("port %0d: TX_EN high in %0d tx_clk cycles of core_rst after the cut", p, reset_tx_enabled[p]));
    end
    if (reset_miso_driven != 0) fail($sformatf("MISO driven in %0d core cycles of core_rst", reset_miso_driven));
    if (reset_phy_released != 0) fail($sformatf("phy_reset_n high in %0d core cycles of core_rst", reset_phy_released));
    if (reset_uplink_run > 4) fail($sformatf("uplink flag high for %0d bit times during core_rst", reset_uplink_run));

    // registers and counters back to their reset values
    value = corrupt_expectation() ? 32'h0000_0001 : 0;
    expect_register(ADDR_CONTROL, value);
    expect_register(ADDR_ID, CARD_ID);
    expect_register(ADDR_STATUS, 32'h0000_0038, 32'h0000_007F);
    expect_register(ADDR_PPS_POSITION, 0);
    expect_register(ADDR_FRAME_LOAD, 0);
    expect_register(ADDR_RESET_CTRL, 0);
    expect_register(ADDR_ECC_INJECT, 0);
    expect_register(ADDR_PHY_CONTROL, PHY_CONTROL_RESET);
    if (phy_reset_n !== 1'b0) fail("phy_reset_n not low after the power-on reset");
    expect_register(ADDR_CONFIG_ERROR, 0);

    // The numerology is set at once, as after power-on, so that it takes effect at
    // a half-subframe boundary well before PPS locks.
    set_control(1, 3);
    spi_read_burst(ADDR_GLOBAL_COUNT, 8, values);
    foreach (values[i]) if (values[i] != 0) fail($sformatf("global counter 0x%04h reads %0d", 16'h10 + i, values[i]));
    spi_read_burst(ADDR_GLOBAL_COUNT + 16, 16, values);
    foreach (values[i]) if (values[i] != 0) fail($sformatf("global counter 0x%04h reads %0d", 16'h20 + i, values[i]));
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!PORTS[p]) continue;
      spi_read_burst(ADDR_FLOW_CONFIG + 8 * global_flow(p, 0), 6, values);
      foreach (values[i])
        if (values[i] != 0) fail($sformatf("flow %0d field %0d reads 0x%08h", global_flow(p, 0), i, values[i]));
      read_register(ADDR_CLASSIFIER + flow_key(PLANE_USER, traffic_eaxc(p), 0), value);
      if (value != 0) fail($sformatf("classifier entry of port %0d reads 0x%08h", p, value));
      for (int kind = 0; kind < 8; kind++) expect_flow_counter(global_flow(p, 0), kind, 0);
    end
    expect_rx_counters(expected_zero, "after the power-on reset");

    // trained and synchronized again, then traffic as after power-on
    write_register(ADDR_PHY_CONTROL, 0);
    configure_traffic(PORTS);
    while (!link_up_seen) wait_cycles(16);
    u_lvds_source.retrain(0);
    start_card(3);
    resynchronized = $realtime;
    u_lvds_sink.strict = 1;
    blocks = u_lvds_sink.good_blocks;
    expect_register(ADDR_STATUS, 32'h0000_0037, 32'h0000_007F);
    start_traffic(PORTS, 1000);
    wait_boundaries(6);
    stop_traffic();

    for (int p = 0; p < NUM_PORTS; p++)
      if (PORTS[p]) expect_traffic_sent(p, resynchronized, $realtime);
    for (int i = egress_before; i < egress_all.size(); i++)
      if (egress_all[i].tx_error)
        fail($sformatf("port %0d frame %0d after the power-on reset sent with TX_ER", egress_all[i].port, i));
    if (!u_lvds_sink.locked || u_lvds_sink.good_blocks <= blocks)
      fail("uplink training not seen again after the power-on reset");
  endtask
