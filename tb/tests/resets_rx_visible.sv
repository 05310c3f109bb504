// resets_rx_visible: rx_clk and up_clk resets in each rx_clk cycle around a frame's publication in port 3's receive FIFO

  localparam int PUBLISH_PORT = 3;

  // rx_clk cycles of port 3, numbered by the edge that starts them. A reset rise
  // is read when it happens, like tx_reset_rise.
  longint  rxv_cycle;
  realtime rxv_cycle_time;
  bit      rxv_watch;
  longint  rxv_published = -1;
  realtime rxv_published_time;
  logic [10:0] rxv_publish_before;
  longint  rxv_reset_rise = -1;
  realtime rxv_reset_time;

  always @(posedge rgmii_rxc[PUBLISH_PORT]) begin
    rxv_cycle++;
    rxv_cycle_time = $realtime;
    #1;
    if (rxv_watch && rxv_published < 0
        && dut.g_port[PUBLISH_PORT].u_rx.u_fifo.publish_ptr !== rxv_publish_before) begin
      rxv_published = rxv_cycle;
      rxv_published_time = rxv_cycle_time;
    end
  end

  always @(posedge dut.g_port[PUBLISH_PORT].u_rx.rx_rst) if (rxv_watch) begin
    rxv_reset_rise = rxv_cycle;
    rxv_reset_time = $realtime;
  end

  always @(posedge dut.u_clock_reset.up_rst) if (rxv_watch) begin
    rxv_reset_rise = rxv_cycle;
    rxv_reset_time = $realtime;
  end

  task automatic test_resets_rx_visible();
    localparam int LEAD = 700;
    int first_offset[2] = '{-4, -6};
    int last_offset[2] = '{4, 4};
    localparam realtime RX_PERIOD_PS = 8000.0;
    string names[2] = '{"rx_clk", "up_clk"};
    int reset_bits[2] = '{16 + PUBLISH_PORT, RESET_UP_CLK};
    longint reset_lag[2] = '{2, 2};
    real publish_delay = 100.0;
    int numbers[$];
    int offsets[$];
    int kinds[$];
    bit published[$];

    wait_core_ready();
    wait_uplink_ready();
    receive_model.rx_edges_either = 1;

    // A first frame without a reset gives the delay from the frame's start to publication.
    begin
      realtime start = $realtime + 1.0e6;
      rxv_publish_before = dut.g_port[PUBLISH_PORT].u_rx.u_fifo.publish_ptr;
      rxv_published = -1;
      rxv_watch = 1;
      numbers.push_back(rx_send(PUBLISH_PORT, rx_good(PUBLISH_PORT, 64, 12, start)));
      offsets.push_back(0);
      kinds.push_back(-1);
      published.push_back(1);
      wait_us(3.0);
      rxv_watch = 0;
      if (rxv_published < 0) fail("first receive frame not published");
      else publish_delay = (rxv_published_time - start) / RX_PERIOD_PS;
      note($sformatf("first receive frame: published %0.2f rx_clk cycles after its start time", publish_delay));
    end

    for (int kind = 0; kind < 2; kind++) begin
      bit placed[int];
      for (int attempt = 0; attempt < 3 * (last_offset[kind] - first_offset[kind] + 1)
                            && placed.size() < last_offset[kind] - first_offset[kind] + 1; attempt++) begin
        int wanted = first_offset[kind];
        int offset;
        longint target;
        longint landed;
        longint predicted;
        realtime start;
        realtime rise_time;

        while (placed.exists(wanted)) wanted++;

        // The reset is aimed at core edge target, and publication half an
        // rx_clk cycle into the cycle wanted cycles before the one holding it.
        // An up_clk reset rises at an up_clk edge, within about a core cycle of
        // target.
        target = now_cycle() + LEAD;
        rise_time = cycle_zero_time + real'(target) * CORE_PERIOD_PS;
        start = rise_time - (real'(wanted) + 0.5 + publish_delay) * RX_PERIOD_PS;
        rxv_publish_before = dut.g_port[PUBLISH_PORT].u_rx.u_fifo.publish_ptr;
        rxv_published = -1;
        rxv_reset_rise = -1;
        rxv_watch = 1;
        numbers.push_back(rx_send(PUBLISH_PORT, rx_good(PUBLISH_PORT, 64, 12, start)));
        write_register_at(ADDR_RESET_CTRL, 32'(1) << reset_bits[kind], target - reset_lag[kind], landed);
        wait_cycles(int'(target + 40 - now_cycle()));
        predicted = rxv_cycle + longint'($floor((start + publish_delay * RX_PERIOD_PS - rxv_cycle_time)
                                                 / RX_PERIOD_PS));
        wait_us(1.0);
        write_register(ADDR_RESET_CTRL, 0);
        wait_us(kind == 0 ? 2.0 : 15.0);
        rxv_watch = 0;

        if (landed < 0 || rxv_reset_rise < 0) begin
          offsets.push_back(0);
          kinds.push_back(-1);
          published.push_back(rxv_published >= 0);
          continue;
        end
        reset_lag[kind] = longint'($floor(to_cycle(rxv_reset_time) + 0.5)) - landed;
        if (rxv_published >= 0) begin
          publish_delay = (rxv_published_time - start) / RX_PERIOD_PS;
          offset = int'(rxv_reset_rise - rxv_published);
        end else begin
          offset = int'(rxv_reset_rise - predicted) < -1 ? int'(rxv_reset_rise - predicted) : -1;
        end
        offsets.push_back(offset);
        kinds.push_back(kind);
        published.push_back(rxv_published >= 0);
        note($sformatf("%s reset rising in P%0s%0d (frame %0d, %s, rise in rx_clk cycle %0d at core cycle %0.2f)",
                       names[kind], offset < 0 ? "" : "+", offset, numbers[numbers.size() - 1],
                       rxv_published >= 0 ? $sformatf("published in %0d", rxv_published) : "not published",
                       rxv_reset_rise, to_cycle(rxv_reset_time)));
        if (offset >= first_offset[kind] && offset <= last_offset[kind]) placed[offset] = 1;
      end
      expect_every_offset(placed, first_offset[kind], last_offset[kind], names[kind], "P");
    end

    // A frame that the write side published must leave on the uplink, and one it
    // did not must be a reset drop. The receive model takes a frame at a reset
    // edge as the uplink shows it, and the counters read at the end must agree.
    receive_finish();
    foreach (numbers[i]) begin
      int seen = receive_model.outcome(PUBLISH_PORT, numbers[i]);
      int expected = published[i] ? RX_FORWARDED : RX_RESET;
      string what = kinds[i] < 0 ? "without a reset"
                                 : $sformatf("%s reset in P%0s%0d", names[kinds[i]], offsets[i] < 0 ? "" : "+",
                                             offsets[i]);
      if (kinds[i] >= 0)
        note($sformatf("%s: frame %0d %s, %s", what, numbers[i], published[i] ? "published" : "not published",
                       receive_model.kind_name(seen)));
      if (corrupt_expectation() && i == 1) expected = RX_UNSEEN;
      if (seen != expected)
        fail($sformatf("%s: frame %0d of port %0d %s is %s, expected %s", what, numbers[i], PUBLISH_PORT,
                       published[i] ? "published" : "not published", receive_model.kind_name(seen),
                       receive_model.kind_name(expected)));
    end
  endtask
