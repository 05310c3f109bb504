// t5_window_flow31: a 120-cycle window on flow 31 and on flow 0, over all eight alignments of the boundary to the grid

  class window_round;
    int          flow;
    int          port;
    int          target;
    byte_queue_t bytes;
  endclass

  task automatic test_t5_window_flow31();
    localparam int ADVANCE = 2;
    localparam int OPEN = 0;
    localparam int CLOSE = 120;
    localparam int LENGTH = 64;
    localparam int ROUND_LIMIT = 120;
    int ports[2] = '{5, 6};
    int flows[2] = '{0, 31};
    int eaxcs[2] = '{16'h0E00, 16'h0E1F};
    bit covered[2][8];
    int sent[2];
    int frames[2];
    window_round pending[$];
    string flow31_sent = "";

    wait_core_ready();
    foreach (flows[i])
      configure_flow(ports[i], flows[i], ADVANCE, 4, OPEN, CLOSE, 1000, 1000, 4000, eaxcs[i], PLANE_USER);
    start_card(3);

    // Each period queues one frame on each idle port for the window that opens
    // at the next boundary, and judges the rounds whose window has closed.
    for (int round = 0; round < ROUND_LIMIT; round++) begin
      int s = current_symbol();

      foreach (flows[i]) begin
        window_round entry = new();
        entry.flow = flows[i];
        entry.port = ports[i];
        entry.target = wrap_symbol(s + ADVANCE + 1, numerology);
        entry.bytes = ecpri_frame(eaxcs[i], PLANE_USER, s + ADVANCE + 1, LENGTH, 2 * round + i);
        send_frame(entry.bytes);
        frames[i]++;
        pending.push_back(entry);
      end
      wait_boundaries(1);

      while (pending.size() > 0 && wrap_symbol(pending[0].target - ADVANCE + 1, numerology) == current_symbol()) begin
        window_round entry = pending.pop_front();
        int index = (entry.flow == 0) ? 0 : 1;
        longint boundary_cycle = -1;
        longint first_mask;
        bit fits;
        bit was_sent;

        foreach (boundary_log[n])
          if (boundary_log[n].symbol == wrap_symbol(entry.target - ADVANCE, numerology))
            boundary_cycle = boundary_log[n].cycle;
        if (boundary_cycle < 0) begin
          fail($sformatf("flow %0d: no boundary seen for target %0d", entry.flow, entry.target));
          continue;
        end

        // Eligibility: flow f's entry is written in cycle B + f + 1, a scan sees
        // it from mask-stage cycle B + f + 11, and m + G + W(L) <= close.
        first_mask = next_mask_cycle(boundary_cycle + entry.flow + 11);
        if (first_mask < next_mask_cycle(boundary_cycle + OPEN)) first_mask = next_mask_cycle(boundary_cycle + OPEN);
        fits = first_mask + 24 + 54 <= boundary_cycle + CLOSE;
        was_sent = find_egress(entry.port, entry.bytes) >= 0;
        covered[index][boundary_cycle % 8] = 1;
        if (was_sent) sent[index]++;
        if (entry.flow == 31 && was_sent) flow31_sent = $sformatf("%s %0d", flow31_sent, boundary_cycle % 8);
        note($sformatf("flow %0d, boundary %0d (grid phase %0d): first mask-stage cycle B+%0d, %0s, %0s", entry.flow,
                       boundary_cycle, boundary_cycle % 8, first_mask - boundary_cycle,
                       fits ? "fits" : "does not fit", was_sent ? "sent" : "not sent"));
        if (fits && !was_sent)
          fail($sformatf("flow %0d: frame eligible from mask-stage cycle B+%0d not sent (boundary phase %0d)",
                         entry.flow, first_mask - boundary_cycle, boundary_cycle % 8));
        if (!fits && was_sent)
          fail($sformatf("flow %0d: frame sent that fits no mask-stage cycle (boundary phase %0d)", entry.flow,
                         boundary_cycle % 8));
      end

      begin
        int total = 0;
        foreach (covered[i, phase]) total += covered[i][phase];
        if (total == 16) break;
      end
    end

    foreach (flows[i])
      for (int phase = 0; phase < 8; phase++)
        if (!covered[i][phase]) fail($sformatf("flow %0d: boundary phase %0d never seen", flows[i], phase));
    note($sformatf("flow 31 sent at boundary phases:%s", flow31_sent));

    // the last queued frames leave or are dropped before the counters are read
    wait_boundaries(3);
    foreach (flows[i]) expected_total[global_flow(ports[i], flows[i])] = frames[i];
    expect_no_errored_frames();
  endtask
