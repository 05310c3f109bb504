// late_group_advance_kept: a TIMING write that lowers A leaves the entry already written alone

  // first entry write of port p's flow with the given tag after cycle first, -1 if none
  function automatic longint advance_kept_write(int p, int tag, longint first, longint last);
    foreach (advance_write_entries[i])
      if (advance_write_entries[i].port == p && advance_write_entries[i].tag == tag % 256
          && advance_write_entries[i].cycle > first && advance_write_entries[i].cycle < last)
        return advance_write_entries[i].cycle;
    return -1;
  endfunction

  task automatic test_late_group_advance_kept();
    int s;
    int target;
    int sent_before[NUM_PORTS];
    int late_before[NUM_PORTS];
    longint opening;
    longint kept_boundary;
    longint next_boundary;
    byte_queue_t frames[NUM_PORTS][$];

    wait_core_ready();
    set_control(1, 0);
    for (int p = 0; p < NUM_PORTS; p++)
      configure_flow(p, p, ADVANCE_WRITE_OLD, 4, 0, 6750, 6000, 6000, 65535, ADVANCE_WRITE_EAXC + p, PLANE_USER);
    start_card(0);
    advance_write_active = 1;
    wait_boundaries(4);

    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [31:0] value;
      read_flow_counter(global_flow(p, p), KIND_SENT, value);
      sent_before[p] = int'(value);
      read_flow_counter(global_flow(p, p), KIND_LATE, value);
      late_before[p] = int'(value);
    end

    // a group of target B + 3 on every port, written at boundary B
    wait_boundaries(1);
    s = current_symbol();
    target = s + 1 + ADVANCE_WRITE_OLD;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i < ADVANCE_WRITE_GROUP + 1; i++) begin
        frames[p].push_back(ecpri_frame(ADVANCE_WRITE_EAXC + p, PLANE_USER, target, 64, 3000 + 10 * p + i));
        send_frame(frames[p][$]);
      end

    // A lowered by one after B, and a frame of the first target not yet written
    wait_boundaries(1);
    opening = last_boundary();
    wait_cycles(40);
    advance_write_timing(ADVANCE_WRITE_NEW);
    for (int p = 0; p < NUM_PORTS; p++) begin
      frames[p].push_back(ecpri_frame(ADVANCE_WRITE_EAXC + p, PLANE_USER, target + 1, 64, 3100 + p));
      send_frame(frames[p][$]);
    end
    wait_boundaries(1);
    kept_boundary = last_boundary();
    wait_boundaries(1);
    next_boundary = last_boundary();
    wait_boundaries(2);

    // B + 1 writes nothing for the flow and B + 2 writes target B + 4
    for (int p = 0; p < NUM_PORTS; p++) begin
      longint first = advance_kept_write(p, target, opening, opening + 40);
      longint again = advance_kept_write(p, target, kept_boundary, kept_boundary + 40);
      longint after = advance_kept_write(p, target + 1, next_boundary, next_boundary + 40);
      note($sformatf("port %0d: target %0d written %0d cycles after B and %0s at B + 1, target %0d written %0d cycles after B + 2",
                     p, target, first - opening,
                     again < 0 ? "kept" : $sformatf("again %0d cycles after it", again - kept_boundary),
                     target + 1, after - next_boundary));
      if (first < 0)
        fail($sformatf("port %0d: no write of target %0d after boundary B", p, target));
      if ((again >= 0) != corrupt_expectation())
        fail($sformatf("port %0d: target %0d %0s boundary B + 1, after A was lowered", p, target,
                       again < 0 ? "not written again at" : $sformatf("written again %0d cycles after", again - kept_boundary)));
      if (after < 0)
        fail($sformatf("port %0d: no write of target %0d after boundary B + 2", p, target + 1));
      expect_all_sent(p, frames[p], $sformatf("port %0d frame", p));
      expect_flow_counter(global_flow(p, p), KIND_SENT, sent_before[p] + frames[p].size());
      expect_flow_counter(global_flow(p, p), KIND_LATE, late_before[p]);
    end

    for (int p = 0; p < NUM_PORTS; p++) expected_total[global_flow(p, p)] = frames[p].size();
    expect_no_errored_frames();
  endtask
