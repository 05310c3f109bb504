// Bring-up and checks shared by the tests

  // SPI writes are ignored during power-on reset.
  task automatic wait_core_ready();
    wait (cycle_zero_known);
    wait_us(1.0);
  endtask

  task automatic wait_until_cycle(longint cycle);
    while (now_cycle() < cycle) wait_cycles(1);
  endtask

  // A boundary whose next period has the ordinary length (6,689 or 6,690
  // cycles at numerology 0), so that a close offset lands a known distance
  // after the boundary that follows.
  task automatic wait_plain_boundary(output int s);
    do begin
      wait_boundaries(1);
      s = current_symbol();
    end while ((s + 1) % 7 == 0);
  endtask

  // the count-th grant to a flow of a port after a cycle, waiting for it
  task automatic wait_grant(int port, int flow, longint after, int count, output grant_event_t grant);
    forever begin
      int seen = 0;
      foreach (grant_log[i]) begin
        if (grant_log[i].port != port || grant_log[i].flow != flow || grant_log[i].cycle <= after) continue;
        seen++;
        if (seen == count) begin
          grant = grant_log[i];
          return;
        end
      end
      wait_cycles(1);
    end
  endtask

  // W(L), the core cycles of preamble, SFD and frame on the wire
  function automatic int wire_cycles(int length);
    return (3 * (length + 8) + 3) / 4;
  endfunction

  // The port's wire_free after one of its grants, booked in quarter cycles from
  // the port's grant log. A start later than m + G took over the quarters left by
  // the frame before.
  function automatic longint booked_wire_free(int port, longint grant_cycle);
    longint wire_free = 0;
    int     early = 0;
    foreach (grant_log[i]) begin
      int quarters;
      if (grant_log[i].port != port || grant_log[i].cycle > grant_cycle) continue;
      quarters = grant_log[i].length % 4;
      if (grant_log[i].start > grant_log[i].mask_cycle + ref_model::GRANT_LATENCY) quarters += early;
      wire_free = grant_log[i].start + wire_cycles(grant_log[i].length) + ref_model::GAP_CYCLES
                  - ((quarters >= 4) ? 1 : 0);
      early = quarters % 4;
    end
    return wire_free;
  endfunction

  task automatic start_card(int mu, int shift = 0);
    set_control(1, mu, shift);
    wait_synchronized();
    wait_boundaries(2);
  endtask

  task automatic expect_all_sent(int port, byte_queue_t frames[$], string what);
    foreach (frames[i]) expect_sent(port, frames[i], $sformatf("%s %0d", what, i));
  endtask

  // frames of one flow leave in the order they were sent
  task automatic expect_order(int port, byte_queue_t frames[$], string what);
    int previous = -1;
    foreach (frames[i]) begin
      int index = find_egress(port, frames[i]);
      if (index < 0) continue;
      if (index < previous) fail($sformatf("%s %0d left out of order", what, i));
      previous = index;
    end
  endtask

  task automatic expect_egress_count(int port, int expected);
    if (egress_count(port) != expected)
      fail($sformatf("port %0d sent %0d frames, expected %0d", port, egress_count(port), expected));
  endtask

  task automatic expect_no_errored_frames();
    foreach (egress_all[i])
      if (egress_all[i].tx_error) fail($sformatf("port %0d frame %0d sent with TX_ER", egress_all[i].port, i));
  endtask

  task automatic expect_uplink_training();
    if (!u_lvds_sink.running) fail("uplink: no clock seen");
    else if (u_lvds_sink.good_blocks == 0) fail("uplink: no good training block seen");
  endtask

  // Steady traffic: one frame a symbol on flow 0 of each port in the mask,
  // each for the window that opens at the next boundary.
  class traffic_record;
    int          port;
    byte_queue_t bytes;
    realtime     queued;
  endclass

  traffic_record traffic_log[$];
  bit          traffic_running;
  int          traffic_seed;

  function automatic int traffic_eaxc(int port);
    return 16'h0700 + port;
  endfunction

  task automatic configure_traffic(int port_mask);
    for (int p = 0; p < NUM_PORTS; p++)
      if (port_mask[p])
        configure_flow(p, 0, 2, 4, 100, 1500, 3000, 3000, 8000, traffic_eaxc(p), PLANE_USER);
  endtask

  task automatic start_traffic(int port_mask, int length);
    traffic_running = 1;
    fork
      while (traffic_running) begin
        int s = current_symbol();
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (port_mask[p]) begin
            traffic_record record = new();
            record.port = p;
            record.bytes = ecpri_frame(traffic_eaxc(p), PLANE_USER, s + 3, length, 10000 + traffic_seed);
            record.queued = $realtime;
            traffic_seed++;
            send_frame(record.bytes);
            traffic_log.push_back(record);
          end
        end
        wait_boundaries(1);
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_running = 0;
    wait_boundaries(1);
    wait_source_idle();
    wait_boundaries(3);
  endtask

  // Every traffic frame queued in the given time span must have been sent intact.
  task automatic expect_traffic_sent(int port, realtime from_time, realtime to_time);
    foreach (traffic_log[i])
      if (traffic_log[i].port == port && traffic_log[i].queued >= from_time &&
          traffic_log[i].queued <= to_time)
        expect_sent(port, traffic_log[i].bytes, $sformatf("port %0d traffic frame %0d", port, i));
  endtask

  task automatic read_global(int offset, output int value);
    logic [31:0] word;
    read_register(ADDR_GLOBAL_COUNT + offset, word);
    value = int'(word);
  endtask
