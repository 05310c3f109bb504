// r5_planes: control and user messages of one eAxC ID, interleaved, with their own windows and classes

  task automatic test_r5_planes();
    localparam int EAXC = 16'h0123;
    byte_queue_t user_frames[$];
    byte_queue_t control_frames[$];
    int user = global_flow(2, 0);
    int control = global_flow(2, 1);

    wait_core_ready();
    configure_flow(2, 0, 2, 4, 0, 800, 2000, 3000, 8000, EAXC, PLANE_USER);
    configure_flow(2, 1, 3, 4, 0, 800, 2000, 3000, 8000, EAXC, PLANE_CONTROL);
    write_register(ADDR_FLOW_CONFIG + 8 * control + FIELD_CLASS, 1);
    start_card(3);

    // Each control message is for the symbol after the user frames that
    // follow it, so a shared queue would hold the user frames back.
    for (int n = 0; n < 8; n++) begin
      int s = current_symbol();
      byte_queue_t message = ecpri_frame(EAXC, PLANE_CONTROL, s + 5, 200, 100 + n);
      byte_queue_t first = ecpri_frame(EAXC, PLANE_USER, s + 3, 300, 200 + 2 * n);
      byte_queue_t second = ecpri_frame(EAXC, PLANE_USER, s + 3, 300, 201 + 2 * n);
      send_frame(message);
      send_frame(first);
      send_frame(second);
      control_frames.push_back(message);
      user_frames.push_back(first);
      user_frames.push_back(second);
      wait_boundaries(1);
    end
    wait_boundaries(5);

    expect_all_sent(2, user_frames, "user frame");
    expect_all_sent(2, control_frames, "control message");
    expect_order(2, user_frames, "user frame");
    expect_order(2, control_frames, "control message");

    // Control message n shares its window and deadline with the user frames
    // sent one symbol later. Class 1 puts it ahead of the second of them at
    // least, since the first may be granted before the scan sees flow 1's entry.
    for (int n = 0; n + 1 < control_frames.size(); n++)
      if (find_egress(2, control_frames[n]) > find_egress(2, user_frames[2 * n + 3]))
        fail($sformatf("control message %0d left after the user frames of its window", n));

    expect_flow_counter(user, KIND_SENT, 16);
    expect_flow_counter(control, KIND_SENT, 8);
    expect_flow_counter(user, KIND_LATE, 0);
    expect_flow_counter(control, KIND_LATE, 0);
    expected_total[user] = 16;
    expected_total[control] = 8;
  endtask
