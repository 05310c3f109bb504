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

  // the uplink item that carried a receive frame, once the model has finished
  function automatic uplink_model_pkg::uplink_item rx_uplink_item(int port, int number);
    foreach (receive_model.lines[i])
      if (receive_model.lines[i].port == port && receive_model.lines[i].number == number)
        return receive_model.lines[i].sent;
    return null;
  endfunction

  // RX_DV rising in the first rx_clk cycle
  // The release crosses the flops of u_rx_release. Its first stage goes high at
  // an RXC edge, rx_rst falls as the last stage follows, and the edge after that
  // is the first cycle. The frame is queued on the PHY when the first stage is
  // seen, with its first byte due at that edge. The landing is read at the
  // falling edges, where rx_rst and the IDDRX1F's rising sample are settled.
  task automatic test_first_access_rx();
    localparam int PORT = 5;
    int      depth = $bits(dut.g_port[PORT].u_rx.u_rx_release.stages);
    int      first;
    int      second;
    realtime period;
    realtime stage_time;
    realtime aim;
    realtime first_cycle;
    bit      dv_before;
    bit      dv_first;
    int      expected[int];
    uplink_model_pkg::uplink_item first_item;
    uplink_model_pkg::uplink_item second_item;

    wait_core_ready();
    wait_uplink_ready();
    write_register(ADDR_RESET_CTRL, 32'(1 << (16 + PORT)));
    wait_us(2.0);

    fork
      write_register(ADDR_RESET_CTRL, 0);
      begin
        wait (dut.g_port[PORT].u_rx.u_rx_release.stages[0] === 1'b1);
        stage_time = $realtime;
        period = 2.0 * g_phy[PORT].u_phy.rx_half_period;
        aim = stage_time + real'(depth + aim_shift()) * period;
        first = rx_send(PORT, rx_good(PORT, 64, 12, aim - period / 4.0));
        second = rx_send(PORT, rx_good(PORT, 200));
      end
      begin
        bit in_reset = 0;
        forever begin
          @(negedge rgmii_rxc[PORT]);
          if (dut.g_port[PORT].u_rx.rx_rst === 1'b1) in_reset = 1;
          else if (in_reset) break;
        end
        dv_before = dut.g_port[PORT].u_rx.g_lane[4].u_sample.rising_bit;
        @(posedge rgmii_rxc[PORT]);
        first_cycle = $realtime;
        @(negedge rgmii_rxc[PORT]);
        dv_first = dut.g_port[PORT].u_rx.g_lane[4].u_sample.rising_bit;
      end
    join

    if (!(dv_first && !dv_before))
      fail($sformatf("RX_DV on the pins is %0d at the last edge with rx_rst high and %0d at the first cycle (%0.1f ps), not a rise",
                     dv_before, dv_first, first_cycle));
    else
      note($sformatf("port %0d: rx_clk reset released, RX_DV rises at the first cycle, %0.1f ps", PORT, first_cycle));
    receive_model.rx_release_seen(PORT, first_cycle);

    receive_finish();
    expect_rx_outcome(PORT, first, RX_FORWARDED, "frame whose RX_DV rose in the first rx_clk cycle");
    expect_rx_outcome(PORT, second, RX_FORWARDED, "frame behind it");
    first_item = rx_uplink_item(PORT, first);
    second_item = rx_uplink_item(PORT, second);
    if (first_item != null && second_item != null && first_item.number > second_item.number)
      fail("the first-cycle frame left on the uplink after the frame behind it");
    expected[8 * RX_FORWARDED + PORT] = corrupt_expectation() ? 3 : 2;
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
  // A first up_clk reset restarts the training, and three frames arrive during it,
  // so the merge holds them. A second reset begins before that training ends, and
  // the frames wait through it. With AIM_SHIFT they come once the second reset
  // has begun and are refused.
  task automatic test_first_access_up();
    localparam realtime DECISION_PS = 0.5e6;
    int      ports[3] = '{6, 2, 4};
    int      order[3] = '{1, 2, 0};
    int      numbers[3];
    realtime training = real'(TRAINING_CYCLES) * 1.0e6 / 150.0;
    realtime first_release;
    realtime second_set;
    realtime frames_end = 0;
    realtime released;
    realtime first_cycle;
    logic [NUM_PORTS-1:0] ready_first;
    logic [NUM_PORTS-1:0] ready_expected = '0;
    int      expected[int];
    uplink_model_pkg::uplink_item items[3];

    wait_core_ready();
    wait_uplink_ready();

    // training restarted
    write_register(ADDR_RESET_CTRL, 32'(1 << RESET_UP_CLK));
    wait_us(2.0);
    fork
      write_register(ADDR_RESET_CTRL, 0);
      begin
        wait (dut.up_rst === 1'b0);
        first_release = $realtime;
      end
    join

    // frames during that training, then the second reset
    if (aim_shift() == 0) send_waiting_frames(ports, first_release + 1.0e6, numbers, frames_end);
    fork
      write_register(ADDR_RESET_CTRL, 32'(1 << RESET_UP_CLK));
      begin
        wait (dut.up_rst === 1'b1);
        second_set = $realtime;
      end
    join
    if (aim_shift() != 0) send_waiting_frames(ports, second_set + 1.0e6, numbers, frames_end);
    if (aim_shift() == 0 && frames_end + 1.0e6 > second_set)
      fail($sformatf("receive frames ended at %0.0f ps, not whole before the up_clk reset at %0.0f ps",
                     frames_end, second_set));
    if (second_set > first_release + training)
      fail($sformatf("second up_clk reset at %0.0f ps, after the training that ended at %0.0f ps",
                     second_set, first_release + training));
    wait_us(3.0);

    // the ports' frame flags as the merge sees them from the first cycle
    fork
      write_register(ADDR_RESET_CTRL, 0);
      begin
        wait (dut.up_rst === 1'b0);
        released = $realtime;
        @(posedge dut.up_clk);
        first_cycle = $realtime;
        @(negedge dut.up_clk);
        ready_first = dut.rx_frame_ready;
      end
    join
    foreach (ports[i]) ready_expected[ports[i]] = 1'b1;
    if (ready_first !== ready_expected)
      fail($sformatf("receive FIFOs show whole frames on ports %08b after the first up_clk cycle, expected %08b",
                     ready_first, ready_expected));
    note($sformatf("up_clk reset released, first cycle at %0.1f ps", first_cycle));

    // after the training, from port 0 on, one after the other
    receive_finish();
    foreach (order[k]) begin
      int i = order[k];
      expect_rx_outcome(ports[i], numbers[i], RX_FORWARDED, "frame waiting at the up_clk release");
      items[k] = rx_uplink_item(ports[i], numbers[i]);
    end
    if (items[0] != null) begin
      realtime start = items[0].word_time[0];
      if (start < first_cycle + training || start > first_cycle + training + DECISION_PS)
        fail($sformatf("first waiting frame on the uplink %0.3f us after the first up_clk cycle, expected %0.3f to %0.3f",
                       (start - first_cycle) / 1.0e6, training / 1.0e6, (training + DECISION_PS) / 1.0e6));
      else
        note($sformatf("first waiting frame on the uplink %0.3f us after the first up_clk cycle", (start - first_cycle) / 1.0e6));
      foreach (receive_model.items[n])
        if (!receive_model.items[n].block && receive_model.items[n].word_time[0] > released &&
            receive_model.items[n].number < items[0].number)
          fail($sformatf("uplink frame %0d sent after the up_clk release ahead of the waiting frames", n));
    end
    for (int k = 1; k < 3; k++)
      if (items[k - 1] != null && items[k] != null && items[k].number != items[k - 1].number + 1)
        fail($sformatf("port %0d frame is uplink item %0d, not the item right after port %0d's frame (%0d)",
                       ports[order[k]], items[k].number, ports[order[k - 1]], items[k - 1].number));

    foreach (ports[i]) expected[8 * RX_FORWARDED + ports[i]] = 1;
    if (corrupt_expectation()) expected[8 * RX_RESET + ports[0]] = 1;
    expect_rx_counters(expected, "after the up_clk reset");
  endtask

  task automatic send_waiting_frames(int ports[3], realtime start_time, output int numbers[3],
                                     inout realtime frames_end);
    foreach (ports[i]) begin
      int length = 64 + 4 * i;
      numbers[i] = rx_send(ports[i], rx_good(ports[i], length, 12, start_time));
      if (start_time + rx_line_time(length) > frames_end) frames_end = start_time + rx_line_time(length);
    end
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
