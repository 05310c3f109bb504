`timescale 1ns/1ps

// Unit testbench of rx_port: RGMII frames in, whole frames out on the up_clk side, event counts

// verilator coverage_off
module tb_rx_port;

  localparam int FIFO_WORDS = 1024;

  // clocks
  logic core_clk = 1'b0;
  logic up_clk   = 1'b0;

  initial forever #5.333 core_clk = ~core_clk;
  initial forever #3.333 up_clk = ~up_clk;

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // design under test
  logic        core_rst = 1'b1;
  logic        rx_soft_reset = 1'b0;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        up_rst = 1'b1;
  logic        up_frame_ready;
  logic        up_word_valid;
  logic [31:0] up_data;
  logic        up_last;
  logic [1:0]  up_bytes;
  logic        up_read = 1'b0;
  logic [31:0] count_gray;
  logic        rx_clock_present;

  rx_port #(.DELAY_TAPS(59)) u_port (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .rx_soft_reset    (rx_soft_reset),
    .rgmii_rxc        (rgmii_rxc),
    .rgmii_rx_ctl     (rgmii_rx_ctl),
    .rgmii_rxd        (rgmii_rxd),
    .up_clk           (up_clk),
    .up_rst           (up_rst),
    .up_frame_ready   (up_frame_ready),
    .up_word_valid    (up_word_valid),
    .up_data          (up_data),
    .up_last          (up_last),
    .up_bytes         (up_bytes),
    .up_read          (up_read),
    .count_gray       (count_gray),
    .rx_clock_present (rx_clock_present)
  );

  int    errors = 0;
  string first_failure = "";

  function automatic void fail(input string text);
    if (errors == 0)
      first_failure = $sformatf("%0t: %s", $realtime, text);
    if (errors < 20)
      $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endfunction

  typedef byte unsigned bytes_t[$];

  // Ethernet FCS
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // A frame of the given length, FCS included, with a serial number in its first bytes
  int serial = 0;

  function automatic bytes_t make_frame(input int length, input bit good_fcs = 1'b1);
    bytes_t frame;
    logic [31:0] fcs;
    serial++;
    for (int i = 0; i < length - 4; i++) frame.push_back(byte'($urandom));
    if (length >= 8) begin
      frame[0] = byte'(serial);
      frame[1] = byte'(serial >> 8);
    end
    fcs = crc32(frame);
    if (!good_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame.push_back(byte'(fcs >> (8 * i)));
    return frame;
  endfunction

  // RGMII source
  // One entry a receive clock cycle. Data change 2 ns before each edge of RXC, as
  // from a PHY that delays its clock by 2 ns.
  typedef struct packed {
    logic       dv;
    logic       er;
    logic [7:0] data;
  } rgmii_byte_t;

  rgmii_byte_t line[$];
  bit          rx_clock_run = 1'b1;
  longint      rx_cycles = 0;
  realtime     rx_half = 4.0;

  initial begin
    rgmii_byte_t entry;
    forever begin
      if (!rx_clock_run) begin
        rgmii_rxc = 1'b0;
        wait (rx_clock_run);
      end
      entry = line.size() > 0 ? line.pop_front() : '{dv: 1'b0, er: 1'b0, data: 8'h00};
      #(rx_half / 2);
      rgmii_rxd    = entry.data[3:0];
      rgmii_rx_ctl = entry.dv;
      #(rx_half / 2);
      rgmii_rxc = 1'b1;
      rx_cycles++;
      #(rx_half / 2);
      rgmii_rxd    = entry.data[7:4];
      rgmii_rx_ctl = entry.dv ^ entry.er;
      #(rx_half / 2);
      rgmii_rxc = 1'b0;
    end
  end

  // Queues preamble, SFD, frame and a 12-byte gap. er_at marks one byte of the frame
  // with RX_ER, and sfd is the byte sent in place of the SFD.
  task automatic queue_frame(input bytes_t frame, input int preamble = 7, input logic [7:0] sfd = 8'hD5,
                             input int er_at = -1);
    for (int i = 0; i < preamble; i++) line.push_back('{dv: 1'b1, er: 1'b0, data: 8'h55});
    line.push_back('{dv: 1'b1, er: 1'b0, data: sfd});
    foreach (frame[i]) line.push_back('{dv: 1'b1, er: (i == er_at), data: frame[i]});
    repeat (12) line.push_back('{dv: 1'b0, er: 1'b0, data: 8'h00});
  endtask

  task automatic wait_line_empty();
    while (line.size() > 0) @(posedge rgmii_rxc);
    repeat (2) @(posedge rgmii_rxc);
  endtask

  // expected outcomes
  bytes_t  expected[$];
  longint  expected_count[8];
  longint  forwarded = 0;

  // merge side model
  // Reads a frame word every cycle from its first word to its last, as the merge
  // does. Signals are sampled and driven at the falling edge of up_clk.
  bit      reader_stalled = 1'b0;
  bit      reading = 1'b0;
  bytes_t  received;
  longint  words_read = 0;

  always @(negedge up_clk) begin
    if (up_rst) begin
      up_read  = 1'b0;
      reading  = 1'b0;
      received = {};
    end else begin
      if (reading && !up_word_valid)
        fail("up_word_valid fell inside a frame");
      if (!reading && !reader_stalled && up_frame_ready && up_word_valid) begin
        reading  = 1'b1;
        received = {};
      end
      up_read = reading;
      if (reading) begin
        int valid_bytes;
        valid_bytes = up_last ? (up_bytes == 2'd0 ? 4 : int'(up_bytes)) : 4;
        for (int j = 0; j < valid_bytes; j++) received.push_back(up_data[8*j +: 8]);
        words_read++;
        if (up_last) begin
          reading = 1'b0;
          forwarded++;
          expected_count[0]++;
          if (expected.size() == 0) begin
            fail($sformatf("frame of %0d bytes forwarded, none expected", received.size()));
          end else begin
            bytes_t want;
            want = expected.pop_front();
            if (received != want)
              fail($sformatf("frame %0d forwarded as %0d bytes, expected %0d bytes (first bytes %02x%02x against %02x%02x)",
                             forwarded, received.size(), want.size(), received.size() > 1 ? received[1] : 8'h00,
                             received.size() > 0 ? received[0] : 8'h00, want[1], want[0]));
          end
        end
      end
    end
  end

  // An up_clk reset cuts the frame being read, and that frame's rest is skipped.
  task automatic cut_expected();
    if (reading) begin
      void'(expected.pop_front());
      expected_count[7]++;
    end
  endtask

  // Gray counts
  // Each count may only step to its Gray successor, one step at a time.
  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] value;
    for (int i = 0; i < 4; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  logic [31:0] gray_seen = '0;

  always @(count_gray) begin
    for (int e = 0; e < 8; e++) begin
      logic [3:0] previous;
      logic [3:0] current;
      previous = gray_seen[4*e +: 4];
      current  = count_gray[4*e +: 4];
      if (current !== previous && !$isunknown(previous)) begin
        if (gray_to_binary(current) !== 4'(gray_to_binary(previous) + 4'd1))
          fail($sformatf("count of event %0d moved from Gray %b to %b", e, previous, current));
      end
    end
    gray_seen = count_gray;
  end

  string event_names[8] = '{"forwarded", "error", "runt", "giant", "bad_fcs", "overflow", "reset (rx_clk)",
                            "reset (uplink cut)"};

  task automatic check_counts(input string where);
    for (int e = 0; e < 8; e++) begin
      logic [3:0] seen;
      seen = gray_to_binary(count_gray[4*e +: 4]);
      if (seen != 4'(expected_count[e])) begin
        fail($sformatf("%s: event %0d (%s) count %0d, expected %0d (mod 16)", where, e, event_names[e], seen,
                       expected_count[e] % 16));
        // follow the design from here, so that the next check reports only its own miss
        expected_count[e] += longint'(4'(seen - 4'(expected_count[e])));
      end
    end
  endtask

  // Waits until the line is idle, every expected frame is read and the counts have settled.
  task automatic settle(input string where);
    wait_line_empty();
    for (int i = 0; i < 4000 && (expected.size() > 0 || reading); i++) @(posedge up_clk);
    repeat (40) @(posedge up_clk);
    if (expected.size() > 0)
      fail($sformatf("%s: %0d expected frames not forwarded", where, expected.size()));
    expected = {};
    check_counts(where);
  endtask

  task automatic good_frame(input int length, input int preamble = 7);
    bytes_t frame;
    frame = make_frame(length);
    queue_frame(frame, preamble);
    expected.push_back(frame);
  endtask

  // rx_clk reset held from a core_clk falling edge until rx_rst is seen high.
  // Returns whether RX_DV was high at the MAC then, so a frame was being received.
  task automatic set_rx_reset(output bit cut_in_frame);
    @(negedge core_clk);
    rx_soft_reset = 1'b1;
    for (int i = 0; i < 100 && !u_port.rx_rst; i++) @(posedge rgmii_rxc or posedge core_clk);
    if (!u_port.rx_rst) fail("rx_rst not seen high after rx_soft_reset");
    cut_in_frame = u_port.rx_dv && line.size() > 0;
  endtask

  // rx_clk reset released into a frame
  // The release goes through rx_request, which falls at the next core_clk rising
  // edge, and u_rx_release: its first stage rises at the first RXC edge after that
  // (Ea), rx_rst falls at Ea + 1, and Ea + 2 is the first cycle. The MAC takes
  // RX_DV PIN_TO_MAC edges after the IDDRX1F samples it (IDDRX1F, two flops, then
  // the MAC's own flops), so the frame goes on the pins for edge Ea + 2 -
  // PIN_TO_MAC + shift. The edges are predicted from the measured clock periods,
  // and where the release and the frame landed is then read back from the design.
  localparam int PIN_TO_MAC = 4;

  task automatic release_rx_reset_into(input bytes_t frame, input int shift, input string where);
    realtime core_rise;
    realtime core_period;
    realtime rx_rise;
    realtime rx_period;
    realtime request_fall;
    realtime to_stage;
    longint  now_edge;
    longint  stage_edge;
    longint  pin_edge;
    longint  stage_seen = -1;
    longint  pin_seen = -1;
    longint  release_edge = -1;
    longint  mac_rise_edge = -1;
    bit      running_at_rise = 1'b0;
    int      lead = 0;

    if (line.size() != 0) fail($sformatf("%s: pins not idle before the release", where));

    // clock phases
    @(posedge core_clk);
    core_rise = $realtime;
    @(posedge core_clk);
    core_period = $realtime - core_rise;
    core_rise = $realtime;
    @(posedge rgmii_rxc);
    rx_rise = $realtime;
    @(posedge rgmii_rxc);
    rx_period = $realtime - rx_rise;
    rx_rise = $realtime;
    #0.5;
    now_edge = rx_cycles;

    // Pick the first core_clk edge for rx_request that leaves the pins enough lead
    // and lies at least 1 ns from every RXC edge.
    do begin
      lead++;
      request_fall = core_rise + lead * core_period;
      stage_edge   = now_edge + longint'($ceil((request_fall - rx_rise) / rx_period));
      to_stage     = rx_rise + (stage_edge - now_edge) * rx_period - request_fall;
      pin_edge     = stage_edge + 2 - longint'(PIN_TO_MAC) + longint'(shift);
    end while (request_fall - core_period / 2.0 < $realtime + 1.0 || pin_edge <= now_edge + 1
               || to_stage < 1.0 || to_stage > rx_period - 1.0);

    repeat (int'(pin_edge - now_edge - 1)) line.push_back('{dv: 1'b0, er: 1'b0, data: 8'h00});
    queue_frame(frame);

    fork
      begin
        while ($realtime < request_fall - core_period / 2.0 - 0.1) @(negedge core_clk);
        rx_soft_reset = 1'b0;
      end
      begin
        logic dv_before = 1'b1;
        for (int i = 0; i < 200 && (mac_rise_edge < 0 || release_edge < 0); i++) begin
          @(negedge rgmii_rxc);
          if (stage_seen < 0 && u_port.u_rx_release.stages[0]) stage_seen = rx_cycles;
          if (pin_seen < 0 && u_port.g_lane[4].u_sample.rising_bit) pin_seen = rx_cycles;
          if (release_edge < 0 && !u_port.rx_rst) release_edge = rx_cycles;
          if (u_port.rx_dv && !dv_before) begin
            mac_rise_edge   = rx_cycles + 1;
            running_at_rise = u_port.mac_running;
          end
          dv_before = u_port.rx_dv;
        end
      end
    join

    // landing
    $display("%s: rx_request low at %0.3f ns, stage edge %0d (aimed %0d), rx_rst low after edge %0d, RX_DV sampled on the pins from edge %0d (aimed %0d), first taken by the MAC at edge %0d",
             where, request_fall, stage_seen, stage_edge, release_edge, pin_seen, pin_edge, mac_rise_edge);
    if (stage_seen != stage_edge || release_edge != stage_edge + 1 || pin_seen != pin_edge)
      fail($sformatf("%s: release or frame not where aimed", where));
    if (mac_rise_edge != release_edge + 1 + longint'(shift))
      fail($sformatf("%s: RX_DV rose at the MAC at edge %0d, not %0d", where, mac_rise_edge,
                     release_edge + 1 + longint'(shift)));
    if (shift == 0 && running_at_rise)
      fail($sformatf("%s: MAC already running in the cycle before the first cycle", where));
  endtask

  // stimulus
  int good_lengths[9] = '{64, 65, 66, 67, 68, 100, 511, 1517, 1518};

  initial begin
    bytes_t frame;
    longint stop_cycle;

    foreach (expected_count[e]) expected_count[e] = 0;

    repeat (20) @(posedge core_clk);
    core_rst = 1'b0;
    repeat (10) @(posedge up_clk);
    @(negedge up_clk);
    up_rst = 1'b0;

    // The receive clock must be seen within a few microseconds.
    for (int i = 0; i < 1000 && !rx_clock_present; i++) @(posedge core_clk);
    if (!rx_clock_present) fail("receive clock never seen as present");
    repeat (100) @(posedge core_clk);

    // Good frames of the lengths at each word boundary, with short and long preambles
    for (int i = 0; i < 9; i++) good_frame(good_lengths[i], i % 8);
    settle("good frames");

    // Drops, one of each kind, with a good frame after each
    queue_frame(make_frame(200, 1'b0));
    expected_count[4]++;
    good_frame(80);
    queue_frame(make_frame(63));
    expected_count[2]++;
    good_frame(81);
    queue_frame(make_frame(20));
    expected_count[2]++;
    queue_frame(make_frame(1519));
    expected_count[3]++;
    good_frame(82);
    queue_frame(make_frame(2000));
    expected_count[3]++;
    queue_frame(make_frame(300), 7, 8'hD5, 150);
    expected_count[1]++;
    good_frame(83);
    queue_frame(make_frame(300), 7, 8'h5D);
    expected_count[1]++;
    good_frame(84);
    settle("single drops");

    // The first kind in the order of the specification wins.
    queue_frame(make_frame(40, 1'b0), 7, 8'hD5, 10);
    expected_count[1]++;
    queue_frame(make_frame(40, 1'b0));
    expected_count[2]++;
    queue_frame(make_frame(1600, 1'b0));
    expected_count[3]++;
    queue_frame(make_frame(1600), 7, 8'h57);
    expected_count[1]++;
    good_frame(64);
    settle("drop order");

    // RX_ER with RX_DV low is ignored.
    repeat (6) line.push_back('{dv: 1'b0, er: 1'b1, data: 8'h0F});
    repeat (6) line.push_back('{dv: 1'b0, er: 1'b0, data: 8'h00});
    good_frame(90);
    repeat (3) line.push_back('{dv: 1'b0, er: 1'b1, data: 8'hFF});
    good_frame(91);
    settle("carrier extension");

    // A full FIFO with the merge side stalled: two maximum frames fit, the third
    // overflows, and a short frame after it fits again.
    reader_stalled = 1'b1;
    good_frame(1518);
    good_frame(1518);
    queue_frame(make_frame(1518));
    expected_count[5]++;
    good_frame(64);
    wait_line_empty();
    repeat (200) @(posedge up_clk);
    if (!up_frame_ready || !up_word_valid) fail("stalled FIFO shows no whole frame");
    reader_stalled = 1'b0;
    settle("full FIFO");

    // Frames arriving while the FIFO drains
    reader_stalled = 1'b1;
    for (int i = 0; i < 3; i++) good_frame(1000);
    wait_line_empty();
    reader_stalled = 1'b0;
    for (int i = 0; i < 12; i++) good_frame(64 + 97 * i);
    settle("draining");

    // Receive clock stopped in mid-frame: the clock is seen absent, the frame is
    // counted as a reset drop once the clock is back, and the next frame passes.
    frame = make_frame(600);
    queue_frame(frame);
    while (line.size() > 400) @(posedge rgmii_rxc);
    rx_clock_run = 1'b0;
    stop_cycle = core_cycle;
    line = {};
    for (int i = 0; i < 200 && rx_clock_present; i++) @(posedge core_clk);
    if (rx_clock_present)
      fail("receive clock still present 200 core cycles after it stopped");
    else if (core_cycle - stop_cycle < 60 || core_cycle - stop_cycle > 80)
      fail($sformatf("receive clock seen absent %0d core cycles after it stopped, expected 64 plus the synchronizers",
                     core_cycle - stop_cycle));
    repeat (200) @(posedge core_clk);
    rgmii_rx_ctl = 1'b0;
    rx_clock_run = 1'b1;
    for (int i = 0; i < 200 && !rx_clock_present; i++) @(posedge core_clk);
    if (!rx_clock_present) fail("receive clock not present again after it restarted");
    expected_count[6]++;
    repeat (50) @(posedge core_clk);
    good_frame(200);
    settle("clock stopped in mid-frame");

    // rx_clk domain reset in mid-frame; a whole frame already in the FIFO is still sent
    reader_stalled = 1'b1;
    good_frame(300);
    queue_frame(make_frame(800));
    while (line.size() > 500) @(posedge rgmii_rxc);
    @(negedge core_clk);
    rx_soft_reset = 1'b1;
    repeat (30) @(posedge core_clk);
    line = {};
    @(negedge core_clk);
    rx_soft_reset = 1'b0;
    expected_count[6]++;
    repeat (100) @(posedge core_clk);
    reader_stalled = 1'b0;
    good_frame(70);
    settle("rx_clk reset in mid-frame");

    // up_clk reset in mid-frame: the frame being read is cut and its rest skipped,
    // the frame being received and a frame that starts during the reset are refused,
    // and a whole frame waiting in the FIFO is sent after the reset.
    reader_stalled = 1'b1;
    good_frame(1200);
    good_frame(150);
    wait_line_empty();
    reader_stalled = 1'b0;
    while (!reading) @(posedge up_clk);
    repeat (50) @(posedge up_clk);
    queue_frame(make_frame(250));
    expected_count[6]++;
    while (line.size() > 150) @(posedge rgmii_rxc);
    @(negedge up_clk);
    cut_expected();
    up_rst = 1'b1;
    wait_line_empty();
    queue_frame(make_frame(100));
    expected_count[6]++;
    wait_line_empty();
    repeat (20) @(posedge up_clk);
    @(negedge up_clk);
    up_rst = 1'b0;
    repeat (20) @(posedge up_clk);
    good_frame(120);
    settle("up_clk reset in mid-frame");

    // Back to back minimum frames
    for (int i = 0; i < 20; i++) good_frame(64);
    settle("minimum frames");

    // rx_clk reset cutting a frame that overflows the stalled FIFO. The next frame
    // begins at the MAC in the first cycle after the release and must not inherit
    // the overflow. The cut frame is one reset drop, and the two whole frames and
    // the new one are forwarded once the merge side reads again.
    begin
      bit cut;
      reader_stalled = 1'b1;
      good_frame(1518);
      good_frame(1518);
      queue_frame(make_frame(1518));
      for (int i = 0; i < 6000 && !u_port.u_fifo.overflowed; i++) @(posedge rgmii_rxc);
      repeat (8) @(posedge rgmii_rxc);
      if (!u_port.u_fifo.overflowed) fail("overflow then reset: third maximum frame did not overflow");
      set_rx_reset(cut);
      if (!cut || !u_port.u_fifo.overflowed)
        fail($sformatf("overflow then reset: reset did not cut an overflowing frame (in frame %0d, overflowed %0d)",
                       cut, u_port.u_fifo.overflowed));
      line = {};
      expected_count[6]++;
      repeat (30) @(posedge core_clk);
      frame = make_frame(100);
      expected.push_back(frame);
      release_rx_reset_into(frame, 0, "overflow then reset");
      wait_line_empty();
      repeat (40) @(posedge up_clk);
      if (!up_frame_ready) fail("overflow then reset: stalled FIFO shows no whole frame");
      check_counts("overflow then reset, merge side stalled");
      reader_stalled = 1'b0;
      settle("overflow then reset");
    end

    // The same with the cut frame refused because up_clk was in reset while it
    // arrived. The up_clk reset is over before the rx_clk reset cuts the frame.
    begin
      bit cut;
      frame = make_frame(1000);
      queue_frame(frame);
      while (line.size() > 800) @(posedge rgmii_rxc);
      @(negedge up_clk);
      up_rst = 1'b1;
      for (int i = 0; i < 100 && !u_port.u_fifo.refused; i++) @(posedge rgmii_rxc);
      repeat (20) @(posedge up_clk);
      @(negedge up_clk);
      up_rst = 1'b0;
      for (int i = 0; i < 100 && u_port.u_fifo.uplink_reset_seen; i++) @(posedge rgmii_rxc);
      repeat (4) @(posedge rgmii_rxc);
      set_rx_reset(cut);
      if (!cut || !u_port.u_fifo.refused || u_port.u_fifo.uplink_reset_seen)
        fail($sformatf("refusal then reset: reset did not cut a refused frame after the up_clk reset (in frame %0d, refused %0d)",
                       cut, u_port.u_fifo.refused));
      line = {};
      expected_count[6]++;
      repeat (30) @(posedge core_clk);
      frame = make_frame(120);
      expected.push_back(frame);
      release_rx_reset_into(frame, 0, "refusal then reset");
      good_frame(70);
      settle("refusal then reset");
    end

    // A frame whose RX_DV rise reaches the MAC at the last edge of the reset is
    // ignored whole and counted nowhere. The frame after it is received.
    begin
      bit cut;
      set_rx_reset(cut);
      repeat (30) @(posedge core_clk);
      release_rx_reset_into(make_frame(100), -1, "start in the last reset cycle");
      good_frame(66);
      settle("start in the last reset cycle");
    end

    // rx_clk reset with no frame in progress, and a frame beginning at the MAC in
    // the first cycle. It is forwarded and counted once.
    begin
      bit cut;
      set_rx_reset(cut);
      if (cut) fail("idle reset: a frame was in progress");
      repeat (30) @(posedge core_clk);
      frame = make_frame(64);
      expected.push_back(frame);
      release_rx_reset_into(frame, 0, "idle reset");
      good_frame(64);
      settle("idle reset, first-cycle frame");
    end

    // An up_clk reset that begins and ends inside a frame that began at the MAC
    // in the first cycle. The frame is refused and counted as a reset drop, and the
    // frame after it is forwarded.
    begin
      bit cut;
      set_rx_reset(cut);
      repeat (30) @(posedge core_clk);
      frame = make_frame(1000);
      release_rx_reset_into(frame, 0, "up_clk reset in a first-cycle frame");
      expected_count[6]++;
      while (line.size() > 700) @(posedge rgmii_rxc);
      @(negedge up_clk);
      up_rst = 1'b1;
      repeat (20) @(posedge up_clk);
      @(negedge up_clk);
      up_rst = 1'b0;
      if (line.size() < 200) fail("up_clk reset in a first-cycle frame: frame ended before the reset did");
      good_frame(90);
      settle("up_clk reset in a first-cycle frame");
    end

    $display("rx_port: %0d frames forwarded, %0d words read, counts %p", forwarded, words_read, expected_count);
    if (errors == 0) begin
      $display("TEST unit_rx_port PASS");
      $finish;
    end else begin
      $display("TEST unit_rx_port FAIL %0d errors, first at %s", errors, first_failure);
      $fatal(1);
    end
  end

  initial begin
    #5ms;
    $display("TEST unit_rx_port FAIL time-out");
    $fatal(1);
  end

endmodule
