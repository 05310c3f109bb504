// numerology_change: frames of the running numerology between a CONTROL write and the half subframe that applies it

  class change_frame;
    byte_queue_t bytes;
    int          numerology;
    int          target;
    int          first_boundary;
  endclass

  localparam int CHANGE_PORT       = 1;
  localparam int CHANGE_FLOW       = 3;
  localparam int CHANGE_EAXC       = 16'h0C00;
  localparam int CHANGE_CLOSE      = 1600;
  localparam int CHANGE_WIDE_PORT  = 2;
  localparam int CHANGE_WIDE_FLOW  = 5;
  localparam int CHANGE_WIDE_CLOSE = 3000;
  localparam int CHANGE_LEAD       = 18281;
  localparam int CHANGE_SPACING    = 1172;

  // The pass ends 33 cycles after the boundary strobe, and the lowest bad flow
  // is registered once more before STATUS shows it.
  localparam int CHANGE_WALK = 40;

  int change_lengths[8] = '{64, 300, 128, 232, 96, 276, 180, 72};

  // first rise of the configuration error behind STATUS bit 6
  bit     change_watching;
  longint change_error_rise = -1;

  always @(posedge core_clk)
    if (change_watching && dut.config_error && change_error_rise < 0) change_error_rise = now_cycle();

  // Frames CHANGE_SPACING cycles apart, each numbered in the given numerology
  // for the window that opens at the next boundary.
  task automatic change_send(int mu, int advance, int count, int seed, ref change_frame frames[$]);
    longint start = now_cycle();
    for (int k = 0; k < count; k++) begin
      change_frame frame = new();
      frame_spec spec = new();

      wait_until_cycle(start + longint'(k) * CHANGE_SPACING);
      frame.numerology = mu;
      frame.first_boundary = (boundary_log.size() > 1) ? boundary_log.size() - 2 : 0;
      frame.target = wrap_symbol(current_symbol() + advance + 1, mu);

      spec.eaxc = CHANGE_EAXC;
      spec.plane = PLANE_USER;
      spec.symbol = frame.target;
      spec.numerology = mu;
      spec.length = change_lengths[k % 8];
      spec.seed = seed + k;
      spec.sequence_id = seed + k;
      frame.bytes = build_frame(spec);
      send_frame(frame.bytes);
      frames.push_back(frame);
    end
  endtask

  // Every frame sent from B + O to B + C, B the boundary at which its window
  // opens. Windows of the old numbering must close before the jump.
  task automatic change_check(string what, change_frame frames[$], int advance, int jump, bit before_jump);
    longint jump_cycle = boundary_log[jump].cycle;

    // +CORRUPT_EXPECTATION checks a window closing at B + 300
    int close = corrupt_expectation() ? 300 : CHANGE_CLOSE;

    foreach (frames[i]) begin
      change_frame frame = frames[i];
      int opening = wrap_symbol(frame.target - advance, frame.numerology);
      int last_index = before_jump ? jump - 1 : boundary_log.size() - 1;
      int index = find_egress(CHANGE_PORT, frame.bytes);
      longint opens = -1;

      for (int n = frame.first_boundary; n <= last_index && opens < 0; n++)
        if (boundary_log[n].symbol == opening) opens = boundary_log[n].cycle;
      if (opens < 0) begin
        fail($sformatf("%s frame %0d: no boundary of symbol %0d at numerology %0d", what, i, opening,
                       frame.numerology));
        continue;
      end
      if (before_jump && opens + CHANGE_CLOSE >= jump_cycle)
        fail($sformatf("stimulus: %s frame %0d has its window close at cycle %0d, after the jump at %0d", what, i,
                       opens + CHANGE_CLOSE, jump_cycle));

      if (index < 0) begin
        fail($sformatf("%s frame %0d (%0d bytes, symbol %0d at numerology %0d) not sent", what, i,
                       frame.bytes.size(), frame.target, frame.numerology));
      end else begin
        egress_record record = egress_at(CHANGE_PORT, index);
        real first = record.first_preamble_cycle - real'(opens);
        real last = record.end_cycle - real'(opens);
        note($sformatf("%s frame %0d: %0d bytes sent from B+%0.1f to B+%0.1f, B the boundary of symbol %0d", what, i,
                       frame.bytes.size(), first, last, opening));
        if (first < 0.0 || last > real'(close))
          fail($sformatf("%s frame %0d sent from B+%0.1f to B+%0.1f, outside its window", what, i, first, last));
      end
    end
  endtask

  task automatic test_numerology_change();
    int start_mu = 3;
    int advance = 1;
    int next_mu;
    int half;
    int expected_symbol;
    int jump;
    longint half_start;
    longint write_cycle;
    longint jump_cycle;
    int g = global_flow(CHANGE_PORT, CHANGE_FLOW);
    int wide = global_flow(CHANGE_WIDE_PORT, CHANGE_WIDE_FLOW);
    change_frame old_frames[$];
    change_frame new_frames[$];
    logic [31:0] status;

    if ($value$plusargs("START_MU=%d", start_mu)) ;
    if ($value$plusargs("ADVANCE=%d", advance)) ;
    next_mu = (start_mu == 3) ? 2 : 3;

    wait_core_ready();
    configure_flow(CHANGE_PORT, CHANGE_FLOW, advance, 4, 0, CHANGE_CLOSE, 3000, 3000, 8000, CHANGE_EAXC, PLANE_USER);

    // C = 3,000 is inside C_max of numerology 2 and outside that of 3
    if (start_mu == 2)
      configure_flow(CHANGE_WIDE_PORT, CHANGE_WIDE_FLOW, 1, 4, 0, CHANGE_WIDE_CLOSE, 3000, 3000, 8000,
                     CHANGE_EAXC + 1, PLANE_USER);
    start_card(start_mu);
    change_watching = 1;

    // a half-subframe boundary to count from
    do @(boundary_event);
    while (!first_of_half(boundary_log[boundary_log.size() - 1].symbol, start_mu));
    half_start = boundary_log[boundary_log.size() - 1].cycle;
    half = boundary_log[boundary_log.size() - 1].symbol / (7 << start_mu);

    // CONTROL about 195 us ahead of the next one
    wait_until_cycle(half_start + HALF_SUBFRAME_CYCLES - CHANGE_LEAD);
    set_control(1, next_mu);
    write_cycle = now_cycle();
    note($sformatf("numerology %0d written at cycle %0d, symbol %0d, %0d cycles before the half subframe", next_mu,
                   write_cycle, current_symbol(), half_start + HALF_SUBFRAME_CYCLES - write_cycle));

    // eight frames of the old numbering
    change_send(start_mu, advance, 8, 100, old_frames);
    read_register(ADDR_STATUS, status);
    if (status[STATUS_CONFIG_ERROR])
      fail($sformatf("STATUS 0x%08h shows a configuration error before numerology %0d applies", status, next_mu));

    // the half-subframe boundary that applies it
    do @(boundary_event);
    while (boundary_log[boundary_log.size() - 1].cycle < half_start + HALF_SUBFRAME_CYCLES - 3);
    jump = boundary_log.size() - 1;
    jump_cycle = boundary_log[jump].cycle;
    expected_symbol = wrap_symbol((half + 1) * (7 << next_mu), next_mu);
    note($sformatf("symbol %0d follows %0d at cycle %0d", boundary_log[jump].symbol, boundary_log[jump - 1].symbol,
                   jump_cycle));
    if (boundary_log[jump].symbol != expected_symbol)
      fail($sformatf("stimulus: symbol %0d at the half-subframe boundary, expected %0d of numerology %0d",
                     boundary_log[jump].symbol, expected_symbol, next_mu));

    // configuration error from the first pass of the new numerology on
    wait_until_cycle(jump_cycle + CHANGE_WALK + 1);
    if (change_error_rise >= 0 && change_error_rise <= jump_cycle)
      fail($sformatf("configuration error set at cycle %0d, %0d cycles before the half-subframe boundary",
                     change_error_rise, jump_cycle - change_error_rise));
    else if (start_mu == 2 && change_error_rise < 0)
      fail($sformatf("configuration error not set within %0d cycles of the half-subframe boundary", CHANGE_WALK));
    else if (start_mu == 3 && change_error_rise >= 0)
      fail($sformatf("configuration error set at cycle %0d with every flow in range", change_error_rise));
    else if (change_error_rise >= 0)
      note($sformatf("configuration error set %0d cycles after the half-subframe boundary",
                     change_error_rise - jump_cycle));
    expect_config_error((start_mu == 2) ? wide : -1, $sformatf("numerology %0d applied", next_mu));

    // four frames of the new numbering
    wait_boundaries(2);
    change_send(next_mu, advance, 4, 200, new_frames);
    wait_source_idle();
    wait_boundaries(6);

    change_check($sformatf("numerology %0d", start_mu), old_frames, advance, jump, 1);
    change_check($sformatf("numerology %0d", next_mu), new_frames, advance, jump, 0);
    if (drop_log_frames(CHANGE_PORT, CHANGE_FLOW, write_cycle, now_cycle()) != 0)
      fail($sformatf("port %0d flow %0d dropped %0d frames as late", CHANGE_PORT, CHANGE_FLOW,
                     drop_log_frames(CHANGE_PORT, CHANGE_FLOW, write_cycle, now_cycle())));

    // counters
    expect_flow_counter(g, KIND_SENT, old_frames.size() + new_frames.size());
    for (int kind = KIND_LATE; kind <= KIND_CRC; kind++) expect_flow_counter(g, kind, 0);
    expect_global_counter(ADDR_GLOBAL_COUNT + 3, 0);
    expected_total[g] = old_frames.size() + new_frames.size();
    if (start_mu == 2) expected_total[wide] = 0;
    expect_no_errored_frames();
  endtask
