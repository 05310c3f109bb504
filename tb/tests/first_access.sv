// first_access_core, _rx, _tx, _up, _in: an access in the first cycle after each domain reset

  // SPI in the first core cycle
  // SCK must reach the pin between edges R-3 and R-2 of core_clk, R being the edge
  // at which core_rst falls, so that the edge detector shows it in cycle R+1. We
  // count the edges of the power-on counter to find R ahead of time.
  realtime spi_first_sck;
  bit      spi_strobe_first;

  task automatic aim_spi_at_core_release(bit read, output logic [31:0] read_value);
    localparam int LEAD_CYCLES = 16;
    realtime count_edge;
    realtime sck_time;
    realtime release_edge;
    int edges_before = -1;
    logic [31:0] words[$];

    wait (dut.u_clock_reset.por_count == 13'(4096 - LEAD_CYCLES));
    count_edge = core_edge_times[core_edge_times.size() - 1];
    // the count reaches 4,096 at LEAD_CYCLES edges on, core_run rises two later
    sck_time = count_edge + (real'(LEAD_CYCLES) - 0.5 + real'(aim_shift())) * CORE_PERIOD_PS;

    fork
      begin
        wait (dut.core_rst === 1'b1);
        wait (dut.core_rst === 1'b0);
        release_edge = $realtime;
        @(posedge core_clk);
        spi_strobe_first = dut.u_host.bit_strobe;
      end
      begin
        spi_first_sck = -1.0;
        @(negedge spi_cs_n);
        @(posedge spi_sck);
        spi_first_sck = $realtime;
        wait (dut.core_rst === 1'b0);
        edges_before = core_edges_between(spi_first_sck, $realtime);
      end
      begin
        #(sck_time - 40000.0 - $realtime);
        if (read) begin
          u_spi.read_burst(ADDR_ID, 1, words);
          read_value = words[0];
        end else begin
          words.push_back(0);
          u_spi.write_burst(ADDR_PHY_CONTROL, words);
        end
      end
    join

    if (edges_before != 3)
      fail($sformatf("first SCK edge at %0.1f ps is %0d core edges before core_rst falls, not 3",
                     spi_first_sck, edges_before));
    else if (!spi_strobe_first)
      fail("SCK edge not seen by the SPI slave in the first core cycle");
    else
      note($sformatf("first SCK edge at %0.1f ps, core_rst released at %0.1f ps", spi_first_sck, release_edge));
  endtask

  task automatic test_first_access_core();
    logic [31:0] value;

    // a write as power-on reset ends
    aim_spi_at_core_release(0, value);
    wait_core_ready();
    if (phy_reset_n !== 1'b1) fail("PHY_CONTROL write in the first core cycle not applied");
    expect_register(ADDR_PHY_CONTROL, 0);

    // a read as the reset after a loss of lock of PLL B ends
    fork
      begin
        lose_lock(1, 2.0e6);
        restart_harness();
      end
      aim_spi_at_core_release(1, value);
    join
    if (value !== CARD_ID)
      fail($sformatf("ID read in the first core cycle returned 0x%08h", value));
    if (phy_reset_n !== 1'b0) fail("phy_reset_n not low after the second power-on reset");
    expect_register(ADDR_STATUS, 32'h30, 32'h30);
  endtask

  // RX_DV rising in the first rx_clk cycle
  // The MAC sees RX_DV two RXC edges after the pin (IDDRX1F). The first cycle is
  // the edge after the one at which rx_rst falls, so the pin must carry RX_DV at
  // the first RXC edge after rx_request falls. rx_request follows the soft reset
  // bit one core cycle later.
  task automatic test_first_access_rx();
    localparam int PORT = 5;
    byte_queue_t frame = ecpri_frame(16'h0123, PLANE_USER, 0, 64, 77);
    realtime request_fall;
    realtime first_rise;
    realtime end_time;
    bit      dv_before;
    bit      dv_first;
    int      expected[int];

    wait_core_ready();
    u_lvds_sink.strict = 0;
    write_register(ADDR_RESET_CTRL, 32'(1 << (16 + PORT)));
    wait_us(2.0);

    fork
      write_register(ADDR_RESET_CTRL, 0);
      begin
        @(negedge dut.rx_soft_reset[PORT]);
        request_fall = $realtime + CORE_PERIOD_PS;
        first_rise = rx_rise_after(PORT, request_fall) + 8000.0 * real'(aim_shift());
        if (first_rise - request_fall < 200.0)
          fail("RXC edge within 200 ps of the rx_clk reset request, the aim is not defined");
        rx_drive_from(PORT, rx_line_bytes(frame), first_rise, end_time);
      end
      begin
        // RX_DV at the MAC at the first edge with rx_rst low, and at the edge before
        bit in_reset = 0;
        bit dv_previous = 1;
        forever begin
          @(posedge rgmii_rxc[PORT]);
          if (dut.g_port[PORT].u_rx.rx_rst === 1'b1) in_reset = 1;
          else if (in_reset) break;
          dv_previous = dut.g_port[PORT].u_rx.rx_dv;
        end
        dv_first = dut.g_port[PORT].u_rx.rx_dv;
        dv_before = dv_previous;
      end
    join

    if (!(dv_first && !dv_before))
      fail($sformatf("RX_DV at the MAC is %0d in the last reset cycle and %0d in the first cycle, not a rise",
                     dv_before, dv_first));

    // forwarded once the uplink has trained
    wait_us(20.0 + real'(TRAINING_CYCLES) / 150.0);
    if (find_uplink(frame) < 0) begin
      fail($sformatf("port %0d frame received in the first cycle not on the uplink", PORT));
      list_uplink_frames();
    end
    expected[8 * RX_FORWARDED + PORT] = corrupt_expectation() ? 2 : 1;
    expect_rx_counters(expected, "after the first-cycle frame");
  endtask

  // A grant in the first core cycle in which the shaper sees the port out of reset
  // The shaper's view of cycle m is the state at the end of m - 10, so the first
  // mask-stage cycle that sees tx_port_reset low is the first on the grid at or
  // after ten cycles past the first cycle with tx_port_reset low.
  task automatic test_first_access_tx();
    localparam int PORT = 1;
    int g = global_flow(PORT, 0);
    byte_queue_t frame;
    longint first_clear = -1;
    longint first_mask;
    longint window_boundary;
    int grants;
    bit granted = 0;
    grant_event_t grant;

    wait_core_ready();
    configure_traffic(8'h01 << PORT);
    start_card(3);
    write_register(ADDR_RESET_CTRL, 32'(1 << (8 + PORT)));
    wait_boundaries(1);

    // window opens at the next boundary and is still open when the reset ends
    frame = ecpri_frame(traffic_eaxc(PORT), PLANE_USER, current_symbol() + 3, 64, 900);
    send_frame(frame);
    wait_boundaries(1);
    window_boundary = boundary_log[boundary_log.size() - 1].cycle;
    grants = grant_log.size();

    fork
      write_register(ADDR_RESET_CTRL, 0);
      begin
        wait (dut.g_port[PORT].tx_port_reset === 1'b0);
        @(posedge core_clk);
        first_clear = now_cycle();
      end
    join
    first_mask = ((first_clear + 10 + 7) / 8) * 8;
    if (first_mask < window_boundary + 100 || first_mask + 24 + 54 > window_boundary + 1500)
      fail($sformatf("first mask-stage cycle %0d outside the frame's window from boundary %0d", first_mask,
                     window_boundary));

    wait_boundaries(3);
    for (int i = grants; i < grant_log.size(); i++)
      if (grant_log[i].port == PORT && !granted) begin
        grant = grant_log[i];
        granted = 1;
      end
    if (corrupt_expectation()) first_mask += 8;
    if (!granted) fail($sformatf("no grant on port %0d after its tx_clk reset", PORT));
    else if (grant.mask_cycle != first_mask)
      fail($sformatf("first grant after the tx_clk reset for mask-stage cycle %0d, expected %0d (port clear from %0d)",
                     grant.mask_cycle, first_mask, first_clear));
    expect_sent(PORT, frame, "frame granted in the first cycle");
    expect_flow_counter(g, KIND_SENT, 1);
    expected_total[g] = 1;
  endtask

  // Whole frames waiting in the receive FIFOs when up_clk leaves reset
  // They are received during the 200 us of training after power-on, so the merge
  // holds them, then up_clk is reset. With AIM_SHIFT they arrive after the reset
  // has begun and are refused.
  task automatic test_first_access_up();
    int ports[3] = '{6, 2, 4};
    byte_queue_t frames[3];
    realtime last_end = 0;
    realtime reset_set;
    realtime released;
    realtime training;
    int expected[int];

    wait_core_ready();
    u_lvds_sink.strict = 0;
    if (aim_shift() != 0) begin
      write_register(ADDR_RESET_CTRL, 32'(1 << RESET_UP_CLK));
      reset_set = $realtime;
    end
    foreach (ports[i]) begin
      realtime end_time;
      frames[i] = ecpri_frame(16'h0200 + ports[i], PLANE_USER, 0, 64 + 4 * i, 600 + i);
      rx_drive(ports[i], frames[i], end_time);
      if (end_time > last_end) last_end = end_time;
    end
    if (aim_shift() == 0) begin
      write_register(ADDR_RESET_CTRL, 32'(1 << RESET_UP_CLK));
      reset_set = $realtime;
    end
    wait_us(3.0);
    fork
      write_register(ADDR_RESET_CTRL, 0);
      begin
        wait (dut.up_rst === 1'b0);
        released = $realtime;
      end
    join
    if (last_end + 2.0e6 > reset_set)
      fail($sformatf("receive frames ended at %0.0f ps, not whole before the up_clk reset at %0.0f ps",
                     last_end, reset_set));

    // held through the training, then sent from port 0 on
    training = real'(TRAINING_CYCLES) * 1.0e6 / 150.0;
    #(released + training - 1.0e6 - $realtime);
    foreach (frames[i])
      if (find_uplink(frames[i]) >= 0) fail($sformatf("port %0d frame sent during the training", ports[i]));
    wait_us(30.0);
    begin
      int order[3] = '{1, 2, 0};
      int previous = -1;
      foreach (order[k]) begin
        int index = find_uplink(frames[order[k]]);
        if (index < 0) fail($sformatf("port %0d frame not sent after the up_clk reset", ports[order[k]]));
        else if (uplink_frames[index].start_time < released + training - 1.0e6)
          fail($sformatf("port %0d frame sent %0.1f us after the release, inside the training",
                         ports[order[k]], (uplink_frames[index].start_time - released) / 1.0e6));
        else if (index < previous) fail($sformatf("port %0d frame out of round-robin order", ports[order[k]]));
        previous = index;
      end
    end
    if (check_errors != 0) list_uplink_frames();
    foreach (ports[i]) expected[8 * RX_FORWARDED + ports[i]] = 1;
    if (corrupt_expectation()) expected[8 * RX_RESET + ports[0]] = 1;
    expect_rx_counters(expected, "after the up_clk reset");
  endtask

  // Training from the first in_clk cycle, then the first frame after link-up
  task automatic test_first_access_in();
    realtime release_time;
    realtime first_cycle;
    byte_queue_t frame;
    longint up_cycle;
    int decisions;
    bit admitted = 0;

    wait_core_ready();
    configure_traffic(8'h01);
    start_card(3);

    write_register(ADDR_RESET_CTRL, 32'(1 << RESET_IN_CLK));
    u_lvds_source.retrain(300.0e6);
    wait_us(3.0);
    if (aim_shift() != 0) u_lvds_source.retrain(0);
    fork
      write_register(ADDR_RESET_CTRL, 0);
      begin
        wait (dut.u_ingress.u_logic.in_rst === 1'b0);
        release_time = $realtime;
        @(posedge dut.u_ingress.in_clk);
        first_cycle = $realtime;
      end
    join
    if (!(u_lvds_source.training_until > first_cycle + 1.0e6))
      fail("the LVDS source was not sending training blocks in the first in_clk cycle");
    if (check_errors != 0) return;
    note($sformatf("in_clk reset released at %0.1f ps, first cycle at %0.1f ps", release_time, first_cycle));

    while (!link_up_seen) wait_cycles(16);
    up_cycle = link_change_log[link_change_log.size() - 1];
    u_lvds_source.retrain(0);

    // The first frame after link-up, sent after the boundary at which admission
    // resumes, is admitted as usual.
    wait_synchronized();
    wait_boundaries(1);
    decisions = decision_log.size();
    frame = ecpri_frame(traffic_eaxc(0), PLANE_USER, current_symbol() + 3, 64, 950);
    send_frame(frame);
    wait_boundaries(5);
    for (int i = decisions; i < decision_log.size(); i++)
      if (decision_log[i].result == PARSER_ADMITTED) admitted = 1;
    if (!admitted) fail("first frame after the in_clk reset not admitted");
    expect_sent(0, frame, "first frame after the in_clk reset");
    expect_no_errored_frames();
  endtask
