// Power-on reset by PLL lock, planted aim faults, uplink flag runs, receive counters

  localparam int PHY_CONTROL_RESET = 1;
  localparam int ADDR_CONFIG_ERROR = 16'h000B;
  localparam int ADDR_RX_COUNT     = 16'h0040;
  localparam int STATUS_CONFIG_ERROR = 6;

  // planted faults for the first-access and reset tests
  function automatic int aim_shift();
    int shift = 0;
    if ($value$plusargs("AIM_SHIFT=%d", shift)) ;
    return shift;
  endfunction

  function automatic bit corrupt_expectation();
    return $test$plusargs("CORRUPT_EXPECTATION");
  endfunction

  // core_clk edge times, so that a pin event can be placed between two edges
  realtime core_edge_times[$];

  always @(posedge core_clk) begin
    core_edge_times.push_back($realtime);
    if (core_edge_times.size() > 64) void'(core_edge_times.pop_front());
  end

  function automatic int core_edges_between(realtime after_time, realtime until_time);
    int count = 0;
    foreach (core_edge_times[i])
      if (core_edge_times[i] > after_time && core_edge_times[i] <= until_time) count++;
    return count;
  endfunction

  // Power-on reset again: LOCK of one PLL is forced low while its clocks keep
  // running. The harness stops feeding the model and forgets cycle zero, since the
  // cycle counter restarts with the reset.
  realtime core_reset_asserted;
  realtime core_reset_released;

  task automatic lose_lock(bit pll_b, realtime low_time);
    if (model != null && model.errors != 0)
      fail($sformatf("model before the power-on reset: %s", model.error_texts[0]));
    cycle_zero_known = 0;
    model = null;
    core_reset_asserted = $realtime;
    if (pll_b) force dut.u_clock_reset.pll_b_lock = 1'b0;
    else force dut.u_clock_reset.pll_a_lock = 1'b0;
    #(low_time);
    if (pll_b) release dut.u_clock_reset.pll_b_lock;
    else release dut.u_clock_reset.pll_a_lock;
  endtask

  // Cycle zero found again after core_rst, with a fresh model from there on.
  task automatic restart_harness();
    longint count;
    realtime edge_time;
    wait (dut.core_rst === 1'b0);
    core_reset_released = $realtime;
    wait (dut.u_timebase.cycle_count > 32'd16);
    @(posedge core_clk);
    edge_time = $realtime;
    #1;
    count = longint'(dut.u_timebase.cycle_count);
    cycle_zero_time = edge_time - real'(count) * CORE_PERIOD_PS;
    model = new(PPS_PERIOD_TS);
    cycle_zero_known = 1;
    note($sformatf("core_rst released at %0.1f ps, core cycle 0 at %0.1f ps", core_reset_released,
                   cycle_zero_time));
  endtask

  // bit times of the current flag run on the uplink pins, sampled like the uplink
  // monitor does
  int uplink_flag_run;

  always @(lvds_out_clk) begin
    #(833.0);
    if (lvds_out_frame === 1'b1) uplink_flag_run++;
    else uplink_flag_run = 0;
  end

  task automatic read_rx_counters(output logic [31:0] values[$]);
    spi_read_burst(ADDR_RX_COUNT, 64, values);
  endtask

  // Every receive counter is zero except those listed as kind * 8 + port.
  task automatic expect_rx_counters(int nonzero[int], string what);
    logic [31:0] values[$];
    read_rx_counters(values);
    foreach (values[i]) begin
      logic [31:0] expected = nonzero.exists(i) ? 32'(nonzero[i]) : 0;
      if (values[i] !== expected)
        fail($sformatf("%s: receive counter kind %0d port %0d reads %0d, expected %0d", what, i / 8, i % 8,
                       values[i], expected));
    end
  endtask
