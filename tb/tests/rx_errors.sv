// rx_errors: every kind of bad frame counted as its kind, none forwarded

  task automatic test_rx_errors();
    rx_job job;
    int    number;
    int    bad[$];
    int    bad_port[$];
    int    bad_kind[$];

    wait_core_ready();
    wait_uplink_ready();

    // port 0: bad FCS, long and short
    void'(rx_send(0, rx_good(0, 300)));
    job = rx_good(0, 1518);
    job.frame[1517] ^= 8'h5A;
    bad.push_back(rx_send(0, job)); bad_port.push_back(0); bad_kind.push_back(RX_BAD_FCS);
    job = rx_good(0, 64);
    job.frame[20] ^= 8'h01;
    bad.push_back(rx_send(0, job)); bad_port.push_back(0); bad_kind.push_back(RX_BAD_FCS);
    void'(rx_send(0, rx_good(0, 64)));

    // port 1: runts, one of them with a bad FCS as well
    for (int i = 0; i < 3; i++) begin
      int lengths[3] = '{63, 40, 20};
      job = rx_good(1, lengths[i]);
      if (i == 2) job.frame[0] ^= 8'h10;
      bad.push_back(rx_send(1, job)); bad_port.push_back(1); bad_kind.push_back(RX_RUNT);
    end
    void'(rx_send(1, rx_good(1, 64)));

    // port 2: giants, one with a good FCS over all its bytes and one with a bad one
    bad.push_back(rx_send(2, rx_good(2, 1519))); bad_port.push_back(2); bad_kind.push_back(RX_GIANT);
    job = rx_good(2, 2000);
    job.frame[1999] ^= 8'hFF;
    bad.push_back(rx_send(2, job)); bad_port.push_back(2); bad_kind.push_back(RX_GIANT);
    void'(rx_send(2, rx_good(2, 1518)));

    // port 3: RX_ER in mid-frame, in the preamble, on the last byte, and in a runt
    job = rx_good(3, 1000);
    job.error_at = 8 + 300;
    bad.push_back(rx_send(3, job)); bad_port.push_back(3); bad_kind.push_back(RX_ERROR);
    job = rx_good(3, 200);
    job.error_at = 2;
    bad.push_back(rx_send(3, job)); bad_port.push_back(3); bad_kind.push_back(RX_ERROR);
    job = rx_good(3, 200);
    job.error_at = 8 + 199;
    bad.push_back(rx_send(3, job)); bad_port.push_back(3); bad_kind.push_back(RX_ERROR);
    job = rx_good(3, 30);
    job.error_at = 8 + 10;
    bad.push_back(rx_send(3, job)); bad_port.push_back(3); bad_kind.push_back(RX_ERROR);
    void'(rx_send(3, rx_good(3, 100)));

    // port 4: no SFD after a full or a short preamble, a preamble broken by
    // another byte, and a good frame with the SFD alone
    job = rx_good(4, 200);
    job.sfd = 0;
    bad.push_back(rx_send(4, job)); bad_port.push_back(4); bad_kind.push_back(RX_ERROR);
    job = rx_good(4, 200);
    job.sfd = 0;
    job.preamble = 3;
    bad.push_back(rx_send(4, job)); bad_port.push_back(4); bad_kind.push_back(RX_ERROR);
    job = rx_good(4, 200);
    job.preamble = 3;
    job.sfd = 0;
    job.frame.push_front(8'hD5);
    job.frame.push_front(8'h54);
    bad.push_back(rx_send(4, job)); bad_port.push_back(4); bad_kind.push_back(RX_ERROR);
    job = rx_good(4, 200);
    job.preamble = 0;
    void'(rx_send(4, job));

    // port 5: false carrier between good frames is ignored
    void'(rx_send(5, rx_good(5, 500)));
    job = new();
    job.false_carrier = 20;
    void'(rx_send(5, job));
    void'(rx_send(5, rx_good(5, 500)));

    // ports 6 and 7: good traffic alongside
    for (int i = 0; i < 4; i++) begin
      void'(rx_send(6, rx_good(6, 64 + 400 * i)));
      void'(rx_send(7, rx_good(7, 1518 - 400 * i)));
    end

    receive_finish();
    foreach (bad[i]) expect_rx_outcome(bad_port[i], bad[i], bad_kind[i], "bad frame");
    expect_rx_count(0, RX_BAD_FCS, 2);
    expect_rx_count(1, RX_RUNT, 3);
    expect_rx_count(2, RX_GIANT, 2);
    expect_rx_count(3, RX_ERROR, 4);
    expect_rx_count(4, RX_ERROR, 3);
    expect_rx_count(5, RX_ERROR, 0);
    expect_rx_count(0, RX_FORWARDED, 2);
    expect_rx_count(1, RX_FORWARDED, 1);
    expect_rx_count(2, RX_FORWARDED, 1);
    expect_rx_count(3, RX_FORWARDED, 1);
    expect_rx_count(4, RX_FORWARDED, 1);
    expect_rx_count(5, RX_FORWARDED, 2);
    expect_rx_count(6, RX_FORWARDED, 4);
    expect_rx_count(7, RX_FORWARDED, 4);
  endtask
