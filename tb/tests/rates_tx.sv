// rates_tx: all eight RGMII ports sending 64-byte frames back to back

  task automatic test_rates_tx();
    // 108 frames of 63 planned cycles each fill 6,804 cycles of a port's wire,
    // more than the longest symbol at numerology 0 (6,738.28 cycles), so each
    // symbol's frames last until the next symbol's window has opened.
    localparam int PER_SYMBOL = 108;
    localparam int BATCH = PER_SYMBOL * NUM_PORTS;
    localparam int LENGTH = 64;
    int     batches;
    int     prefill = BATCH * 13 / 4;
    int     boundary_mark;
    longint offered = 0;
    longint egress_total = 0;

    rate_settings();
    batches = scaled(12);
    wait_core_ready();
    set_control(0, 0);
    rates_configure(0, 20, 13375, 16000);
    start_card(0);

    // The frames of batch b are for symbol S0 + b, whose window opens at that
    // symbol's boundary. The link runs ahead and fills each port with 351 frames
    // (702 of its 768 cells) before S0 opens. From then on it delivers 1.15
    // million frames a second to each port, which sends 1.49 million, so the
    // backlog lasts about 1 ms, longer than the twelve batches take.
    wait_boundaries(1);
    boundary_mark = boundary_log.size();
    for (int b = 0; b < batches; b++)
      for (int j = 0; j < BATCH; j++) begin
        int n = b * BATCH + j;
        if (n == prefill) begin
          while (boundary_log.size() < boundary_mark + 6) #(100000);
          note($sformatf("prefill of %0d frames done, symbol %0d", prefill, current_symbol()));
        end
        rates_offer(rates_flow(j % NUM_PORTS, (j / NUM_PORTS) % 4), LENGTH, boundary_log[boundary_mark - 1].symbol + 6 + b,
                    n);
        offered++;
        if (j == BATCH - 1) note($sformatf("batch %0d offered, %0d frames sent", b, egress_all.size()));
      end
    wait_source_idle();
    wait_drained();

    for (int p = 0; p < NUM_PORTS; p++) egress_total += egress_count(p);
    rate_count("offered_frames", offered);
    rate_count("sent", egress_total);
    rate_at_most("not_sent", offered - egress_total, "frames", 0);
    expect_no_errored_frames();

    // The last batch is left out, since the backlog runs out in it.
    for (int p = 0; p < NUM_PORTS; p++) port_line_rate(p, 0, PER_SYMBOL * (batches - 1) - 1);
  endtask
