// resets_tx_after_ecc: a tx_clk reset cuts a frame whose double error the port has already taken

  task automatic test_resets_tx_after_ecc();
    localparam int PORT = 3;
    localparam int EAXC = 16'h0B00;
    localparam int INJECT_DOUBLE = 1 << 9;
    localparam int LENGTH = 1518;
    // The port takes one core word every two cycles, so the whole frame has left
    // the queue manager this long after its grant.
    localparam longint HANDED_CYCLES = 2 * (LENGTH / 8) + 64;
    byte_queue_t errored;
    byte_queue_t after;
    realtime write_time;
    longint grant_cycle = -1;
    longint reset_cycle;
    int grants;
    int seen = 0;

    wait_core_ready();
    configure_flow(PORT, 0, 2, 4, 100, 1500, 3000, 3000, 8000, EAXC, PLANE_USER);
    start_card(3);

    // Double error in about word 150 of the frame's 190. A write takes effect
    // 4.5 us after it starts (56 bits at 80 ns), and word 150 reaches the buffer
    // about 2.3 us after the frame's first byte leaves the source.
    wait_boundaries(1);
    errored = ecpri_frame(EAXC, PLANE_USER, current_symbol() + 3, LENGTH, 1);
    write_time = $realtime;
    send_frame_at(errored, write_time + 2.2e6);
    grants = grant_log.size();
    write_register(ADDR_ECC_INJECT, 32'(1 << PORT) | INJECT_DOUBLE);

    while (grant_cycle < 0) begin
      @(posedge core_clk);
      for (int i = grants; i < grant_log.size(); i++)
        if (grant_log[i].port == PORT) grant_cycle = grant_log[i].cycle;
      grants = grant_log.size();
    end

    // reset about 6 us into the frame's 12 us on the wire
    wait_us(1.5);
    write_register(ADDR_RESET_CTRL, 32'(1 << (8 + PORT)));
    reset_cycle = now_cycle();
    wait_us(3.0);
    write_register(ADDR_RESET_CTRL, 0);
    if (reset_cycle - grant_cycle < HANDED_CYCLES)
      fail($sformatf("reset %0d cycles after the grant, before the port had taken the whole frame (%0d)",
                     reset_cycle - grant_cycle, HANDED_CYCLES));

    after = ecpri_frame(EAXC, PLANE_USER, current_symbol() + 3, 256, 2);
    send_frame(after);
    wait_boundaries(6);

    // The MAC must not have reached the errored word: the frame ends early, without TX_ER.
    foreach (egress_all[i]) begin
      egress_record record = egress_all[i];
      if (record.port != PORT) continue;
      if (seen == 0) begin
        if (record.tx_error)
          fail("port frame with the double error reached TX_ER before the reset");
        else if (record.bytes.size() >= LENGTH)
          fail($sformatf("port frame with the double error not cut (%0d bytes)", record.bytes.size()));
        else
          for (int n = 0; n + 1 < record.bytes.size(); n++)
            if (record.bytes[n] != errored[n]) begin
              fail($sformatf("cut frame differs at byte %0d", n));
              break;
            end
      end
      seen++;
    end
    expect_egress_count(PORT, 2);
    expect_sent(PORT, after, "frame after the reset");

    expect_global_counter(ADDR_GLOBAL_COUNT + 16'h18 + PORT, 1);
    expect_global_counter(ADDR_GLOBAL_COUNT + 16'h10 + PORT, 0);
    expect_flow_counter(global_flow(PORT, 0), KIND_SENT, 2);
  endtask
