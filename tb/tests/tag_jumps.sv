// tag_jumps: frames numbered after a numerology change or a frame-number load wait for their own entry

  class jump_frame;
    int          port;
    int          flow;
    int          opens;
    bit          opened_before;
    byte_queue_t bytes;
  endclass

  localparam int JUMP_HALF_TS    = 15360;
  localparam int JUMP_LENGTH     = 448;
  localparam int JUMP_OPEN       = 0;
  localparam int JUMP_CLOSE      = 1600;
  localparam int JUMP_LOCK_FRAME = 1;
  localparam int JUMP_LOAD_FRAME = 15;

  // Pulses fall 12,209 Ts into a half subframe, which is mid-symbol at
  // numerologies 2 and 3, two half subframes into the loaded frame.
  localparam int JUMP_PPS_POSITION = 2 * JUMP_HALF_TS + 12209;

  // Fresh flows take one frame after each jump, for the window that opens one
  // boundary later (later = 0) or three (later = 2). Queued flows take four
  // frames just before each jump. The global flows are 31 to 33 and 95 to 97,
  // so the counters are read in two bursts a kind.
  int jump_fresh_port[4]     = '{0, 1, 2, 3};
  int jump_fresh_flow[4]     = '{31, 0, 31, 0};
  int jump_fresh_advance[4]  = '{0, 1, 0, 1};
  int jump_fresh_later[4]    = '{0, 0, 2, 2};
  int jump_queued_port[2]    = '{1, 3};
  int jump_queued_flow[2]    = '{1, 1};
  int jump_queued_advance[2] = '{1, 0};

  function automatic int jump_eaxc(int index);
    return 32'h0B00 + index;
  endfunction

  // symbol of a half subframe that holds a position, as the timebase counts it
  function automatic int jump_symbol_in_half(int offset, int mu);
    int length = 2192 >> mu;
    return (offset < 16 + length) ? 0 : (offset - 16) / length;
  endfunction

  task automatic jump_wait_symbol(int symbol, string what);
    if (current_symbol() > symbol)
      fail($sformatf("%s: symbol %0d already passed, now %0d", what, symbol, current_symbol()));
    while (current_symbol() < symbol) wait_boundaries(1);
  endtask

  // the next boundary whose tag does not follow the last one, as a log index
  task automatic jump_wait(output int index);
    forever begin
      @(boundary_event);
      index = boundary_log.size() - 1;
      if (index > 0 && 8'(boundary_log[index].symbol - boundary_log[index - 1].symbol) != 8'd1) return;
    end
  endtask

  task automatic jump_queue(int round, ref jump_frame frames[$]);
    int s = current_symbol();
    int decided = decision_log.size();
    foreach (jump_queued_flow[i])
      for (int k = 1; k <= 4; k++) begin
        jump_frame frame = new();
        frame.port = jump_queued_port[i];
        frame.flow = jump_queued_flow[i];
        frame.opens = wrap_symbol(s + k, numerology);
        frame.bytes = ecpri_frame(jump_eaxc(4 + i), PLANE_USER, s + k + jump_queued_advance[i], JUMP_LENGTH,
                                  100 * round + 10 * i + k);
        send_frame(frame.bytes);
        frames.push_back(frame);
      end

    // every queued frame decided before the write
    while (decision_log.size() < decided + 4 * $size(jump_queued_flow)) wait_cycles(8);
  endtask

  // Each fresh frame has the parity of the entry that the jump did not write,
  // which still holds a tag of the old count. Without the clear that tag makes
  // the frame older or more than 80 ahead, so it would be dropped as late.
  task automatic jump_send_fresh(int jump, int round, ref jump_frame frames[$]);
    int s = boundary_log[jump].symbol;
    foreach (jump_fresh_flow[i]) begin
      jump_frame frame = new();
      int advance = jump_fresh_advance[i];
      int target = wrap_symbol(s + 1 + jump_fresh_later[i] + advance, numerology);
      int old_tag = -1;
      int difference;

      for (int n = jump - 1; n >= jump - 2 && old_tag < 0; n--)
        if ((boundary_log[n].symbol + advance) % 2 == target % 2) old_tag = (boundary_log[n].symbol + advance) % 256;
      difference = ref_model::tag_difference(target % 256, old_tag);
      note($sformatf("port %0d flow %0d: tag %0d against the old entry's %0d, difference %0d",
                     jump_fresh_port[i], jump_fresh_flow[i], target % 256, old_tag, difference));
      if (difference > 0 && difference <= 80)
        fail($sformatf("stimulus: port %0d flow %0d would wait on the old entry too (difference %0d)",
                       jump_fresh_port[i], jump_fresh_flow[i], difference));

      frame.port = jump_fresh_port[i];
      frame.flow = jump_fresh_flow[i];
      frame.opens = wrap_symbol(s + 1 + jump_fresh_later[i], numerology);
      frame.bytes = ecpri_frame(jump_eaxc(i), PLANE_USER, target, JUMP_LENGTH, 100 * round + 50 + i);
      send_frame(frame.bytes);
      frames.push_back(frame);
    end
  endtask

  // A fresh frame leaves inside its own window with no drop of its flow. A
  // queued frame goes when its window opened before the jump and is dropped as
  // late otherwise, and either way exactly once.
  task automatic jump_check(string what, int jump, longint queued_cycle, jump_frame fresh[$],
                            jump_frame queued[$]);
    longint jump_cycle = boundary_log[jump].cycle;

    // +CORRUPT_EXPECTATION checks a window closing at B + 300
    int close = corrupt_expectation() ? 300 : JUMP_CLOSE;

    foreach (fresh[i]) begin
      jump_frame frame = fresh[i];
      longint opens = -1;
      int index = find_egress(frame.port, frame.bytes);
      int drops = drop_log_frames(frame.port, frame.flow, jump_cycle, now_cycle());

      for (int n = jump; n < boundary_log.size(); n++)
        if (boundary_log[n].symbol == frame.opens) opens = boundary_log[n].cycle;
      if (drops != 0)
        fail($sformatf("%s: port %0d flow %0d dropped %0d frames as late", what, frame.port, frame.flow, drops));
      if (index < 0) begin
        fail($sformatf("%s: port %0d flow %0d frame not sent", what, frame.port, frame.flow));
      end else if (opens < 0) begin
        fail($sformatf("%s: no boundary of symbol %0d after the jump", what, frame.opens));
      end else begin
        egress_record record = egress_at(frame.port, index);
        real first = record.first_preamble_cycle - real'(opens);
        real last = record.end_cycle - real'(opens);
        note($sformatf("%s: port %0d flow %0d sent from B+%0.1f to B+%0.1f, B the boundary of symbol %0d", what,
                       frame.port, frame.flow, first, last, frame.opens));
        if (first < real'(JUMP_OPEN) || last > real'(close))
          fail($sformatf("%s: port %0d flow %0d sent from B+%0.1f to B+%0.1f, outside its window", what,
                         frame.port, frame.flow, first, last));
      end
    end

    foreach (jump_queued_flow[i]) begin
      int port = jump_queued_port[i];
      int flow = jump_queued_flow[i];
      int frames = 0;
      int sent = 0;
      int drops = drop_log_frames(port, flow, queued_cycle, now_cycle());

      foreach (queued[n]) begin
        bit was_sent;
        if (queued[n].port != port || queued[n].flow != flow) continue;
        frames++;
        was_sent = find_egress(port, queued[n].bytes) >= 0;
        sent += was_sent;
        if (queued[n].opened_before != was_sent)
          fail($sformatf("%s: port %0d flow %0d frame for the window of symbol %0d %0s", what, port, flow,
                         queued[n].opens, was_sent ? "sent" : "not sent"));
      end
      note($sformatf("%s: queued frames of port %0d flow %0d, %0d sent and %0d dropped as late", what, port, flow,
                     sent, drops));
      if (sent + drops != frames)
        fail($sformatf("%s: port %0d flow %0d has %0d frames sent and %0d dropped, of %0d queued", what, port, flow,
                       sent, drops, frames));
    end
  endtask

  // a queued frame's window opened before the jump when its boundary is logged
  function automatic void jump_mark_opened(int jump, longint queued_cycle, ref jump_frame frames[$]);
    foreach (frames[n])
      for (int i = 0; i < jump; i++)
        if (boundary_log[i].cycle > queued_cycle && boundary_log[i].symbol == frames[n].opens)
          frames[n].opened_before = 1;

    // and expects the first queued frame to be dropped
    if (corrupt_expectation()) frames[0].opened_before = 0;
  endfunction

  task automatic test_tag_jumps();
    int lock_half = 20 * JUMP_LOCK_FRAME + JUMP_PPS_POSITION / JUMP_HALF_TS;
    int pulse_symbol = jump_symbol_in_half(JUMP_PPS_POSITION % JUMP_HALF_TS, 2);
    int load_half = 20 * JUMP_LOAD_FRAME + JUMP_PPS_POSITION / JUMP_HALF_TS;
    int jump;
    longint queued_cycle;
    jump_frame fresh[$];
    jump_frame queued[$];

    wait_core_ready();
    foreach (jump_fresh_flow[i])
      configure_flow(jump_fresh_port[i], jump_fresh_flow[i], jump_fresh_advance[i], 4, JUMP_OPEN, JUMP_CLOSE, 2000,
                     2000, 4000, jump_eaxc(i), PLANE_USER);
    foreach (jump_queued_flow[i])
      configure_flow(jump_queued_port[i], jump_queued_flow[i], jump_queued_advance[i], 4, JUMP_OPEN, JUMP_CLOSE,
                     2000, 2000, 4000, jump_eaxc(4 + i), PLANE_USER);

    // The frame number is loaded at lock, so every jump below lands on the
    // symbols worked out for it.
    write_register(ADDR_PPS_POSITION, JUMP_PPS_POSITION);
    write_register(ADDR_FRAME_LOAD, 32'h100 | JUMP_LOCK_FRAME);
    start_card(3);
    if (current_symbol() / 56 != lock_half)
      fail($sformatf("stimulus: symbol %0d after lock, expected half subframe %0d", current_symbol(), lock_half));

    // Numerology 3 to 2 at the half-subframe boundary after lock. The boundary
    // before it wrote 56 h - 1 + A and the jump writes 28 h + A.
    jump_wait_symbol((lock_half + 1) * 56 - 3, "numerology change");
    queued_cycle = now_cycle();
    jump_queue(0, queued);
    set_control(1, 2);
    if (current_symbol() >= (lock_half + 1) * 56 || current_symbol() < (lock_half + 1) * 56 - 3)
      fail($sformatf("stimulus: numerology written at symbol %0d, after the half subframe", current_symbol()));
    jump_wait(jump);
    note($sformatf("numerology change: symbol %0d follows %0d at cycle %0d", boundary_log[jump].symbol,
                   boundary_log[jump - 1].symbol, boundary_log[jump].cycle));
    if (boundary_log[jump].symbol != (lock_half + 1) * 28)
      fail($sformatf("stimulus: symbol %0d after the numerology change, expected %0d", boundary_log[jump].symbol,
                     (lock_half + 1) * 28));
    jump_mark_opened(jump, queued_cycle, queued);
    jump_send_fresh(jump, 1, fresh);
    jump_wait_symbol(boundary_log[jump].symbol + 4, "numerology change");
    jump_check("numerology change", jump, queued_cycle, fresh, queued);

    // Frame-number load at the next pulse, two symbols after the queued frames.
    fresh.delete();
    queued.delete();
    write_register(ADDR_FRAME_LOAD, 32'h100 | JUMP_LOAD_FRAME);
    jump_wait_symbol((lock_half + 1) * 28 + pulse_symbol - 2, "frame-number load");
    queued_cycle = now_cycle();
    jump_queue(2, queued);
    jump_wait(jump);
    note($sformatf("frame-number load: symbol %0d follows %0d at cycle %0d", boundary_log[jump].symbol,
                   boundary_log[jump - 1].symbol, boundary_log[jump].cycle));
    if (boundary_log[jump].symbol != load_half * 28 + pulse_symbol + 1)
      fail($sformatf("stimulus: symbol %0d after the load, expected %0d", boundary_log[jump].symbol,
                     load_half * 28 + pulse_symbol + 1));
    jump_mark_opened(jump, queued_cycle, queued);
    jump_send_fresh(jump, 3, fresh);
    jump_wait_symbol(boundary_log[jump].symbol + 4, "frame-number load");
    jump_check("frame-number load", jump, queued_cycle, fresh, queued);

    foreach (jump_fresh_flow[i]) begin
      int g = global_flow(jump_fresh_port[i], jump_fresh_flow[i]);
      expect_flow_counter(g, KIND_LATE, 0);
      expected_total[g] = 2;
    end
    foreach (jump_queued_flow[i]) expected_total[global_flow(jump_queued_port[i], jump_queued_flow[i])] = 8;
    expect_no_errored_frames();
  endtask
