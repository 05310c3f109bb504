// Unit checks of the reference model: one clean run and one run for each planted fault
module model_selftest;
  import ref_model_pkg::*;

  localparam longint PERIOD      = 46875;
  localparam longint FIRST_PULSE = 1000;
  localparam longint STEP        = FIRST_PULSE + PERIOD;
  localparam int     LOAD_FRAME  = 5;
  localparam int     LAST_HALF   = 10;
  localparam int     VARIANTS    = 46;
  localparam int     RESET_LAST  = 42;
  localparam int     RESET_CLEAN = 37;
  localparam int     RESET_ECC   = 41;

  typedef struct {
    longint cycle;
    int     symbol;
    bit     strobe;
  } boundary_t;

  ref_model  model;
  boundary_t boundaries[$];
  int        next_boundary;
  int        variant;
  int        failures;
  longint    test_cycle;

  // ------------------------------------------------------------------
  // expected timebase, from the closed form of an undisturbed rate

  function automatic longint ts_cycle(longint ts);
    return STEP + (ts * 3125 + 1023) / 1024;
  endfunction

  function automatic int half_numerology(int half);
    return (half >= 3) ? 0 : 3 - half;
  endfunction

  function automatic void build_boundaries();
    boundaries.delete();
    for (int half = 0; half <= LAST_HALF; half++) begin
      int mu = half_numerology(half);
      longint len = 2192 >> mu;
      for (int k = 0; k < (7 << mu); k++) begin
        longint ts = longint'(half) * 15360 + ((k == 0) ? 0 : 16 + longint'(k) * len);
        boundary_t b;
        if (ts == 0) continue;
        b.cycle = ts_cycle(ts);
        b.symbol = (LOAD_FRAME * 20 + half) * (7 << mu) + k;
        // the relock step at pulse 8 swallows the strobe of its own cycle
        b.strobe = b.cycle != STEP + 8 * PERIOD;
        boundaries.push_back(b);
      end
    end
  endfunction

  function automatic longint boundary_cycle(int half, int k);
    int mu = half_numerology(half);
    return ts_cycle(longint'(half) * 15360 + ((k == 0) ? 0 : 16 + longint'(k) * (2192 >> mu)));
  endfunction

  function automatic int symbol_at(longint cycle);
    int s = LOAD_FRAME * 20 * 56;
    foreach (boundaries[n]) if (boundaries[n].cycle <= cycle) s = boundaries[n].symbol;
    return s;
  endfunction

  function automatic longint next_boundary_after(longint cycle);
    foreach (boundaries[n]) if (boundaries[n].cycle > cycle) return boundaries[n].cycle;
    return -1;
  endfunction

  function automatic int numerology_at(longint cycle);
    int half = 0;
    for (int h = 1; h <= LAST_HALF; h++) if (boundary_cycle(h, 0) <= cycle) half = h;
    return half_numerology(half);
  endfunction

  // report every design boundary up to a cycle, as the harness would
  task automatic boundaries_until(longint cycle);
    while (next_boundary < boundaries.size() && boundaries[next_boundary].cycle <= cycle) begin
      boundary_t b = boundaries[next_boundary];
      next_boundary++;
      if (!b.strobe) continue;
      if (next_boundary == 5 && variant == 1) b.cycle++;
      if (next_boundary == 6 && variant == 2) b.symbol++;
      model.boundary_seen(b.cycle, b.symbol);
    end
  endtask

  // ------------------------------------------------------------------
  // frames

  function automatic bit [31:0] crc_update(bit [31:0] crc, byte unsigned value);
    crc ^= {24'd0, value};
    for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic model_bytes_t build_frame(int length, int message, int eaxc, int target,
                                              bit vlan, bit bad_fcs);
    model_bytes_t bytes;
    int mu = numerology_at(test_cycle);
    int rest = target / 14;
    int symbol = target % 14;
    int slot = rest % (1 << mu);
    int subframe;
    int frame_id;
    int timing;
    bit [31:0] crc = 32'hFFFF_FFFF;
    int addresses[$] = '{2, 0, 0, 0, 0, 1, 2, 0, 0, 0, 0, 2};
    int tag[$] = '{'h81, 0, 0, 5};
    int header[$];

    rest = rest / (1 << mu);
    subframe = rest % 10;
    frame_id = (rest / 10) % 256;
    timing = (subframe << 12) | (slot << 6) | symbol;

    header = '{'hAE, 'hFE, 'h10, message, 0, 'h40, eaxc >> 8, eaxc & 255, 0, 0, 'h10, frame_id,
               timing >> 8, timing & 255};
    foreach (addresses[n]) bytes.push_back(8'(addresses[n]));
    if (vlan) foreach (tag[n]) bytes.push_back(8'(tag[n]));
    foreach (header[n]) bytes.push_back(8'(header[n]));
    while (bytes.size() < length - 4) bytes.push_back(8'(bytes.size()));
    foreach (bytes[n]) crc = crc_update(crc, bytes[n]);
    crc = ~crc;
    for (int k = 0; k < 4; k++) bytes.push_back(8'(crc >> (8 * k)));
    if (bad_fcs) bytes[20] ^= 8'h01;
    return bytes;
  endfunction

  // time of the harness calls below
  task automatic at(longint cycle);
    boundaries_until(cycle);
    test_cycle = cycle;
  endtask

  task automatic send(model_bytes_t bytes, real last_byte, longint decision, int flow, int result);
    model_lengths_t lengths;
    at(longint'(last_byte) + 1);
    model.ingress_frame(bytes, lengths, last_byte);
    at(decision);
    model.decision_seen(decision, flow, result);
  endtask

  task automatic egress(int port, model_bytes_t bytes, real preamble, real data, real finish);
    at(longint'(finish) + 1);
    model.egress_frame(port, bytes, preamble, data, finish, 0);
  endtask

  // shaper traces come two cycles after their mask-stage cycle
  task automatic grant(int port, int flow, longint m, longint start, longint trace_shift = 2);
    longint trace = m + trace_shift;
    at(trace);
    model.grant_seen(port, flow, m & 65535, start & 65535, (variant == 33) ? -1 : trace);
  endtask

  task automatic late(int port, int flow, longint m, longint trace_shift = 2);
    at(m + trace_shift);
    model.late_seen(port, flow, m & 65535, m + trace_shift);
  endtask

  function automatic longint grid_after(longint cycle);
    return (cycle + 7) / 8 * 8;
  endfunction

  // the error that each planted fault must raise
  function automatic string expected_error(int which);
    case (which)
      1, 14:   return "not expected";
      2:       return "boundary symbol";
      3, 22:   return "admission result";
      4, 29:   return "over flow";
      5:       return "window opens";
      6, 45:   return "grant start";
      7, 12:   return "frame differs";
      8:       return "after predicted start";
      9:       return "after close";
      10:      return "not late";
      11:      return "counter 0x4603";
      13:      return "counter 0x0010";
      15:      return "latency";
      16:      return "never left";
      17:      return "which has no frame";
      18:      return "not expected";
      19:      return "admission flow";
      20:      return "counter 0x102c";
      21:      return "TX_ER";
      23:      return "counter 0x4427";
      24, 25:  return "after its mask-stage cycle";
      26:      return "off the grid";
      27:      return "8 cycles after the decision";
      28:      return "not eligible: entry tag";
      30:      return "while flow 3 was late";
      31:      return "second late drop";
      32:      return "flow 16 not late";
      33:      return "without its trace cycle";
      34:      return "grant with the wire busy";
      35:      return "granted flow 20";
      36:      return "counter 0x4103 is 3, model 2";
      38:      return "admission result 6, model 0";
      39:      return "sent a frame that was never granted";
      40:      return "counter 0x0028 is 0, model 1";
      42:      return "counter 0x0028 is 2, model 1";
      43:      return "with its credit at 64 in the grant cycle";
      44:      return "with the port in reset in cycle";
      default: return "";
    endcase
  endfunction

  function automatic bit raised(string text);
    foreach (model.error_texts[n])
      for (int k = 0; k + text.len() <= model.error_texts[n].len(); k++)
        if (model.error_texts[n].substr(k, k + text.len() - 1) == text) return 1;
    return 0;
  endfunction

  function automatic bit [31:0] control(int mu);
    return 32'(1 | (mu << 1));
  endfunction

  // ------------------------------------------------------------------
  // one run of the scenario

  task automatic run_scenario();
    model_bytes_t f1, f2, f9, f10, f11, fx, fy, fz, fw;
    model_bytes_t backlog[4];
    longint b2, b3, b4, b5, b6, b7, m1, m2, m3, m4, m5, m6, resume, base;
    int x_flow, y_flow, z_flow, w_flow;
    int store_flows[3] = '{39, 40, 64};
    int s;
    model_lengths_t burst_lengths;
    model_bytes_t burst;

    model = new(15360);
    next_boundary = 0;
    test_cycle = 0;

    // registers, with the link already up
    model.link_seen(1, 50);
    model.host_write('h0001, control(3), 100);
    model.host_write('h0004, 32'h100 | LOAD_FRAME, 110);
    model.host_write('h2003, 32'h103, 120);
    model.host_write('h2005, 32'h105, 121);
    for (int flow = 3; flow <= 5; flow += 2) begin
      longint base = 'h1000 + 8 * flow;
      model.host_write(32'(base), 32'h0000_0401, 130);
      model.host_write(32'(base + 1), (flow == 3) ? {16'd800, 16'd100} : {16'd600, 16'd100}, 131);
      model.host_write(32'(base + 2), {16'd2000, 16'd1000}, 132);
      model.host_write(32'(base + 3), 32'd4000, 133);
    end
    if (variant == 17) model.host_write('h1000 + 8 * 5 + 2, {16'd90, 16'd1000}, 134);

    // share, burst limit and cell flows on ports 1 and 2
    model.host_write('h2007, 32'h127, 140);
    model.host_write('h2009, 32'h128, 141);
    model.host_write('h2008, 32'h140, 142);
    foreach (store_flows[n]) begin
      longint base = 'h1000 + 8 * store_flows[n];
      model.host_write(32'(base), 32'h0000_0401, 150);
      model.host_write(32'(base + 1), {16'd600, 16'd100}, 151);
      model.host_write(32'(base + 2), (n == 1) ? {16'd100, 16'd1000} : {16'd2000, 16'd1000}, 152);
      model.host_write(32'(base + 3), (n == 0) ? ((variant == 23) ? 400 : 300) : 65535, 153);
    end

    // Port 3 flows for the scan lag. Flow x's entry is written in the cycle after the
    // state that the scan for m5 reads (b6 + x + 2 against m5 - 10), and flow y's
    // window opens exactly at m5. Flow w has the window of flow x, so it loses the tie.
    b6 = boundary_cycle(0, 6);
    x_flow = int'((8 - (b6 + 11) % 8) % 8);
    if (x_flow < 2) x_flow += 8;
    m5 = b6 + longint'(x_flow) + 11;
    if (variant == 29) x_flow--;
    y_flow = 0;
    z_flow = 16;
    w_flow = 20;
    for (int n = 0; n < 4; n++) begin
      int flow = (n == 0) ? x_flow : (n == 1) ? y_flow : (n == 2) ? z_flow : w_flow;
      longint base = 'h1000 + 8 * (96 + longint'(flow));
      longint window = (n == 0 || n == 3) ? 300 << 16 : (n == 1) ? (1000 << 16) | (m5 - b6) : 100 << 16;
      model.host_write(32'('h2060 + flow), 32'('h160 + flow), 160);
      model.host_write(32'(base), 32'h0000_0401, 161);
      model.host_write(32'(base + 1), 32'(window), 162);
      model.host_write(32'(base + 2), {16'd2000, 16'd1000}, 163);
      model.host_write(32'(base + 3), 32'd4000, 164);
    end

    // port 4 flow 0, open 0 and close 1000
    model.host_write('h2090, 32'h180, 165);
    model.host_write('h1000 + 8 * 128, 32'h0000_0401, 166);
    model.host_write('h1000 + 8 * 128 + 1, {16'd1000, 16'd0}, 167);
    model.host_write('h1000 + 8 * 128 + 2, {16'd2000, 16'd1000}, 168);
    model.host_write('h1000 + 8 * 128 + 3, 32'd4000, 169);

    // lock: restart, then step onto frame 5
    at(FIRST_PULSE);
    model.pps_seen(FIRST_PULSE);
    at(STEP);
    model.pps_seen(STEP);
    if (variant == 14) model.bad_input(BAD_BOUNDARY);

    b2 = boundary_cycle(0, 2);
    b3 = boundary_cycle(0, 3);
    b4 = boundary_cycle(0, 4);

    // admission at symbol 5602
    at(b2 + 40);
    s = symbol_at(b2 + 40);
    f1 = build_frame(200, 0, 3, s + 2, 0, 0);
    send(f1, real'(b2) + 50.3, b2 + 55, 3, DECISION_ADMITTED);
    f2 = build_frame(100, 0, 5, s + 2, 1, 0);
    send(f2, real'(b2) + 80.3, b2 + 85, 5, DECISION_ADMITTED);
    send(build_frame(120, 0, 3, s + 2, 0, 1), real'(b2) + 120.3, b2 + 125, 3, DECISION_ADMITTED);
    send(build_frame(90, 2, 3, s + 2, 0, 0), real'(b2) + 150.3, b2 + 155, 0,
         (variant == 3) ? DECISION_ADMITTED : DECISION_UNCLASSIFIED);
    send(build_frame(80, 0, 3, s - 1, 0, 0), real'(b2) + 170.3, b2 + 175, 3, DECISION_LATE);
    send(build_frame(80, 0, 3, s + 7, 0, 0), real'(b2) + 190.3, b2 + 195, 3, DECISION_EARLY);

    // a runt, then a giant that is admitted and aborted
    burst = build_frame(1600, 0, 3, s + 2, 0, 0);
    for (int n = 0; n < 3; n++) burst.push_front(8'h55);
    burst_lengths = '{3, 1600};
    at(b2 + 460);
    model.ingress_frame(burst, burst_lengths, real'(b2) + 460.5);
    at(b2 + 470);
    model.decision_seen(b2 + 470, (variant == 19) ? 4 : 3, DECISION_ADMITTED);

    // earliest deadline first: flow 5 closes at B3 + 600, flow 3 at B3 + 800
    m1 = grid_after(b3 + 100) - ((variant == 5) ? 8 : 0);
    if (variant == 26) m1 += 4;
    if (variant == 43) model.host_write('h1000 + 8 * 5 + 2, {16'd64, 16'd10}, m1 + 1);
    if (variant == 44) model.host_write('h0005, 32'h100, m1 - 100);
    grant(0, (variant == 4) ? 3 : 5, m1, m1 + 24 + ((variant == 6) ? 1 : 0), (variant == 24) ? 3 : 2);
    if (variant == 12) model.bad_input(BAD_EGRESS_BYTE);
    if (variant == 7) f2[40] ^= 8'h80;
    egress(0, f2, real'(m1) + 20.25 + ((variant == 8) ? 4.0 : 0.0), real'(m1) + 26.25,
           (variant == 9) ? real'(b3) + 600.5 : real'(m1) + 20.25 + 81.0);

    // the wire frees at m1 + 114, inside the lookahead of m1 + 88 but not of m1 + 80
    m2 = m1 + ((variant == 27) ? 8 : (variant == 34) ? 80 : 88);
    grant(0, 3, m2, (variant == 27) ? m2 + 24 : m1 + 114);
    if (variant != 16) egress(0, f1, real'(m1) + 113.5, real'(m1) + 119.5, real'(m1) + 113.5 + 156.0);

    // latency on an idle port with its window open (symbol 5604), and a
    // corrected single error, or an uncorrectable one in variant 21
    at(b4 + 150);
    model.host_write('h0006, (variant == 21) ? 32'h201 : 32'h101, b4 + 150);
    at(b4 + 190);
    s = symbol_at(b4 + 190);
    f9 = build_frame(100, 0, 3, s + 1, 0, 0);
    send(f9, real'(b4) + 200.2, b4 + 205, 3, DECISION_ADMITTED);
    m3 = grid_after(b4 + 240);
    grant(0, 3, m3, m3 + 24);
    egress(0, f9, real'(m3) + 22.1, (variant == 15) ? real'(b4) + 390.0 : real'(m3) + 28.1,
           real'(m3) + 22.1 + 81.0);

    // Late at the head: flow 3's frame for symbol 5604 has been past its close at
    // B3 + 800 since it came, and flow 5's can no longer end by B4 + 600.
    f11 = build_frame(100, 0, 3, s, 0, 0);
    send(f11, real'(b4) + 555.2, b4 + 558, 3, DECISION_ADMITTED);
    f10 = build_frame(100, 0, 5, (variant == 10) ? s + 2 : s + 1, 0, 0);
    send(f10, real'(b4) + 560.2, b4 + 565, 5, DECISION_ADMITTED);
    m4 = grid_after(b4 + 620);
    if (variant == 30) begin
      late(0, 5, m4);
      late(0, 3, m4 + 16);
    end else begin
      late(0, 3, m4, (variant == 25) ? 3 : 2);
      late(0, 5, (variant == 31) ? m4 : m4 + 16);
    end

    // Scan lag on port 3: at m5 flow x is eligible from the state of m5 - 9 only, so
    // flow y goes first although it closes later. Flow z is late from m5 + 16 and
    // is dropped then although the wire is busy, and flow w ties with flow x. The
    // planted head-path drop of z comes before z's entry is written.
    b5 = boundary_cycle(0, 5);
    at(b5 + 290);
    s = symbol_at(b5 + 290);
    fy = build_frame(64, 0, 'h60 + y_flow, s + 2, 0, 0);
    send(fy, real'(b5) + 300.2, b5 + 305, 96 + y_flow, DECISION_ADMITTED);
    fx = build_frame(64, 0, 'h60 + x_flow, s + 2, 0, 0);
    send(fx, real'(b5) + 330.2, b5 + 335, 96 + x_flow, DECISION_ADMITTED);
    fz = build_frame(200, 0, 'h60 + z_flow, s + 2, 0, 0);
    send(fz, real'(b5) + 360.2, b5 + 365, 96 + z_flow, DECISION_ADMITTED);
    fw = build_frame(64, 0, 'h60 + w_flow, s + 2, 0, 0);
    send(fw, real'(b5) + 390.2, b5 + 395, 96 + w_flow, DECISION_ADMITTED);
    if (variant == 32) late(3, z_flow, b6 + 10, 1);
    grant(3, (variant == 28) ? x_flow : y_flow, m5, m5 + 24);
    late(3, z_flow, m5 + 16);
    grant(3, (variant == 28) ? y_flow : (variant == 35) ? w_flow : x_flow, m5 + 56, m5 + 87);
    grant(3, (variant == 35) ? x_flow : w_flow, m5 + 120, m5 + 150);
    egress(3, (variant == 28) ? fx : fy, real'(m5) + 20.25, real'(m5) + 26.25, real'(m5) + 74.25);
    egress(3, (variant == 28) ? fy : (variant == 35) ? fw : fx, real'(m5) + 84.5, real'(m5) + 90.5,
           real'(m5) + 138.5);
    egress(3, (variant == 35) ? fx : fw, real'(m5) + 147.5, real'(m5) + 153.5, real'(m5) + 201.5);

    // Port 4: a backlog of 67-byte frames takes 65.25 cycles a frame with its gap,
    // booked as 66, 65, 65 and 65. The whole-cycle booking starts the third a
    // cycle late.
    at(b6 + 250);
    s = symbol_at(b6 + 250);
    foreach (backlog[n]) begin
      backlog[n] = build_frame(67, 0, 'h90, s + 2, 0, 0);
      send(backlog[n], real'(b6) + 260.2 + 20.0 * n, b6 + 265 + 20 * n, 128, DECISION_ADMITTED);
    end
    b7 = boundary_cycle(0, 7);
    m6 = grid_after(b7 + 12);
    grant(4, 0, m6, m6 + 24);
    grant(4, 0, m6 + 64, m6 + 90);
    egress(4, backlog[0], real'(m6) + 20.25, real'(m6) + 26.25, real'(m6) + 76.5);
    grant(4, 0, m6 + 128, m6 + ((variant == 45) ? 156 : 155));
    egress(4, backlog[1], real'(m6) + 85.5, real'(m6) + 91.5, real'(m6) + 141.75);
    grant(4, 0, m6 + 192, m6 + 220);
    egress(4, backlog[2], real'(m6) + 150.75, real'(m6) + 156.75, real'(m6) + 207.0);
    egress(4, backlog[3], real'(m6) + 216.0, real'(m6) + 222.0, real'(m6) + 272.25);

    // numerology 2, 1 and 0 in the next half subframes
    for (int half = 1; half <= 3; half++) begin
      int previous = half - 1;
      longint written = STEP + longint'(previous) * PERIOD + 40000;
      at(written);
      model.host_write('h0001, control(half_numerology(half)), written);
      at(written - 40000 + PERIOD);
      model.pps_seen(written - 40000 + PERIOD);
    end
    at(STEP + 4 * PERIOD);
    model.pps_seen(STEP + 4 * PERIOD);

    // flow 39 over its share, flow 40 over its burst limit, port 2 out of cells
    base = STEP + 4 * PERIOD + 2000;
    for (int n = 0; n < 3; n++) begin
      at(base + 100 * n - 10);
      s = symbol_at(base + 100 * n - 10);
      send(build_frame(200, 0, 7, s + 2, 0, 0), real'(base + 100 * n), base + 100 * n + 5, 39,
           DECISION_ADMITTED);
    end
    at(base + 290);
    s = symbol_at(base + 290);
    send(build_frame(200, 0, 9, s + 2, 0, 0), real'(base + 300), base + 305, 40, DECISION_ADMITTED);
    for (int n = 0; n < 17; n++) begin
      longint last = base + 700 + 300 * n;
      at(last - 10);
      s = symbol_at(last - 10);
      send(build_frame(1518, 0, 8, s + 2, 0, 0), real'(last), last + 5, 64, DECISION_ADMITTED);
    end

    // a glitch, a frame that holdover will flush, then PPS loss
    at(STEP + 4 * PERIOD + 20000);
    model.pps_seen(STEP + 4 * PERIOD + 20000);
    at(STEP + 4 * PERIOD + 30000);
    s = symbol_at(STEP + 4 * PERIOD + 30000);
    send(build_frame(300, 0, 3, s + 5, 0, 0), real'(STEP + 4 * PERIOD + 30000),
         STEP + 4 * PERIOD + 30010, 3, DECISION_ADMITTED);

    // reacquire: pulse 7 restarts, pulse 8 steps and relocks
    at(STEP + 7 * PERIOD);
    model.pps_seen(STEP + 7 * PERIOD);
    at(STEP + 8 * PERIOD);
    model.pps_seen(STEP + 8 * PERIOD);
    if (variant == 18) model.boundary_seen(STEP + 8 * PERIOD, symbol_at(STEP + 8 * PERIOD));
    at(STEP + 8 * PERIOD + 500);
    s = symbol_at(STEP + 8 * PERIOD + 500);
    send(build_frame(64, 0, 3, s + 2, 0, 0), real'(STEP + 8 * PERIOD + 500),
         STEP + 8 * PERIOD + 510, 3, DECISION_FLUSH);

    // admission resumed at the first boundary after relock
    at(STEP + 9 * PERIOD);
    model.pps_seen(STEP + 9 * PERIOD);
    at(STEP + 9 * PERIOD + 1000);
    s = symbol_at(STEP + 9 * PERIOD + 1000);
    send(build_frame(64, 0, 3, s + 3, 0, 0), real'(STEP + 9 * PERIOD + 1000),
         STEP + 9 * PERIOD + 1010, 3, DECISION_ADMITTED);

    // link-only loss: the queue is flushed, and relock at link-up needs no pulse
    at(STEP + 9 * PERIOD + 5000);
    model.link_seen(0, STEP + 9 * PERIOD + 5000);
    at(STEP + 9 * PERIOD + 20000);
    model.link_seen(1, STEP + 9 * PERIOD + 20000);
    resume = next_boundary_after(STEP + 9 * PERIOD + 20000);
    at(resume - 20);
    s = symbol_at(resume - 20);
    send(build_frame(64, 0, 3, s + 3, 0, 0), real'(resume - 20), resume - 10, 3, DECISION_FLUSH);
    at(resume + 100);
    s = symbol_at(resume + 100);
    send(build_frame(64, 0, 3, s + 3, 0, 0), real'(resume + 100), resume + 110, 3,
         (variant == 22) ? DECISION_FLUSH : DECISION_ADMITTED);
    at(STEP + 10 * PERIOD);
    model.pps_seen(STEP + 10 * PERIOD);
    at(STEP + 10 * PERIOD + 100);

    // counters as the harness reads them
    if (variant == 13) model.bad_input(BAD_COUNTER);
    model.read_counter('h4000 + 3, 2);
    model.read_counter('h4000 + 5, 1);
    model.read_counter('h4100 + 3, (variant == 36) ? 3 : 2);
    model.read_counter('h4100 + 5, 1);
    model.read_counter('h4200 + 3, 1);
    model.read_counter('h4300 + 3, 0);
    model.read_counter('h4400 + 3, 0);
    model.read_counter('h4500 + 3, 0);
    model.read_counter('h4600 + 3, (variant == 11) ? 5 : 4);
    model.read_counter('h4600 + 5, 0);
    model.read_counter('h4700 + 3, 1);
    model.read_counter('h1000 + 8 * 3 + 5, (64 << 16) | 1);
    model.read_counter('h4000 + 39, 0);
    model.read_counter('h4400 + 39, 2);
    model.read_counter('h4500 + 40, 1);
    model.read_counter('h4300 + 64, 1);
    model.read_counter('h4600 + 39, 1);
    model.read_counter('h4600 + 64, 16);
    model.read_counter('h0010, 1);
    model.read_counter('h0011, 1);
    model.read_counter('h0012, 0);
    model.read_counter('h0013, 1);
    model.read_counter('h0016, 1);
    model.read_counter('h0015, 1);
    model.read_counter('h0017, 2);
    model.read_counter('h1000 + 8 * 5 + 4, (variant == 20) ? 2500 : 2000);
    model.read_counter('h0020, 1);
    model.read_counter('h0028, 0);

    // a late drop after the read must not reach the prediction
    at(STEP + 10 * PERIOD + 300);
    s = symbol_at(STEP + 10 * PERIOD + 300);
    send(build_frame(80, 0, 3, s - 1, 0, 0), real'(STEP + 10 * PERIOD + 310),
         STEP + 10 * PERIOD + 315, 3, DECISION_LATE);
    model.check_counters();
  endtask

  // ------------------------------------------------------------------
  // domain resets, in a run of their own because their notes are expected

  task automatic flow_setup(int flow, bit [31:0] window);
    longint base = 'h1000 + 8 * flow;
    model.host_write(32'('h2000 + flow), 32'('h100 + flow), 120);
    model.host_write(32'(base), 32'h0000_0401, 130);
    model.host_write(32'(base + 1), window, 131);
    model.host_write(32'(base + 2), {16'd2000, 16'd1000}, 132);
    model.host_write(32'(base + 3), 32'd4000, 133);
  endtask

  task automatic run_reset_scenario();
    model_bytes_t fa, fb, fd, cut;
    model_lengths_t lengths;
    longint b1, b2, b4, m, r, c, resume;
    int s;

    model = new(15360);
    next_boundary = 0;
    test_cycle = 0;

    model.link_seen(1, 50);
    model.host_write('h0001, control(3), 100);
    model.host_write('h0004, 32'h100 | LOAD_FRAME, 110);
    flow_setup(3, {16'd800, 16'd100});
    flow_setup(6, {16'd1600, 16'd0});
    at(FIRST_PULSE);
    model.pps_seen(FIRST_PULSE);
    at(STEP);
    model.pps_seen(STEP);

    // tx_clk reset of port 0 cuts a 1,000-byte frame after 660 bytes, from variant
    // 41 on with a double error that the port took before the reset
    b1 = boundary_cycle(0, 1);
    b2 = boundary_cycle(0, 2);
    if (variant >= RESET_ECC) begin
      at(b1 + 30);
      model.host_write('h0006, 32'h201, b1 + 30);
    end
    at(b1 + 40);
    s = symbol_at(b1 + 40);
    fd = build_frame(1000, 0, 6, s + 2, 0, 0);
    send(fd, real'(b1) + 400.3, b1 + 405, 6, DECISION_ADMITTED);
    m = grid_after(b2 + 17);
    grant(0, 6, m, m + 24);
    r = m + 524;
    at(r);
    model.host_write('h0005, 32'h100, r);
    for (int n = 0; n < 660; n++) cut.push_back(fd[n]);
    if (variant == 39) cut[100] ^= 8'h01;
    egress(0, cut, real'(m) + 20.25, real'(m) + 26.25, real'(m) + 20.25 + 0.75 * 668);
    at(r + 300);
    model.host_write('h0005, 0, r + 300);

    // in_clk reset: the parser admits one frame before the link falls and is cut in the next
    b4 = boundary_cycle(0, 4);
    at(b4 + 100);
    s = symbol_at(b4 + 100);
    fa = build_frame(100, 0, 3, s + 2, 0, 0);
    fb = build_frame(1518, 0, 3, s + 2, 0, 0);
    c = b4 + 200;
    at(c - 40);
    model.ingress_frame(fa, lengths, real'(c) - 40.3);
    at(c);
    model.host_write('h0005, 32'h1, c);
    at(c + 1);
    model.decision_seen(c + 1, 3, (variant == 38) ? DECISION_FLUSH : DECISION_ADMITTED);
    at(c + 2);
    model.decision_seen(c + 2, 3, DECISION_ADMITTED);
    at(c + 3);
    model.link_seen(0, c + 3);
    at(c + 150);
    model.ingress_frame(fb, lengths, real'(c) + 149.5);
    at(c + 1000);
    model.host_write('h0005, 0, c + 1000);
    at(c + 3000);
    model.link_seen(1, c + 3000);
    resume = next_boundary_after(c + 3000);
    at(resume + 100);
    s = symbol_at(resume + 100);
    send(build_frame(64, 0, 3, s + 3, 0, 0), real'(resume + 100), resume + 110, 3, DECISION_ADMITTED);
    at(resume + 1000);

    model.read_counter('h4000 + 6, 1);
    model.read_counter('h4000 + 3, 0);
    model.read_counter('h4600 + 3, 2);
    model.read_counter('h0017, 1);
    model.read_counter('h0028, (variant == 40) ? 0 : (variant == 42) ? 2 : 1);
    model.check_counters();
  endtask

  initial begin
    static bit [31:0] check = 32'hFFFF_FFFF;
    static string digits = "123456789";

    // the testbench CRC itself, against the usual check value
    for (int n = 0; n < digits.len(); n++) check = crc_update(check, digits[n]);
    if (~check != 32'hCBF4_3926) begin
      $display("SELFTEST FAIL: CRC-32 check value %08x", ~check);
      failures++;
    end

    build_boundaries();
    if (boundary_cycle(0, 1) - STEP != 886 || boundary_cycle(0, 2) - boundary_cycle(0, 1) != 836) begin
      $display("SELFTEST FAIL: closed-form boundaries %0d %0d", boundary_cycle(0, 1) - STEP,
               boundary_cycle(0, 2) - boundary_cycle(0, 1));
      failures++;
    end

    for (variant = 0; variant < VARIANTS; variant++) begin
      $display("SELFTEST variant %0d", variant);
      if (variant >= RESET_CLEAN && variant <= RESET_LAST) run_reset_scenario();
      else run_scenario();
      if ((variant == RESET_CLEAN || variant == RESET_ECC) && (model.errors != 0 || model.boundaries_checked < 5)) begin
        $display("SELFTEST FAIL: clean reset run %0d with %0d errors, %0d boundaries",
                 variant, model.errors, model.boundaries_checked);
        failures++;
      end else if (variant == RESET_CLEAN || variant == RESET_ECC) begin
        $display("SELFTEST variant %0d: 0 errors, %0d ambiguous", variant, model.ambiguous);
      end else if (variant == 0 && (model.errors != 0 || model.ambiguous != 0 || model.boundaries_checked < 100)) begin
        $display("SELFTEST FAIL: clean run with %0d errors, %0d ambiguous, %0d boundaries",
                 model.errors, model.ambiguous, model.boundaries_checked);
        failures++;
      end else if (variant != 0 && (expected_error(variant) == "" || !raised(expected_error(variant)))) begin
        $display("SELFTEST FAIL: planted fault %0d did not raise \"%s\"", variant, expected_error(variant));
        failures++;
      end else begin
        $display("SELFTEST variant %0d: %0d errors, %0d ambiguous", variant, model.errors, model.ambiguous);
      end
    end

    if (failures != 0) $fatal(1, "SELFTEST FAILED: %0d", failures);
    $display("SELFTEST PASSED");
    $finish;
  end

endmodule
