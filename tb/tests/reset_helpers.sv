// Power-on reset by PLL lock, receive frames on one port, uplink frame capture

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

  // Receive frames are driven on one port in step with the PHY model's own RXC,
  // 2 ns ahead of each edge as the PHY's clock delay puts them. The PHY model sets
  // its receive lines once and leaves them idle, so they are written here through
  // its hierarchy. A force on the tb_top pins did not take hold in this testbench.
  localparam realtime RX_LEAD_PS = 2000.0;

  task automatic set_rx_pins(int port, logic ctl, logic [3:0] data);
    case (port)
      0: begin g_phy[0].u_phy.rx_ctl = ctl; g_phy[0].u_phy.rxd = data; end
      1: begin g_phy[1].u_phy.rx_ctl = ctl; g_phy[1].u_phy.rxd = data; end
      2: begin g_phy[2].u_phy.rx_ctl = ctl; g_phy[2].u_phy.rxd = data; end
      3: begin g_phy[3].u_phy.rx_ctl = ctl; g_phy[3].u_phy.rxd = data; end
      4: begin g_phy[4].u_phy.rx_ctl = ctl; g_phy[4].u_phy.rxd = data; end
      5: begin g_phy[5].u_phy.rx_ctl = ctl; g_phy[5].u_phy.rxd = data; end
      6: begin g_phy[6].u_phy.rx_ctl = ctl; g_phy[6].u_phy.rxd = data; end
      default: begin g_phy[7].u_phy.rx_ctl = ctl; g_phy[7].u_phy.rxd = data; end
    endcase
  endtask

  // preamble, SFD and frame
  function automatic byte_queue_t rx_line_bytes(byte_queue_t frame);
    byte_queue_t line;
    for (int i = 0; i < 7; i++) line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (frame[i]) line.push_back(frame[i]);
    return line;
  endfunction

  // Drives one byte a period with its low nibble due at first_rise, then idle.
  // Returns the time of the rising edge after the last byte.
  task automatic rx_drive_from(int port, byte_queue_t line, realtime first_rise, output realtime end_time);
    realtime rise = first_rise;
    foreach (line[i]) begin
      #(rise - RX_LEAD_PS - $realtime);
      set_rx_pins(port, 1'b1, line[i][3:0]);
      #(rise + 4000.0 - RX_LEAD_PS - $realtime);
      set_rx_pins(port, 1'b1, line[i][7:4]);
      rise += 8000.0;
    end
    #(rise - RX_LEAD_PS - $realtime);
    set_rx_pins(port, 1'b0, 4'h0);
    end_time = rise;
  endtask

  // next RXC rising edge of a port strictly after a time, from its last edge
  realtime rx_last_rise[NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_edges
    always @(posedge rgmii_rxc[p]) rx_last_rise[p] = $realtime;
  end

  function automatic realtime rx_rise_after(int port, realtime after_time);
    realtime rise = rx_last_rise[port];
    while (rise <= after_time) rise += 8000.0;
    return rise;
  endfunction

  task automatic rx_drive(int port, byte_queue_t frame, output realtime end_time);
    @(posedge rgmii_rxc[port]);
    rx_drive_from(port, rx_line_bytes(frame), $realtime + 8000.0, end_time);
  endtask

  // Uplink frames as seen on the pins: every flag run longer than a training
  // pulse, sampled like the uplink monitor does.
  class uplink_frame;
    byte unsigned bytes[$];
    realtime      start_time;
    realtime      end_time;
  endclass

  uplink_frame uplink_frames[$];
  int          uplink_flag_run;
  realtime     uplink_run_start;
  byte unsigned uplink_run_bytes[$];

  always @(lvds_out_clk) begin
    logic flag;
    logic [7:0] data;
    #(833.0);
    flag = lvds_out_frame;
    data = lvds_out_data;
    if (flag === 1'b1) begin
      if (uplink_flag_run == 0) begin
        uplink_run_start = $realtime;
        uplink_run_bytes.delete();
      end
      uplink_flag_run++;
      uplink_run_bytes.push_back(data);
    end else begin
      if (uplink_flag_run > 4) begin
        uplink_frame frame;
        frame = new();
        frame.bytes = uplink_run_bytes;
        frame.start_time = uplink_run_start;
        frame.end_time = $realtime;
        uplink_frames.push_back(frame);
      end
      uplink_flag_run = 0;
    end
  end

  function automatic int find_uplink(byte_queue_t bytes);
    foreach (uplink_frames[i]) if (same_bytes(uplink_frames[i].bytes, bytes)) return i;
    return -1;
  endfunction

  function automatic void list_uplink_frames();
    foreach (uplink_frames[i])
      note($sformatf("uplink frame %0d: %0d bytes from %0.1f us, first bytes %02h %02h %02h %02h", i,
                     uplink_frames[i].bytes.size(), uplink_frames[i].start_time / 1.0e6, uplink_frames[i].bytes[0],
                     uplink_frames[i].bytes[1], uplink_frames[i].bytes[2], uplink_frames[i].bytes[3]));
  endfunction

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
