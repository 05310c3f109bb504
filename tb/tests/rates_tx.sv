// rates_tx: all eight RGMII ports sending back to back, 64-byte frames or as +RATE_FRAMES picks

  // Length of frame i of a port's batch. The flows of a port share each window's
  // close, so a queued batch leaves flow by flow, lowest flow first, and the
  // pattern lists the lengths in that order. Each port turns it by five places.
  function automatic int rates_tx_length(int pattern[$], int port, int i);
    int n = pattern.size();
    return pattern[((i % 4) * (n / 4) + i / 4 + 5 * port) % n];
  endfunction

  task automatic test_rates_tx();
    localparam int PREFILL_CELLS = 702;
    // every L mod 4 follows every other once, around the batch
    int     mixed[16] = '{64, 700, 65, 300, 1518, 128, 67, 613, 1517, 66, 201, 1023, 94, 742, 75, 1515};
    string  frames = "64";
    int     pattern[$];
    int     batches;
    int     batch_frames;
    int     prefill;
    int     cells[NUM_PORTS];
    int     boundary_mark;
    longint offered = 0;
    longint egress_total = 0;

    rate_settings();

    // A batch is one port's frames for one symbol. It must take more of the
    // wire than the longest symbol at numerology 0 (6,738.28 cycles), so that
    // each symbol's frames last until the next symbol's window has opened:
    // 108 frames of 64 bytes take 6,804 cycles, 104 of 67 bytes 6,786 and the
    // 16 mixed ones 6,756. Longer frames drain the prefill sooner, so those
    // runs have fewer batches.
    // +RATE_FRAMES=67 or +RATE_FRAMES=mixed picks the lengths
    if ($value$plusargs("RATE_FRAMES=%s", frames)) ;
    case (frames)
      "64":    begin repeat (108) pattern.push_back(64); batches = scaled(12); end
      "67":    begin repeat (104) pattern.push_back(67); batches = scaled(9); end
      "mixed": begin foreach (mixed[i]) pattern.push_back(mixed[i]); batches = scaled(6); end
      default: begin
        fail($sformatf("RATE_FRAMES=%s is neither 64, 67 nor mixed", frames));
        return;
      end
    endcase
    batch_frames = pattern.size() * NUM_PORTS;

    // The link fills every port with up to 702 of its 768 cells before the
    // first window opens.
    foreach (cells[p]) cells[p] = 0;
    for (prefill = 0; prefill < batches * batch_frames; prefill++) begin
      int port = (prefill % batch_frames) % NUM_PORTS;
      int length = rates_tx_length(pattern, port, (prefill % batch_frames) / NUM_PORTS);
      if (cells[port] + (length + 31) / 32 > PREFILL_CELLS) break;
      cells[port] += (length + 31) / 32;
    end
    note($sformatf("rates_tx: %s-byte frames, %0d a port in each of %0d batches, prefill of %0d frames",
                   frames, pattern.size(), batches, prefill));

    wait_core_ready();
    set_control(0, 0);
    rates_configure(0, 20, 13375, 16000);
    start_card(0);

    // The frames of batch b are for symbol S0 + b, whose window opens at that
    // symbol's boundary. After the prefill the link goes on at its full rate,
    // which brings each port 0.78 of its line rate with 64-byte frames and less
    // with longer ones, so the backlog shrinks, and lasts about 1 ms with
    // 64-byte frames, 0.7 ms with 67-byte ones and 0.4 ms with the mix.
    wait_boundaries(1);
    boundary_mark = boundary_log.size();
    for (int b = 0; b < batches; b++)
      for (int j = 0; j < batch_frames; j++) begin
        int n = b * batch_frames + j;
        int port = j % NUM_PORTS;
        if (n == prefill) begin
          while (boundary_log.size() < boundary_mark + 6) #(100000);
          note($sformatf("prefill of %0d frames done, symbol %0d", prefill, current_symbol()));
        end
        rates_offer(rates_flow(port, (j / NUM_PORTS) % 4), rates_tx_length(pattern, port, j / NUM_PORTS),
                    boundary_log[boundary_mark - 1].symbol + 6 + b, n);
        offered++;
        if (j == batch_frames - 1) note($sformatf("batch %0d offered, %0d frames sent", b, egress_all.size()));
      end
    wait_source_idle();
    wait_drained();

    for (int p = 0; p < NUM_PORTS; p++) egress_total += egress_count(p);
    rate_count("offered_frames", offered);
    rate_count("sent", egress_total);
    rate_at_most("not_sent", offered - egress_total, "frames", 0);
    expect_no_errored_frames();

    // The last batch is left out, since the backlog runs out in it.
    for (int p = 0; p < NUM_PORTS; p++) port_line_rate(p, 0, pattern.size() * (batches - 1) - 1);
  endtask
