// rx_second_reset: a second rx_clk reset cuts a frame that began in the first cycle after a first one

  // rx_clk release of each port as the design shows it. At the falling edge
  // after the first cycle we keep the time of that cycle and RX_DV as the
  // IDDRX1F sampled it at that edge and the seven before (bit i is i edges
  // earlier).
  realtime    rx_first_cycle[NUM_PORTS];
  int         rx_releases[NUM_PORTS];
  logic [7:0] rx_release_samples[NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_release_watch
    logic [7:0] samples;
    realtime    last_rise;
    bit         in_reset;
    bit         armed;

    always @(posedge rgmii_rxc[p]) last_rise = $realtime;

    always @(negedge rgmii_rxc[p]) begin
      samples = {samples[6:0], dut.g_port[p].u_rx.g_lane[4].u_sample.rising_bit};
      if (dut.g_port[p].u_rx.rx_rst === 1'b1) begin
        in_reset = 1;
        armed = 0;
      end else if (in_reset) begin
        in_reset = 0;
        armed = 1;
      end else if (armed) begin
        armed = 0;
        rx_first_cycle[p] = last_rise;
        rx_release_samples[p] = samples;
        rx_releases[p]++;
      end
    end
  end

  function automatic realtime rx_rise_after(int port, realtime t);
    case (port)
      0: return g_phy[0].u_phy.rise_after(t);
      1: return g_phy[1].u_phy.rise_after(t);
      2: return g_phy[2].u_phy.rise_after(t);
      3: return g_phy[3].u_phy.rise_after(t);
      4: return g_phy[4].u_phy.rise_after(t);
      5: return g_phy[5].u_phy.rise_after(t);
      6: return g_phy[6].u_phy.rise_after(t);
      default: return g_phy[7].u_phy.rise_after(t);
    endcase
  endfunction

  // Where a register write lands. The card sees the last SCK rise of the write
  // three core edges after the pin and applies the write at the fifth, and a
  // reset request flop (rx_request, up_request) follows at the sixth. That is
  // the time returned, from the first SCK rise of the write.
  localparam int SPI_WRITE_BITS = 56;
  localparam realtime SCK_PERIOD_PS = 80000.0;

  function automatic realtime reset_request_time(realtime first_sck);
    realtime last_sck = first_sck + real'(SPI_WRITE_BITS - 1) * SCK_PERIOD_PS;
    realtime core_edge = core_edge_times[core_edge_times.size() - 1];
    core_edge += real'(longint'($floor((last_sck - core_edge) / CORE_PERIOD_PS)) + 1) * CORE_PERIOD_PS;
    return core_edge + 5.0 * CORE_PERIOD_PS;
  endfunction

  // The first cycle after an rx_clk reset: the first stage of u_rx_release rises
  // at the first RXC edge after rx_request falls, and rx_rst falls one edge
  // later.
  function automatic realtime predicted_first_cycle(int port, realtime first_sck);
    return rx_rise_after(port, reset_request_time(first_sck)) + 2.0 * RX_BYTE_PS;
  endfunction

  // RX_DV of the frame rose on the pins at the edge that lies shift edges after
  // the first cycle, so shift -4 is the edge whose sample the MAC takes in the
  // first cycle.
  task automatic expect_release_landing(int port, int shift, string what);
    logic [7:0] samples = rx_release_samples[port];
    int         rise = 1;
    for (int i = 0; i < 7; i++) if (samples[i] && !samples[i + 1]) begin
      rise = -i;
      break;
    end
    if (rise > 0)
      fail($sformatf("%s: RX_DV did not rise on the pins of port %0d in the seven edges up to the first cycle at %0.1f ps (samples %08b)",
                     what, port, rx_first_cycle[port], samples));
    else if (rise != shift)
      fail($sformatf("%s: RX_DV rose on the pins of port %0d %0d edges from the first cycle at %0.1f ps, not %0d (samples %08b)",
                     what, port, rise, rx_first_cycle[port], shift, samples));
    else
      note($sformatf("%s: port %0d RX_DV rose on the pins %0d edges from the first cycle at %0.1f ps", what, port,
                     shift, rx_first_cycle[port]));
  endtask

  task automatic test_rx_second_reset();
    // Port 5 takes RX_DV on the pins in the first cycle, port 2 four edges
    // earlier, so that it reaches the MAC in the first cycle. Port 2's frame
    // ends during the second reset and port 5's goes on after it.
    localparam int PIN_PORT = 5;
    localparam int MAC_PORT = 2;
    logic [31:0] both = (32'(1) << (16 + PIN_PORT)) | (32'(1) << (16 + MAC_PORT));
    int      releases[NUM_PORTS];
    int      cut_pin;
    int      cut_mac;
    int      unseen;
    int      next_pin;
    int      next_mac;
    int      expected[int];
    realtime second_release;

    wait_core_ready();
    wait_uplink_ready();
    foreach (releases[p]) releases[p] = rx_releases[p];

    write_register(ADDR_RESET_CTRL, both);
    wait_us(2.0);
    fork
      write_register(ADDR_RESET_CTRL, 0);
      begin
        realtime first_sck;
        realtime aim_pin;
        realtime aim_mac;
        @(negedge spi_cs_n);
        @(posedge spi_sck);
        first_sck = $realtime;
        aim_pin = predicted_first_cycle(PIN_PORT, first_sck) + real'(aim_shift()) * RX_BYTE_PS;
        aim_mac = predicted_first_cycle(MAC_PORT, first_sck) - 4.0 * RX_BYTE_PS + real'(aim_shift()) * RX_BYTE_PS;
        cut_pin = rx_send(PIN_PORT, rx_good(PIN_PORT, 1518, 12, aim_pin - RX_BYTE_PS / 4.0));
        cut_mac = rx_send(MAC_PORT, rx_good(MAC_PORT, 800, 12, aim_mac - RX_BYTE_PS / 4.0));
      end
    join
    wait (rx_releases[PIN_PORT] > releases[PIN_PORT] && rx_releases[MAC_PORT] > releases[MAC_PORT]);
    expect_release_landing(PIN_PORT, 0, "frame on the pins in the first cycle");
    expect_release_landing(MAC_PORT, -4, "frame at the MAC in the first cycle");
    receive_model.rx_release_seen(PIN_PORT, rx_first_cycle[PIN_PORT]);
    receive_model.rx_release_seen(MAC_PORT, rx_first_cycle[MAC_PORT]);

    // The second reset begins about 4.6 us into both frames and is held for
    // about 6 us. Port 2 sends a short frame while it is held.
    write_register(ADDR_RESET_CTRL, both);
    unseen = rx_send(MAC_PORT, rx_good(MAC_PORT, 64, 12, $realtime + 2.5e6));
    wait_us(1.5);
    write_register(ADDR_RESET_CTRL, 0);
    second_release = $realtime;
    next_pin = rx_send(PIN_PORT, rx_good(PIN_PORT, 300, 12, second_release + 2.0e6));
    next_mac = rx_send(MAC_PORT, rx_good(MAC_PORT, 200, 12, second_release + 2.0e6));

    receive_finish();
    expect_rx_outcome(PIN_PORT, cut_pin, RX_RESET, "first-cycle frame on the pins, cut by the second reset");
    expect_rx_outcome(MAC_PORT, cut_mac, RX_RESET, "first-cycle frame at the MAC, cut by the second reset");
    expect_rx_outcome(MAC_PORT, unseen, RX_UNSEEN, "frame sent while the second reset was held");
    expect_rx_outcome(PIN_PORT, next_pin, RX_FORWARDED, "frame after the second reset");
    expect_rx_outcome(MAC_PORT, next_mac, RX_FORWARDED, "frame after the second reset");
    if (rx_uplink_item(PIN_PORT, cut_pin) != null || rx_uplink_item(MAC_PORT, cut_mac) != null)
      fail("a frame cut by the second reset reached the uplink");
    expected[8 * RX_FORWARDED + PIN_PORT] = 1;
    expected[8 * RX_FORWARDED + MAC_PORT] = 1;
    expected[8 * RX_RESET + PIN_PORT] = 1;
    expected[8 * RX_RESET + MAC_PORT] = corrupt_expectation() ? 2 : 1;
    expect_rx_counters(expected, "after the second rx_clk reset");
  endtask

