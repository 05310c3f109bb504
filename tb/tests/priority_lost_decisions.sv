// priority_lost_decisions: priority_wait's worst case with decisions taken by drops and by host writes

  longint lost_drop_mask = -1;
  int     lost_drop_flow = 3;

  // scan drops of the wait port's never-eligible flow
  always @(posedge core_clk)
    if (cycle_zero_known && dut.g_port[WAIT_PORT].u_shaper.trace_late &&
        int'(dut.g_port[WAIT_PORT].u_shaper.trace_late_flow) == lost_drop_flow)
      lost_drop_mask = widen_past(now_cycle(), dut.g_port[WAIT_PORT].u_shaper.trace_late_mask_cycle);

  localparam int LOST_LATE_FLOW = 4;

  longint lost_late_report = -1;
  longint lost_head_drop = -1;
  longint lost_scan_masks[$];
  longint lost_watch_cycle = -1;
  bit     lost_watch_command;
  int     lost_watch_events;
  int     lost_most_events = 0;
  int     lost_command_run = 0;
  int     lost_longest_command = 0;
  longint lost_head_accepted = -1;
  longint lost_head_taken = -1;
  bit     lost_busy[longint];
  bit     lost_full[longint];

  // The late flow's head report and head-path drop, every scan drop of the
  // port, and the command port and event queue that the decision of m reads in
  // m + 1. The command port counts as busy while the queue manager still holds
  // a command in its own register, as well as while the shaper has one.
  always @(posedge core_clk)
    if (cycle_zero_known) begin
      if (dut.g_port[WAIT_PORT].u_shaper.head_valid && dut.g_port[WAIT_PORT].u_shaper.head_present &&
          int'(dut.g_port[WAIT_PORT].u_shaper.head_flow) == LOST_LATE_FLOW)
        lost_late_report = now_cycle();
      if (dut.g_port[WAIT_PORT].u_shaper.trace_late) begin
        if (dut.g_port[WAIT_PORT].u_shaper.late_commit)
          lost_scan_masks.push_back(widen_past(now_cycle(), dut.g_port[WAIT_PORT].u_shaper.trace_late_mask_cycle));
        else if (int'(dut.g_port[WAIT_PORT].u_shaper.trace_late_flow) == LOST_LATE_FLOW)
          lost_head_drop = now_cycle();
      end
      if (now_cycle() == lost_watch_cycle) begin
        lost_watch_command = dut.g_port[WAIT_PORT].u_shaper.cmd_valid || dut.g_port[WAIT_PORT].u_shaper.cmd_spare
                             || dut.g_port[WAIT_PORT].u_shaper.cmd_held;
        lost_watch_events = int'(dut.g_port[WAIT_PORT].u_shaper.event_count);
      end
      if (int'(dut.g_port[WAIT_PORT].u_shaper.event_count) > lost_most_events)
        lost_most_events = int'(dut.g_port[WAIT_PORT].u_shaper.event_count);
      lost_command_run = dut.g_port[WAIT_PORT].u_shaper.cmd_valid ? lost_command_run + 1 : 0;

      // command port and event queue as each decision reads them in m + 1
      if (dut.g_port[WAIT_PORT].u_shaper.cmd_valid || dut.g_port[WAIT_PORT].u_shaper.cmd_spare
          || dut.g_port[WAIT_PORT].u_shaper.cmd_held)
        lost_busy[now_cycle()] = 1;
      if (int'(dut.g_port[WAIT_PORT].u_shaper.event_count) > 6)
        lost_full[now_cycle()] = 1;

      // flow 4's drop command into the queue manager's register and out to its engine
      if (lost_head_drop >= 0 && lost_head_accepted < 0 && dut.g_port[WAIT_PORT].u_shaper.cmd_valid &&
          dut.g_port[WAIT_PORT].u_shaper.cmd_ready && !dut.g_port[WAIT_PORT].u_shaper.cmd_send &&
          int'(dut.g_port[WAIT_PORT].u_shaper.cmd_flow) == LOST_LATE_FLOW)
        lost_head_accepted = now_cycle();
      if (lost_head_accepted >= 0 && lost_head_taken < 0 && dut.g_port[WAIT_PORT].u_queue.take_command &&
          !dut.g_port[WAIT_PORT].u_queue.command_send &&
          int'(dut.g_port[WAIT_PORT].u_queue.command_flow) == LOST_LATE_FLOW)
        lost_head_taken = now_cycle();
      if (lost_command_run > lost_longest_command) lost_longest_command = lost_command_run;
    end

  // The class-1 frame and flow 4's late frame are aimed by their last byte on
  // the link, always in the same place of a four-byte group that in_clk takes
  // together. The head report then follows that byte by a fixed delay, rounded
  // only by the core clock's edge, and every report narrows the bounds on it.
  // Aimed by its first byte, a frame's report moved a cycle with the phase of
  // in_clk. The start bounds held every report at link rates of -80 to +70 ppm,
  // and a report outside the bounds starts them again.
  real lost_delay_low = 41.9;
  real lost_delay_high = 42.9;

  function automatic real lost_byte_cycle(longint index);
    return (u_lvds_source.byte_time(index) - cycle_zero_time) / CORE_PERIOD_PS;
  endfunction

  // Start time for a head report in cycle report, with the last byte on the
  // group boundary nearest the middle of that cycle.
  function automatic realtime lost_aim(longint report, int length, output longint last_index);
    real delay = (lost_delay_low + lost_delay_high) / 2.0;
    real last = real'(report) - 0.5 - delay;
    last_index = 4 * longint'((last * CORE_PERIOD_PS + cycle_zero_time - u_lvds_source.anchor_time) /
                              u_lvds_source.bit_period / 4.0);

    // The source starts a frame on the first byte time at or after its start
    // time, so we ask 1 ps early to keep rounding from moving it a byte on.
    return u_lvds_source.byte_time(last_index - longint'(length) + 1) - 1.0;
  endfunction

  function automatic void lost_learn(longint last_index, longint report);
    real low = real'(report) - 1.0 - lost_byte_cycle(last_index);
    real high = real'(report) - lost_byte_cycle(last_index);
    if (report < 0) return;
    if (low >= lost_delay_high || high <= lost_delay_low) begin
      note($sformatf("head report in %0d outside the delay bounds %0.3f to %0.3f, bounds set again",
                     report, lost_delay_low, lost_delay_high));
      lost_delay_low = low;
      lost_delay_high = high;
    end else begin
      if (low > lost_delay_low) lost_delay_low = low;
      if (high < lost_delay_high) lost_delay_high = high;
    end
  endfunction

  typedef struct {
    string name;
    int    write_port;
    int    write_field;
    int    write_offset;
    int    drop_flow;
    int    head_first;
    int    head_last;
    int    held;
    int    lost;
  } lost_case_t;

  task automatic test_priority_lost_decisions();
    localparam int DROP_FLOW = 3;
    localparam int QUEUED_FLOW = 5;
    localparam int OTHER_PORT = 3;
    localparam int DROP_OPEN = 834;
    localparam int DROP_CLOSE = 1385;
    localparam int QUEUED_CLOSE = DROP_CLOSE - 8;
    localparam int ATTEMPTS = 4;
    localparam longint LONG_WIRE = 1145 + 9;
    localparam longint GATE = 32;
    // The long frame frees the wire in m + 1,186, so the class-1 frame's first
    // grid cycle that can grant is m + 1,160.
    localparam longint LONG_TO_CONTROL = 1160;
    localparam int LATE_CLOSE = 100;
    // A head path drop is made three cycles after the head report at the
    // earliest, and never in m, m + 1 or m + 2 of the grid.
    localparam longint REPORT_TO_DROP = 3;
    // The second case is as near as the pins get to a busy command port in m1 + 1.
    // A scan drop in m1 - 16 of a flow with a second frame queued makes the
    // queue manager refresh that flow's head, and the head-path drop of flow 4
    // right after it waits in the queue manager's command register until the
    // refresh is done. The register alone holds it one cycle, so the case asks
    // for three more. A head-path drop of flow 4 takes no decision that picked
    // another flow, so the class-1 frame loses nothing to the drops of m1 - 8
    // to m1 - 2. A drop in m1 - 1 has its command held in m1 + 1, which takes m1.
    lost_case_t cases[8] = '{
      '{"scan drop in m - 8", -1, 0, 0, DROP_FLOW, 0, 0, 0, 1},
      '{"head-path drop held behind a refresh", -1, 0, 0, QUEUED_FLOW, -13, -9, 3, 0},
      '{"CLASS write in m + 2", WAIT_PORT, FIELD_CLASS, 2, -1, 0, 0, 0, 3},
      '{"CREDIT write in m - 8", WAIT_PORT, FIELD_CREDIT, -8, -1, 0, 0, 0, 2},
      '{"CLASS write to another port in m + 2", OTHER_PORT, FIELD_CLASS, 2, -1, 0, 0, 0, 0},
      '{"CREDIT write to another port in m - 8", OTHER_PORT, FIELD_CREDIT, -8, -1, 0, 0, 0, 0},
      '{"head-path drop in m - 8 to m - 1", -1, 0, 0, -1, -8, -1, 0, 0},
      '{"head-path drop in m - 1", -1, 0, 0, -1, -1, -1, 0, 1}};
    int   busy_g = global_flow(WAIT_PORT, WAIT_BUSY_FLOW);
    int   behind_g = global_flow(WAIT_PORT, WAIT_BEHIND_FLOW);
    int   control_g = global_flow(WAIT_PORT, WAIT_CONTROL_FLOW);
    int   drop_g = global_flow(WAIT_PORT, DROP_FLOW);
    int   queued_g = global_flow(WAIT_PORT, QUEUED_FLOW);
    int   late_g = global_flow(WAIT_PORT, LOST_LATE_FLOW);
    int   attempts = 0;
    int   drop_frames = 0;
    int   drops = 0;
    int   queued_attempts = 0;
    int   queued_drops = 0;
    int   head_drops = 0;

    // Flow 3's window opens while the long frame holds the wire and closes
    // before that frame and a 64-byte frame could both pass, so its head is
    // never eligible and the scan drops it in m - 8 of the class-1 frame's first
    // grid cycle, whatever the boundary's phase.
    wait_core_ready();
    configure_wait_flows();
    configure_flow(WAIT_PORT, DROP_FLOW, 1, 4, DROP_OPEN, DROP_CLOSE, 3000, 3000, 8000,
                   priority_eaxc(WAIT_PORT, DROP_FLOW), PLANE_USER);

    // Flow 5 is flow 3 closing 8 cycles sooner, so its scan drop comes in m1 - 16.
    configure_flow(WAIT_PORT, QUEUED_FLOW, 1, 4, DROP_OPEN, QUEUED_CLOSE, 3000, 3000, 8000,
                   priority_eaxc(WAIT_PORT, QUEUED_FLOW), PLANE_USER);

    // Flow 4's window closes 100 cycles after the boundary, so a frame for the
    // symbol in progress is admitted (d = -1) but late when it reaches its head.
    configure_flow(WAIT_PORT, LOST_LATE_FLOW, 1, 4, 0, LATE_CLOSE, 3000, 3000, 8000,
                   priority_eaxc(WAIT_PORT, LOST_LATE_FLOW), PLANE_USER);
    set_class(WAIT_PORT, WAIT_CONTROL_FLOW, 1);
    start_card(3);

    foreach (cases[c]) begin
      bit done = 0;
      for (int attempt = 0; attempt < ATTEMPTS && !done; attempt++) begin
        int s;
        longint boundary_cycle;
        longint long_mask;
        longint target;
        longint head;
        longint landed = -1;
        longint write_cycle;
        longint wire_free;
        longint first_grid;
        longint expected_mask;
        longint expected_start;
        longint control_mask = -1;
        longint control_start = -1;
        longint long_start = -1;
        longint long_granted = -1;
        longint late_target = -1;
        longint control_last;
        longint late_last;
        int     lost;
        realtime send_time;
        int grants_before;
        byte_queue_t first, long_frame, behind, control, dropped, queued, late;
        int control_index;
        int behind_index;
        string what = $sformatf("%s, attempt %0d", cases[c].name, attempt);

        wait_boundaries(1);
        s = current_symbol();
        first = ecpri_frame(priority_eaxc(WAIT_PORT, WAIT_BUSY_FLOW), PLANE_USER, s + 2, 65, 5 * attempts);
        long_frame = ecpri_frame(priority_eaxc(WAIT_PORT, WAIT_BUSY_FLOW), PLANE_USER, s + 2, 1518, 5 * attempts + 1);
        behind = ecpri_frame(priority_eaxc(WAIT_PORT, WAIT_BEHIND_FLOW), PLANE_USER, s + 2, 64, 5 * attempts + 2);
        control = ecpri_frame(priority_eaxc(WAIT_PORT, WAIT_CONTROL_FLOW), PLANE_CONTROL, s + 2, 64,
                              5 * attempts + 3);
        dropped = ecpri_frame(priority_eaxc(WAIT_PORT, cases[c].drop_flow == QUEUED_FLOW ? QUEUED_FLOW : DROP_FLOW),
                              PLANE_USER, s + 2, 64, 5 * attempts + 4);
        send_frame(first);
        send_frame(long_frame);
        send_frame(behind);
        lost_drop_flow = cases[c].drop_flow;
        if (cases[c].drop_flow == DROP_FLOW) begin
          send_frame(dropped);
          drop_frames++;
        end

        // The second frame of flow 5 is for the next symbol, so it is neither
        // late nor eligible when the refresh reports it and leaves in its own
        // window after the attempt.
        if (cases[c].drop_flow == QUEUED_FLOW) begin
          queued = ecpri_frame(priority_eaxc(WAIT_PORT, QUEUED_FLOW), PLANE_USER, s + 3, 64, 2000 + attempts);
          send_frame(dropped);
          send_frame(queued);
          queued_attempts++;
        end
        attempts++;
        @(boundary_event);
        boundary_cycle = boundary_log[boundary_log.size() - 1].cycle;
        grants_before = grant_log.size();

        // class-1 head in m - 9 of the long frame's mask-stage cycle, as in priority_wait
        long_mask = next_mask_cycle(boundary_cycle + WAIT_OPEN) + WAIT_FIRST_TO_LONG;
        target = long_mask - WAIT_SCAN_LAG + 1;
        send_time = lost_aim(target, control.size(), control_last);
        wait_head_cycle = -1;
        lost_drop_mask = -1;
        send_frame_at(control, send_time);

        // a late frame of flow 4 whose head-path drop falls in the planned cycles of m1
        lost_head_drop = -1;
        lost_head_accepted = -1;
        lost_head_taken = -1;
        lost_scan_masks.delete();
        lost_busy.delete();
        lost_full.delete();
        lost_watch_cycle = long_mask + LONG_TO_CONTROL + 1;
        if (cases[c].head_first != 0) begin
          late_target = long_mask + LONG_TO_CONTROL + (cases[c].head_first + cases[c].head_last) / 2 - REPORT_TO_DROP;
          late = ecpri_frame(priority_eaxc(WAIT_PORT, LOST_LATE_FLOW), PLANE_USER, s + 2, 64, 1000 + attempts);
          lost_late_report = -1;
          send_frame_at(late, lost_aim(late_target, late.size(), late_last));
          head_drops++;
        end

        // the write lands at the port in the planned cycle of its offset
        write_cycle = long_mask + LONG_TO_CONTROL + cases[c].write_offset;
        if (cases[c].write_port >= 0) begin
          int g = global_flow(cases[c].write_port, WAIT_BEHIND_FLOW);
          logic [31:0] value = cases[c].write_field == FIELD_CLASS ? 32'(cases[c].write_port != WAIT_PORT)
                                                                   : 32'(3000) | (32'(3000) << 16);
          write_register_at(ADDR_FLOW_CONFIG + 8 * g + cases[c].write_field, value, write_cycle, landed);
        end

        wait_cycles(int'(boundary_cycle + WAIT_OPEN + 1500 - now_cycle()));
        head = wait_head_cycle;
        lost_learn(control_last, head);
        if (cases[c].head_first != 0) lost_learn(late_last, lost_late_report);
        note($sformatf("%s: head reports %0.3f to %0.3f cycles after the last byte", what, lost_delay_low,
                       lost_delay_high));
        for (int i = grants_before; i < grant_log.size(); i++)
          if (grant_log[i].port == WAIT_PORT) begin
            if (grant_log[i].flow == WAIT_CONTROL_FLOW && control_mask < 0) begin
              control_mask = grant_log[i].mask_cycle;
              control_start = grant_log[i].start;
            end
            if (grant_log[i].flow == WAIT_BUSY_FLOW && grant_log[i].length == 1518) begin
              long_granted = grant_log[i].mask_cycle;
              long_start = grant_log[i].start;
            end
          end
        control_index = find_egress(WAIT_PORT, control);
        behind_index = find_egress(WAIT_PORT, behind);
        note($sformatf("%s: boundary %0d, long frame from %0d starting %0d, class-1 head in %0d, write in %0d, drop from %0d",
                       what, boundary_cycle, long_granted, long_start, head, landed, lost_drop_mask));
        if (cases[c].head_first != 0)
          note($sformatf("%s: flow %0d head reported in %0d (aimed at %0d), dropped by the head path in %0d, command in the queue manager's register from %0d, taken by its engine in %0d",
                         what, LOST_LATE_FLOW, lost_late_report, late_target, lost_head_drop, lost_head_accepted + 1,
                         lost_head_taken));
        note($sformatf("%s: command port %0s and %0d events queued in %0d", what, lost_watch_command ? "busy" : "idle",
                       lost_watch_events, lost_watch_cycle));

        // An attempt that missed its aim can leave flow 3 or 5 room to be sent,
        // so the counters are checked against the drops that the trace showed.
        if (cases[c].drop_flow == DROP_FLOW && lost_drop_mask >= 0) drops++;
        if (cases[c].drop_flow == QUEUED_FLOW && lost_drop_mask >= 0) queued_drops++;

        if (head < 0 || control_index < 0 || control_mask < 0) begin
          fail($sformatf("%s: the class-1 frame was not reported, granted or sent", what));
          break;
        end
        if (behind_index >= 0 && behind_index < control_index)
          fail($sformatf("%s: flow %0d (class 0) left before the class-1 frame", what, WAIT_BEHIND_FLOW));
        if (cases[c].write_port >= 0 && landed != write_cycle) continue;
        if (cases[c].head_first != 0 &&
            (lost_head_drop < long_mask + LONG_TO_CONTROL + cases[c].head_first ||
             lost_head_drop > long_mask + LONG_TO_CONTROL + cases[c].head_last))
          continue;
        if (cases[c].held > 0 && (lost_head_taken < 0 || lost_head_taken - (lost_head_accepted + 1) < cases[c].held))
          continue;
        if (head != long_mask - WAIT_SCAN_LAG + 1 || long_granted != long_mask || long_start != long_mask + WAIT_LONG_START)
          continue;
        done = 1;

        // The first grid cycle that can grant, then each one that a write, a
        // scan drop, the command port or the event queue takes. A write in w
        // takes every mask-stage cycle from w - 2 to w + 16, and after a drop in
        // m the next decision is m + 16. Flow 4's head-path drop takes only a
        // decision that names flow 4, which none of these can.
        wire_free = long_start + LONG_WIRE;
        first_grid = next_mask_cycle(wire_free - GATE);
        expected_mask = first_grid;
        while ((cases[c].write_port == WAIT_PORT && expected_mask >= landed - 2 && expected_mask <= landed + 16) ||
               (lost_drop_mask >= 0 && expected_mask == lost_drop_mask + 8) ||
               lost_busy.exists(expected_mask + 1) || lost_full.exists(expected_mask + 1))
          expected_mask += 8;
        lost = int'((expected_mask - first_grid) / 8);
        expected_start = expected_mask + 24 > wire_free ? expected_mask + 24 : wire_free;
        if (cases[c].drop_flow == DROP_FLOW && lost_drop_mask != first_grid - 8)
          fail($sformatf("%s: flow %0d dropped from %0d, expected %0d", what, DROP_FLOW, lost_drop_mask,
                         first_grid - 8));
        if (cases[c].drop_flow == QUEUED_FLOW && lost_drop_mask != first_grid - 16)
          fail($sformatf("%s: flow %0d dropped from %0d, expected %0d", what, QUEUED_FLOW, lost_drop_mask,
                         first_grid - 16));
        if (lost != cases[c].lost)
          fail($sformatf("%s: %0d decisions lost by the placement, planned %0d", what, lost, cases[c].lost));

        // m1 must be free of every other reason to pass: no decision from
        // m1 - 8 and room in the event queue in m1 + 1.
        if (cases[c].head_first != 0) begin
          bit decided = 0;
          foreach (lost_scan_masks[i]) if (lost_scan_masks[i] == first_grid - 8) decided = 1;
          for (int i = grants_before; i < grant_log.size(); i++)
            if (grant_log[i].port == WAIT_PORT && grant_log[i].mask_cycle == first_grid - 8) decided = 1;
          if (decided) fail($sformatf("%s: a decision from m1 - 8 also took m1", what));
          if (lost_watch_cycle != first_grid + 1)
            fail($sformatf("%s: command port watched in %0d, not m1 + 1", what, lost_watch_cycle));
          else if (lost_watch_events > 6)
            fail($sformatf("%s: %0d events queued in m1 + 1 also took m1", what, lost_watch_events));
          else if (lost_watch_command && cases[c].held == 0)
            note($sformatf("%s: flow %0d's drop command still held in m1 + 1, which takes m1", what,
                           LOST_LATE_FLOW));
        end

        // The held command waited in the queue manager's register, and m1 is
        // lost only if it is still there in m1 + 1.
        if (cases[c].held > 0) begin
          note($sformatf("%s: flow %0d's drop command held from m1%0d, taken in m1%0d after %0d cycles, port %0s in m1 + 1",
                         what, LOST_LATE_FLOW, lost_head_accepted + 1 - first_grid, lost_head_taken - first_grid,
                         lost_head_taken - (lost_head_accepted + 1), lost_watch_command ? "busy" : "idle"));
          if (lost_watch_command != (lost_head_taken > first_grid))
            fail($sformatf("%s: command port %0s in m1 + 1 with flow %0d's command taken in m1%0s%0d", what,
                           lost_watch_command ? "busy" : "idle", LOST_LATE_FLOW,
                           lost_head_taken < first_grid ? "" : "+", lost_head_taken - first_grid));
        end
        if (corrupt_expectation()) expected_mask -= 8;
        if (control_mask != expected_mask || control_start != expected_start)
          fail($sformatf("%s: class-1 frame granted from m%0s%0d starting %0d, expected from m%0s%0d starting %0d",
                         what, control_mask < first_grid ? "" : "+", control_mask - first_grid,
                         control_start, expected_mask < first_grid ? "" : "+", expected_mask - first_grid,
                         expected_start));

        // the wait on the pins against the bound and its 8 cycles a lost decision
        begin
          egress_record record = egress_at(WAIT_PORT, control_index);
          real waited = record.first_preamble_cycle - real'(head);
          longint bound = WAIT_BOUND + 8 * cases[c].lost - (corrupt_expectation() ? 16 : 0);
          note($sformatf("PRIORITY WAIT %s: %0.2f cycles from the head report in %0d to the first preamble byte, start planned %0d after it, %0d decisions lost, bound %0d",
                         cases[c].name, waited, head, control_start - head, cases[c].lost, bound));
          if (waited > real'(bound))
            fail($sformatf("%s: class-1 frame waited %0.2f cycles, above %0d", what, waited, bound));
        end
      end
      if (!done) fail($sformatf("%s: the case was not placed in %0d attempts", cases[c].name, ATTEMPTS));
    end

    expect_no_errored_frames();
    expected_total[busy_g] = 2 * attempts;
    expected_total[behind_g] = attempts;
    expected_total[control_g] = attempts;
    expected_total[drop_g] = drop_frames;
    expected_total[queued_g] = 2 * queued_attempts;
    expected_total[late_g] = head_drops;
    note($sformatf("port %0d: at most %0d events queued, command port busy for at most %0d cycles in a row",
                   WAIT_PORT, lost_most_events, lost_longest_command));
    expect_flow_counter(control_g, KIND_SENT, attempts);
    expect_flow_counter(drop_g, KIND_LATE, drops);
    expect_flow_counter(queued_g, KIND_LATE, queued_drops);
    expect_flow_counter(queued_g, KIND_SENT, 2 * queued_attempts - queued_drops);
    expect_flow_counter(late_g, KIND_LATE, head_drops);
  endtask
