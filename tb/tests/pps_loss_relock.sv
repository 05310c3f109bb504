// pps_loss_relock: a glitch, then a PPS outage, holdover and relock with the frame number kept

  longint pps_relock_cycle = -1;

  task automatic test_pps_loss_relock();
    localparam int GLOBAL_PPS_GLITCHES = 6;
    localparam real SYMBOL_CYCLES = 46875.0 / 56.0;
    int holdovers_before;
    int value;
    logic [31:0] status;
    boundary_event_t earlier;
    boundary_event_t later;
    realtime resumed;
    real expected;
    longint first_admitted = -1;
    int decisions_before;

    wait_core_ready();
    configure_traffic(8'h01);
    start_card(3);
    start_traffic(8'h01, 200);
    wait_boundaries(3);
    read_global(GLOBAL_HOLDOVERS, holdovers_before);

    // an extra pulse in mid-period is ignored and counted
    @(u_pps.pulse_sent);
    wait_us(200.0);
    u_pps.glitch();

    // one pulse left out: lost after P_c + W, the next pulse only restarts the
    // measurement, and the one after locks again
    @(u_pps.pulse_sent);
    wait_boundaries(1);
    earlier = boundary_log[boundary_log.size() - 1];
    u_pps.gap(1);
    decisions_before = decision_log.size();
    fork
      begin
        wait (dut.pps_locked === 1'b0);
        wait (dut.pps_locked === 1'b1);
        pps_relock_cycle = now_cycle();
      end
    join_none
    wait_us(560.0);
    read_register(ADDR_STATUS, status);
    if (status[STATUS_PPS_LOCKED] || !status[STATUS_HOLDOVER])
      fail($sformatf("STATUS 0x%08h after the missing pulse, expected PPS lost and holdover", status));

    wait_synchronized();
    resumed = $realtime;
    wait_boundaries(1);
    later = boundary_log[boundary_log.size() - 1];

    // the symbol count runs on through holdover and the step
    expected = real'(earlier.symbol) + real'(later.cycle - earlier.cycle) / SYMBOL_CYCLES;
    if (real'(later.symbol) > expected + 2.0 || real'(later.symbol) < expected - 2.0)
      fail($sformatf("symbol %0d after relock, expected about %0.1f", later.symbol, expected));
    wait_boundaries(6);
    stop_traffic();

    // traffic every 200 cycles shows when admission resumes after the relock
    for (int i = decisions_before; i < decision_log.size(); i++)
      if (decision_log[i].result == PARSER_ADMITTED && decision_log[i].cycle >= pps_relock_cycle &&
          first_admitted < 0)
        first_admitted = decision_log[i].cycle;
    if (pps_relock_cycle < 0 || first_admitted < 0) fail("no relock or no frame admitted after it");
    else begin
      real symbols = real'(first_admitted - pps_relock_cycle) / SYMBOL_CYCLES;
      note($sformatf("first admission %0d cycles (%0.2f symbols) after relock",
                     first_admitted - pps_relock_cycle, symbols));
      if (symbols > 4.0) fail($sformatf("admission resumed %0.2f symbols after relock", symbols));
    end

    expect_traffic_sent(0, resumed + 20.0e6, $realtime);
    expect_global_counter(ADDR_GLOBAL_COUNT + GLOBAL_PPS_GLITCHES, 1);
    read_global(GLOBAL_HOLDOVERS, value);
    if (value != holdovers_before + 1)
      fail($sformatf("holdover entries went from %0d to %0d", holdovers_before, value));
    expect_no_errored_frames();
  endtask
