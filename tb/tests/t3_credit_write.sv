// t3_credit_write: a CREDIT write in each cycle from m - 2 to m + 3 around a grant

  // Host writes placed to the cycle. t4_reset_grant uses them too.
  localparam realtime SPI_LAST_EDGE_PS = 4440.0e3;

  longint host_strobe_cycle[int];

  always @(posedge core_clk)
    if (cycle_zero_known && dut.cfg_write) host_strobe_cycle[int'(dut.cfg_address)] = now_cycle();

  function automatic longint next_mask_cycle(longint cycle);
    return ((cycle + 7) / 8) * 8;
  endfunction

  // A write takes effect three cycles after the core sees its last SCK edge, so
  // that edge is put half a cycle before a core edge, clear of the synchronizer.
  // The strobe is watched, and the cycle it came in is returned (-1 if none).
  task automatic write_register_at(int address, logic [31:0] value, longint effect, output longint landed);
    logic [31:0] data[$];
    realtime start = cycle_zero_time + (real'(effect) - 3.5) * CORE_PERIOD_PS - SPI_LAST_EDGE_PS;

    landed = -1;
    data.push_back(value);
    if (start <= $realtime) begin
      fail($sformatf("write to 0x%04h for cycle %0d asked for too late", address, effect));
      return;
    end
    #(start - $realtime);
    if (u_spi.busy || spi_requests.size() != 0) begin
      fail($sformatf("SPI bus busy when the write to 0x%04h for cycle %0d was due", address, effect));
      return;
    end
    host_strobe_cycle.delete(address);
    u_spi.write_burst(16'(address), data);
    if (host_strobe_cycle.exists(address)) landed = host_strobe_cycle[address];
    else fail($sformatf("write to 0x%04h for cycle %0d gave no strobe", address, effect));
  endtask

  task automatic test_t3_credit_write();
    localparam int PORT = 3;
    localparam int FLOW = 3;
    localparam int EAXC = 16'h0C03;
    localparam int OPEN = 700;
    localparam int CLOSE = 1671;
    localparam int LENGTH = 1200;
    localparam int FULL = 1518;
    localparam int SMALL = 256;
    localparam int FIRST = -2;
    localparam int LAST = 3;
    int g = global_flow(PORT, FLOW);
    int credit_address = ADDR_FLOW_CONFIG + 8 * g + FIELD_CREDIT;
    int credit_now_address = ADDR_FLOW_CONFIG + 8 * g + FIELD_CREDIT_NOW;
    bit placed[int];
    int frames = 0;
    int sent = 0;

    // R = 0 keeps the credit where the write and the debit leave it.
    wait_core_ready();
    configure_flow(PORT, FLOW, 1, 4, OPEN, CLOSE, 0, FULL, 4000, EAXC, PLANE_USER);
    start_card(3);

    for (int attempt = 0; attempt < 3 * (LAST - FIRST + 1) && placed.size() < LAST - FIRST + 1; attempt++) begin
      int wanted = FIRST;
      int offset;
      int s;
      longint boundary_cycle;
      longint m;
      longint landed;
      int grants_before;
      int granted_mask = -1;
      byte_queue_t bytes;
      logic [31:0] value;
      longint model_value;
      string what;

      while (placed.exists(wanted)) wanted++;

      // full burst limit, then a 1,200-byte head for the window that opens at
      // the next boundary, 700 cycles after it
      write_register(credit_address, 32'(FULL) << 16);
      wait_boundaries(1);
      s = current_symbol();
      bytes = ecpri_frame(EAXC, PLANE_USER, s + 2, LENGTH, attempt);
      send_frame(bytes);
      frames++;
      @(boundary_event);
      boundary_cycle = boundary_log[boundary_log.size() - 1].cycle;
      grants_before = grant_log.size();

      // The port is idle and the head is in, so the first mask-stage cycle at or
      // after the opening decides.
      m = next_mask_cycle(boundary_cycle + OPEN);
      write_register_at(credit_address, 32'(SMALL) << 16, m + wanted, landed);
      offset = int'(landed - m);
      what = $sformatf("CREDIT write at m%0s%0d", offset < 0 ? "" : "+", offset);
      note($sformatf("%s (boundary %0d, m %0d, strobe %0d)", what, boundary_cycle, m, landed));

      // the window has closed and a late drop is done by then
      wait_cycles(int'(boundary_cycle + CLOSE + 100 - now_cycle()));
      if (find_egress(PORT, bytes) >= 0) sent++;
      if (landed < 0 || offset < FIRST || offset > LAST) continue;
      placed[offset] = 1;

      for (int i = grants_before; i < grant_log.size(); i++)
        if (grant_log[i].port == PORT && grant_log[i].flow == FLOW) granted_mask = int'(grant_log[i].mask_cycle - m);

      // The frame must not leave under a 256-byte burst limit. A write after the
      // grant cycle m + 2 finds the frame already granted from m.
      if (find_egress(PORT, bytes) >= 0) begin
        if (offset <= 2)
          fail($sformatf("%s: the %0d-byte frame left under a %0d-byte burst limit (granted from m%0s%0d)",
                         what, LENGTH, SMALL, granted_mask < 0 ? "" : "+", granted_mask));
      end else if (offset == 3) begin
        fail($sformatf("%s: the frame eligible in m was not sent", what));
      end
      if (offset == 3 && granted_mask != 0 && granted_mask != -1)
        fail($sformatf("%s: granted from m%0s%0d, expected m", what, granted_mask < 0 ? "" : "+", granted_mask));

      // the credit is the new burst limit in every case
      read_register(credit_now_address, value);
      model.read_counter(credit_now_address, value);
      model_value = model.expected_counter(credit_now_address);
      note($sformatf("%s: CREDIT_NOW %0d, model %0d", what, value, model_value));
      if (value != 32'(SMALL))
        fail($sformatf("%s: CREDIT_NOW reads %0d, expected %0d", what, value, SMALL));
      if (model_value >= 0 && value != 32'(model_value))
        fail($sformatf("%s: CREDIT_NOW reads %0d, model %0d", what, value, model_value));
    end

    for (int offset = FIRST; offset <= LAST; offset++)
      if (!placed.exists(offset))
        fail($sformatf("no CREDIT write could be placed at m%0s%0d", offset < 0 ? "" : "+", offset));

    expect_flow_counter(g, KIND_SENT, sent);
    expect_flow_counter(g, KIND_LATE, frames - sent);
    expected_total[g] = frames;
  endtask
