// rx_preambles: preambles longer than seven bytes and none at all, among normal frames

  task automatic test_rx_preambles();
    int lengths[8] = '{64, 1518, 300, 65, 1000, 67, 1517, 128};
    int long_preambles[6] = '{8, 9, 15, 0, 23, 1};
    // the extremes of length with no preamble and with a long one
    int extra_preamble[4] = '{0, 0, 15, 8};
    int extra_length[4] = '{64, 1518, 1518, 64};
    int sent[NUM_PORTS];
    int odd[$];
    int odd_port[$];
    int odd_preamble[$];

    wait_core_ready();
    wait_uplink_ready();

    // Every port sends eight frames at about 30% of its line rate. Frames 1, 4
    // and 6 of each port take a preamble from the list, and the rest have the
    // usual seven. Ports 0 to 3 add one frame of the shortest or longest length.
    for (int p = 0; p < NUM_PORTS; p++) begin
      sent[p] = 0;
      for (int i = 0; i < 9; i++) begin
        rx_job job;
        int    number;
        if (i == 8) begin
          if (p >= 4) break;
          job = rx_good(p, extra_length[p], 1500);
          job.preamble = extra_preamble[p];
        end else begin
          job = rx_good(p, lengths[(i + 3 * p) % 8], 1500 + 41 * ((i + 2 * p) % 7));
          if (i == 1 || i == 4 || i == 6) job.preamble = long_preambles[(i + p) % 6];
        end
        number = rx_send(p, job);
        sent[p]++;
        if (job.preamble != 7) begin
          odd.push_back(number);
          odd_port.push_back(p);
          odd_preamble.push_back(job.preamble);
        end
      end
    end

    receive_finish();
    foreach (odd[i])
      expect_rx_outcome(odd_port[i], odd[i], RX_FORWARDED,
                        $sformatf("frame with a preamble of %0d bytes", odd_preamble[i]));
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_rx_count(p, RX_FORWARDED, sent[p]);
      for (int kind = 1; kind < 8; kind++) expect_rx_count(p, kind, 0);
    end
    note($sformatf("%0d frames with a preamble other than seven bytes", odd.size()));
  endtask
