// priority_class: class-1 flows ahead of class-0 flows on two ports at once

  task automatic set_class(int port, int flow, int value);
    write_register(ADDR_FLOW_CONFIG + 8 * global_flow(port, flow) + FIELD_CLASS, 32'(value));
  endtask

  longint priority_drop_mask[int];

  // scan drops of port 6, by flow
  always @(posedge core_clk)
    if (cycle_zero_known && dut.g_port[6].u_shaper.trace_late)
      priority_drop_mask[int'(dut.g_port[6].u_shaper.trace_late_flow)] =
        widen_past(now_cycle(), dut.g_port[6].u_shaper.trace_late_mask_cycle);

  function automatic int priority_eaxc(int port, int flow);
    return 16'h0400 | (port << 5) | flow;
  endfunction

  // The flows of one port in the order their frames left it, for messages.
  function automatic string egress_flows(int port, byte_queue_t frames[$], int flows[$]);
    string text = "";
    int    count = egress_count(port);
    for (int index = 0; index < count; index++)
      foreach (frames[i])
        if (same_bytes(egress_at(port, index).bytes, frames[i]))
          text = {text, text == "" ? "" : " ", $sformatf("%0d", flows[i])};
    return text;
  endfunction

  // Every frame must have left the port, in exactly the order given.
  task automatic expect_exact_order(int port, byte_queue_t frames[$], int flows[$], string what);
    int previous = -1;
    bit in_order = 1;
    foreach (frames[i]) begin
      int index = find_egress(port, frames[i]);
      if (index < 0) begin
        fail($sformatf("%s: the frame of flow %0d was not sent", what, flows[i]));
        in_order = 0;
      end else begin
        if (index < previous) in_order = 0;
        previous = index;
      end
    end
    if (!in_order) begin
      string wanted = "";
      foreach (flows[i]) wanted = {wanted, i == 0 ? "" : " ", $sformatf("%0d", flows[i])};
      fail($sformatf("%s: port %0d sent flows %s, expected %s", what, port,
                     egress_flows(port, frames, flows), wanted));
    end else begin
      note($sformatf("%s: port %0d sent flows %s", what, port, egress_flows(port, frames, flows)));
    end
  endtask

  task automatic test_priority_class();
    localparam int ORDER_PORT = 1;
    localparam int MIXED_PORT = 6;
    localparam int OPEN = 100;
    localparam int LATE_OPEN = 600;
    localparam int LENGTH = 64;
    localparam int SHORT_BURST = 300;
    localparam int CREDIT_FLOW = 1;
    localparam int LATE_FLOW = 2;
    localparam real GATE = 32.0;
    localparam int GRANT_LATENCY = 24;
    localparam int SECOND_CREDIT_WIRE = 156;  // W(200)

    // Port 1: class 1 on flows 25, 28, 30 and 31, with later deadlines than every
    // class-0 flow. Flows 25 and 30, and 26 and 29, have equal deadlines. The
    // flows of each port are neighbours, so the counters are read in few bursts.
    int order_flows[7]  = '{25, 26, 27, 28, 29, 30, 31};
    int order_class[7]  = '{1, 0, 0, 1, 0, 1, 1};
    int order_close[7]  = '{1400, 800, 1000, 1200, 800, 1400, 1600};
    int by_class[7]     = '{28, 25, 30, 31, 26, 29, 27};
    int by_deadline[7]  = '{26, 29, 27, 28, 25, 30, 31};

    // Port 6: class 1 on flows 0 and 31, flow 1 with credit for one frame of
    // its two, and flow 2 whose window opens 500 cycles after the others.
    int mixed_flows[7]  = '{0, 31, CREDIT_FLOW, LATE_FLOW, 3, 4, 5};
    int mixed_class[7]  = '{1, 1, 1, 1, 0, 0, 0};
    int mixed_close[7]  = '{1500, 1300, 1400, 1600, 700, 900, 1100};
    int credit_g = global_flow(MIXED_PORT, CREDIT_FLOW);

    byte_queue_t frames[$];
    byte_queue_t expected[$];
    int expected_flows[$];
    byte_queue_t mixed_class0[$];
    byte_queue_t first_credit, second_credit, late_open_frame;
    int   s;
    int   seed = 0;
    longint boundary_cycle;
    longint drop_mask;
    longint landed;
    egress_record late_open_record;

    wait_core_ready();
    foreach (order_flows[i]) begin
      configure_flow(ORDER_PORT, order_flows[i], 1, 4, OPEN, order_close[i], 3000, 3000, 8000,
                     priority_eaxc(ORDER_PORT, order_flows[i]), order_class[i] ? PLANE_CONTROL : PLANE_USER);
      if (order_class[i]) set_class(ORDER_PORT, order_flows[i], 1);
    end
    foreach (mixed_flows[i]) begin
      bit control = mixed_class[i] != 0;
      configure_flow(MIXED_PORT, mixed_flows[i], 1, 4, mixed_flows[i] == LATE_FLOW ? LATE_OPEN : OPEN,
                     mixed_close[i], mixed_flows[i] == CREDIT_FLOW ? 0 : 3000,
                     mixed_flows[i] == CREDIT_FLOW ? SHORT_BURST : 3000, 8000,
                     priority_eaxc(MIXED_PORT, mixed_flows[i]), control ? PLANE_CONTROL : PLANE_USER);
      if (control) set_class(MIXED_PORT, mixed_flows[i], 1);
    end
    start_card(3);

    // Round 1: every head is queued before the windows open at the next boundary.
    wait_boundaries(1);
    s = current_symbol();
    foreach (order_flows[i]) begin
      byte_queue_t bytes = ecpri_frame(priority_eaxc(ORDER_PORT, order_flows[i]),
                                       order_class[i] ? PLANE_CONTROL : PLANE_USER, s + 2, LENGTH, seed++);
      frames.push_back(bytes);
      send_frame(bytes);
    end
    foreach (mixed_flows[i]) begin
      int flow = mixed_flows[i];
      int plane = mixed_class[i] ? PLANE_CONTROL : PLANE_USER;
      if (flow == CREDIT_FLOW) begin
        first_credit = ecpri_frame(priority_eaxc(MIXED_PORT, flow), plane, s + 2, 250, seed++);
        second_credit = ecpri_frame(priority_eaxc(MIXED_PORT, flow), plane, s + 2, 200, seed++);
        send_frame(first_credit);
        send_frame(second_credit);
      end else if (flow == LATE_FLOW) begin
        late_open_frame = ecpri_frame(priority_eaxc(MIXED_PORT, flow), plane, s + 2, LENGTH, seed++);
        send_frame(late_open_frame);
      end else if (mixed_class[i] == 0) begin
        for (int n = 0; n < 2; n++) begin
          byte_queue_t bytes = ecpri_frame(priority_eaxc(MIXED_PORT, flow), plane, s + 2, LENGTH, seed++);
          mixed_class0.push_back(bytes);
          send_frame(bytes);
        end
      end else begin
        byte_queue_t bytes = ecpri_frame(priority_eaxc(MIXED_PORT, flow), plane, s + 2, LENGTH, seed++);
        frames.push_back(bytes);
        send_frame(bytes);
      end
    end
    @(boundary_event);
    boundary_cycle = boundary_log[boundary_log.size() - 1].cycle;

    // Flow 1's second frame never has the credit, and the scan of the first
    // mask-stage cycle m with m + G + W(200) past its close drops it. A CLASS
    // write to the port in m - 1, even one that keeps flow 3 at class 0, takes
    // that decision and the next, so the drop comes from m + 16.
    drop_mask = next_mask_cycle(boundary_cycle + mixed_close[2] - GRANT_LATENCY - SECOND_CREDIT_WIRE + 1);
    write_register_at(ADDR_FLOW_CONFIG + 8 * global_flow(MIXED_PORT, 3) + FIELD_CLASS, 0, drop_mask - 1, landed);
    wait_boundaries(2);
    if (!priority_drop_mask.exists(CREDIT_FLOW))
      fail("flow 1's second frame was not dropped by a scan");
    else if (landed != drop_mask - 1)
      fail($sformatf("CLASS write for m - 1 of the scan drop landed in m%0s%0d", landed < drop_mask ? "" : "+",
                     landed - drop_mask));
    else if (priority_drop_mask[CREDIT_FLOW] != drop_mask + 16)
      fail($sformatf("scan drop of flow 1 from m%0s%0d, expected m + 16 after a CLASS write in m - 1",
                     priority_drop_mask[CREDIT_FLOW] < drop_mask ? "" : "+", priority_drop_mask[CREDIT_FLOW] - drop_mask));
    else
      note($sformatf("CLASS write in m - 1 moved the scan drop of flow 1 from m %0d to m + 16", drop_mask));

    // port 1: class first, then deadline, then flow number
    expected.delete();
    expected_flows.delete();
    foreach (by_class[k])
      foreach (order_flows[i])
        if (order_flows[i] == by_class[k]) begin
          expected.push_back(frames[i]);
          expected_flows.push_back(order_flows[i]);
        end
    expect_exact_order(ORDER_PORT, expected, expected_flows, "classes 1 and 0");

    // Port 6 opens with the three class-1 flows by deadline, flow 1 sending the
    // one frame its credit covers, and the class-0 flows go on while flow 2 is
    // outside its window.
    expected = '{frames[8], first_credit, frames[7], mixed_class0[0]};
    expected_flows = '{31, CREDIT_FLOW, 0, 3};
    expect_exact_order(MIXED_PORT, expected, expected_flows, "class 1 before class 0");
    expect_not_sent(MIXED_PORT, second_credit, "flow 1 frame beyond its credit");
    expect_sent(MIXED_PORT, late_open_frame, "flow 2 frame");
    expect_all_sent(MIXED_PORT, mixed_class0, "class-0 frame of port 6");

    // A class-0 frame granted before flow 2's window opened starts within
    // G + D of the opening. Every one that starts later must follow flow 2.
    late_open_record = egress_at(MIXED_PORT, find_egress(MIXED_PORT, late_open_frame));
    if (late_open_record != null) begin
      real opening = real'(boundary_cycle + (corrupt_expectation() ? OPEN : LATE_OPEN));
      int  opened_after = 0;
      foreach (mixed_class0[i]) begin
        int index = find_egress(MIXED_PORT, mixed_class0[i]);
        egress_record record;
        if (index < 0) continue;
        record = egress_at(MIXED_PORT, index);
        if (record.first_preamble_cycle < opening) opened_after++;
        if (record.first_preamble_cycle >= opening + GATE &&
            record.first_preamble_cycle < late_open_record.first_preamble_cycle)
          fail($sformatf("class-0 frame %0d of port 6 started at %0.1f, after flow 2's window opened at %0.0f, ahead of flow 2 at %0.1f",
                         i, record.first_preamble_cycle, opening, late_open_record.first_preamble_cycle));
      end
      if (opened_after == 0) fail("no class-0 frame of port 6 left while flow 2's window was closed");
      note($sformatf("flow 2 opened at %0.0f and started at %0.1f, %0d class-0 frames before the opening",
                     opening, late_open_record.first_preamble_cycle, opened_after));
    end

    // Round 2: port 1 with every class back at 0 sends by deadline alone.
    foreach (order_flows[i])
      if (order_class[i]) set_class(ORDER_PORT, order_flows[i], 0);
    frames.delete();
    wait_boundaries(1);
    s = current_symbol();
    foreach (order_flows[i]) begin
      byte_queue_t bytes = ecpri_frame(priority_eaxc(ORDER_PORT, order_flows[i]),
                                       order_class[i] ? PLANE_CONTROL : PLANE_USER, s + 2, LENGTH, seed++);
      frames.push_back(bytes);
      send_frame(bytes);
    end
    wait_boundaries(3);
    expected.delete();
    expected_flows.delete();
    foreach (by_deadline[k])
      foreach (order_flows[i])
        if (order_flows[i] == by_deadline[k]) begin
          expected.push_back(frames[i]);
          expected_flows.push_back(order_flows[i]);
        end
    expect_exact_order(ORDER_PORT, expected, expected_flows, "every class 0");

    expect_no_errored_frames();
    expect_egress_count(ORDER_PORT, 14);
    expect_egress_count(MIXED_PORT, 10);
    expect_flow_counter(credit_g, KIND_SENT, 1);
    expect_flow_counter(credit_g, KIND_LATE, 1);
    foreach (order_flows[i]) expected_total[global_flow(ORDER_PORT, order_flows[i])] = 2;
    foreach (mixed_flows[i])
      expected_total[global_flow(MIXED_PORT, mixed_flows[i])] = mixed_flows[i] == CREDIT_FLOW || mixed_class[i] == 0 ? 2 : 1;
  endtask
