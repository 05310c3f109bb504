// credit_debit: a burst of one flow within its credit leaves in one window

  task automatic test_credit_debit();
    localparam int EAXC = 16'h0C00;
    int flow = global_flow(3, 0);
    byte_queue_t frames[$];
    logic [31:0] credit;
    int s;

    wait_core_ready();
    // A refill of 100 bytes a symbol cannot carry the burst, so the eight frames
    // leave together only when each debit takes exactly its 64 bytes from the
    // 1,000 held since the burst limit was written.
    configure_flow(3, 0, 1, 2, 0, 1671, 100, 1000, 16000, EAXC, PLANE_USER);
    start_card(3);

    s = current_symbol();
    for (int i = 0; i < 8; i++) begin
      byte_queue_t bytes = ecpri_frame(EAXC, PLANE_USER, s + 2, 64, i);
      frames.push_back(bytes);
      send_frame(bytes);
    end
    wait_boundaries(4);

    expect_egress_count(3, 8);
    expect_all_sent(3, frames, "credit frame");
    expect_order(3, frames, "credit frame");
    expect_no_errored_frames();
    expect_flow_counter(flow, KIND_SENT, 8);
    expect_flow_counter(flow, KIND_LATE, 0);

    // 1,000 less eight debits of 64, plus refills of 100 capped at 1,000
    read_register(ADDR_FLOW_CONFIG + 8 * flow + FIELD_CREDIT_NOW, credit);
    if (credit[15:0] < 16'd488 || credit[15:0] > 16'd1000 || (credit[15:0] - 16'd488) % 100 != 0 &&
        credit[15:0] != 16'd1000)
      fail($sformatf("CREDIT_NOW of flow %0d reads %0d, expected 488 plus whole refills of 100, at most 1,000",
                     flow, credit[15:0]));
    expected_total[flow] = 8;
  endtask
