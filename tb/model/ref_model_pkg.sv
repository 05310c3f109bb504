// Reference model and scoreboard of the top-level testbench
package ref_model_pkg;

  typedef byte unsigned model_bytes_t[$];
  typedef int model_lengths_t[$];

  // parser results of decision_seen, whose flow is the global 32p + f
  localparam int DECISION_ADMITTED     = 0;
  localparam int DECISION_LATE         = 1;
  localparam int DECISION_EARLY        = 2;
  localparam int DECISION_FLUSH        = 6;
  localparam int DECISION_UNCLASSIFIED = 8;

  // bad-input switch, also +MODEL_BAD_INPUT=egress, counter, boundary or group
  localparam int BAD_NONE        = 0;
  localparam int BAD_EGRESS_BYTE = 1;
  localparam int BAD_COUNTER     = 2;
  localparam int BAD_BOUNDARY    = 3;
  localparam int BAD_GROUP       = 4;

  typedef struct {
    longint since;
    bit     valid;
    int     tag;
    longint open_time;
    longint close_time;
    longint target;
  } entry_version_t;

  typedef struct {
    longint since;
    longint value;
  } value_version_t;

  typedef struct {
    longint since;
    int     symbol;
    int     mu;
  } symbol_version_t;

  // booked end of the wire, whole cycle and the quarters it lies early
  typedef struct {
    longint since;
    longint value;
    int     early;
  } wire_version_t;

  typedef struct {
    longint cycle;
    int     symbol;
  } boundary_t;

  typedef struct {
    longint cycle;
    int     flow;
    int     result;
    int     key_shift;
  } decision_report_t;

  typedef struct {
    longint cycle;
    bit     present;
    int     length;
    int     tag;
  } head_report_t;

  class frame_record;
    model_bytes_t bytes;
    longint length;
    bit     giant;
    bit     crc_good;
    bit     classified;
    int     flow;
    int     target;
    int     tag;
    real    last_byte_cycle;
    bit     single_pulse;
    longint decision_cycle;
    longint commit_lo;
    longint commit_hi;
    bit     committed;
    longint cells;
    longint head_lo;
    longint head_hi;
    longint removed_lo;
    longint removed_hi;
    longint release_lo;
    longint release_hi;
    bit     alone;
    bit     ecc_single;
    bit     ecc_double;
    longint mask_cycle;
    longint start;
    longint open_time;
    longint close_time;
    longint window_target;
    bit     optional;
    bit     latency_check;

  endclass

  class ref_model;
    // card sizes
    localparam int NUM_PORTS      = 8;
    localparam int FLOWS_PER_PORT = 32;
    localparam int NUM_FLOWS      = 256;
    localparam int MIN_FRAME      = 64;
    localparam int MAX_FRAME      = 1518;
    localparam int CELL_BYTES     = 32;
    localparam int PORT_CELLS     = 768;

    // flow counter kinds
    localparam int KIND_SENT          = 0;
    localparam int KIND_LATE          = 1;
    localparam int KIND_EARLY_HORIZON = 2;
    localparam int KIND_EARLY_CELLS   = 3;
    localparam int KIND_EARLY_SHARE   = 4;
    localparam int KIND_OVER_BUDGET   = 5;
    localparam int KIND_FLUSH         = 6;
    localparam int KIND_CRC           = 7;

    // global counter addresses
    localparam int ADDR_RUNTS        = 'h10;
    localparam int ADDR_GIANTS       = 'h11;
    localparam int ADDR_OVERFLOWS    = 'h12;
    localparam int ADDR_UNCLASSIFIED = 'h13;
    localparam int ADDR_BAD_BLOCKS   = 'h14;
    localparam int ADDR_LINK_LOSSES  = 'h15;
    localparam int ADDR_PPS_GLITCHES = 'h16;
    localparam int ADDR_HOLDOVERS    = 'h17;
    localparam int ADDR_CORRECTED    = 'h20;
    localparam int ADDR_UNCORRECTED  = 'h28;

    // shaper rules
    localparam longint GRANT_LATENCY     = 24;
    localparam longint DECISION_INTERVAL = 8;
    localparam longint GAP_CYCLES        = 9;
    localparam longint MASK_TO_GRANT     = 2;
    localparam longint SCAN_LAG          = 10;
    localparam longint MASK_GRID         = 8;
    localparam longint MASK_FIRST        = 8;
    localparam longint DECISION_SPACING  = 16;
    localparam longint SCAN_WRITE_FIRST  = 16;  // a CREDIT or CLASS write in m - 16 to m + 1 takes the decision of m
    localparam longint SCAN_WRITE_LAST   = 1;   // and one in m + 2 its grant
    localparam longint HEAD_DROP_FIRST   = 8;   // a head-path drop in m - 8 to m - 1 takes the decision of m
    localparam int     EVENT_FILL_LIMIT  = 6;   // more queued counter events in m + 1 take it too
    localparam longint HEAD_TEST_LAG     = 3;   // entries seen by the head-path test, before its now
    localparam int     TAG_AHEAD_LIMIT   = 80;  // a larger tag lead over the entry is a wrapped late frame
    localparam longint LATENCY_LIMIT     = 187;

    // timebase
    localparam longint TS_PER_HALF  = 15360;
    localparam longint TS_PER_FRAME = 307200;
    localparam longint TS_TOTAL     = 256 * TS_PER_FRAME;
    localparam longint STEP_BLANK   = 64;

    // Cycle conventions that the pins cannot show. Each holds the reading we took,
    // so another reading is a one-line change.
    localparam longint BOUNDARY_LAG  = 0;  // strobe in the cycle whose add reaches M
    localparam longint ENTRY_WRITE   = 2;  // entry and refill of flow f written in B + f + 2
    localparam longint PORT_WRITE    = 1;  // a port's flow registers take cfg_write a cycle late
    localparam longint PRELOCK_SLACK = 4;  // boundaries before the first step, reset phase unknown

    // Delays the pins do not show, used only as bounds. A prediction that depends on
    // where inside a bound an event fell is counted in ambiguous, not in errors.
    localparam longint COMMIT_LATEST = 41;  // queue commit after the last ingress byte
    localparam longint HEAD_REPORT   = 14;  // head update after commit or grant, 13 after the command that follows a grant
    localparam longint COMMAND_TAKEN = 12;  // queued bytes drop after the grant
    localparam longint CELLS_RETURN  = 16;  // cells back after the end on TXD or a drop
    localparam longint FLUSH_TIME    = 64;
    localparam longint HOLD_SLACK    = 4;   // hold and entry_clear around the link or PPS event
    localparam longint TX_RESET_SLACK = 16; // tx_port_reset around the reset register write

    localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

    int errors;
    string error_texts[$];
    int ambiguous;
    int frames_checked;
    int grants_checked;
    int boundaries_checked;
    int decisions_checked;
    int latencies_checked;
    int required_checked;
    int required_excused;
    int required_skipped;
    bit required_trace;

    // register copies
    bit     admission_enable;
    int     key_shift;
    longint pps_position;
    int     load_frame;
    bit     load_armed;
    bit     in_reset;
    bit [7:0] tx_reset;
    value_version_t tx_reset_log[NUM_PORTS][$];
    longint advance[NUM_FLOWS];
    longint horizon[NUM_FLOWS];
    longint open_offset[NUM_FLOWS];
    longint close_offset[NUM_FLOWS];
    longint rate[NUM_FLOWS];
    longint burst[NUM_FLOWS];
    longint share[NUM_FLOWS];
    bit     flow_class[NUM_FLOWS];
    bit [8:0] classifier[4096];

    // timebase
    longint pps_period_ts;
    longint pps_period_cycles;
    longint pps_window;
    longint align_period;
    longint tb_cycle;
    longint accumulator;
    longint rate_k;
    longint rate_m;
    longint position;
    int     mu;
    bit     mu_pending;
    int     mu_next;
    longint last_half_boundary;
    bit     pps_locked;
    bit     have_reference;
    longint reference_pulse;
    longint last_valid;
    bit     stepped_once;
    longint last_step;
    longint last_strobe;
    bit     prelock_aligned;
    symbol_version_t symbol_log[$];
    boundary_t expected_boundaries[$];
    bit     boundary_trace;
    int     expected_total;
    bit     corrupt_boundary;

    // synchronization
    bit     link_up;
    bit     link_known;
    bit     link_unsure;
    bit     synchronized;
    bit     resumed;
    bit     resume_pending;
    value_version_t hold_log[$];
    value_version_t admit_log[$];

    // windows and credits
    entry_version_t entries[NUM_FLOWS][2][$];
    int     newest_tag[NUM_FLOWS];
    bit     newest_trusted;
    int     last_boundary_tag;
    value_version_t credit_log[NUM_FLOWS][$];
    longint credit[NUM_FLOWS];
    longint refill_due[NUM_FLOWS][$];
    value_version_t class_log[NUM_FLOWS][$];
    value_version_t scan_write_log[NUM_PORTS][$];

    // frames
    frame_record      parser_frames[$];
    decision_report_t parser_decisions[$];
    frame_record      pending_commits[$];
    frame_record      flow_queue[NUM_FLOWS][$];
    frame_record      holders[NUM_PORTS][$];
    frame_record      granted[NUM_PORTS][$];
    frame_record      storing[NUM_PORTS];
    longint last_command[NUM_FLOWS];
    longint wire_free[NUM_PORTS];
    wire_version_t  wire_log[NUM_PORTS][$];
    longint last_decision[NUM_PORTS];
    longint last_grant_mask[NUM_PORTS];
    longint last_late_mask[NUM_PORTS];
    int     next_late_flow[NUM_PORTS][2];
    bit [31:0] streak_values[NUM_PORTS];
    longint last_credit_write[NUM_FLOWS];
    longint decision_log[NUM_PORTS][$];
    longint head_drop_log[NUM_PORTS][$];
    longint command_log[NUM_PORTS][$];
    longint event_idle[NUM_PORTS];
    longint event_source_log[NUM_PORTS][$];
    head_report_t head_reports[NUM_FLOWS][$];
    frame_record flushed_head[NUM_FLOWS];
    longint flushed_at[NUM_FLOWS];
    int     ecc_pending[NUM_PORTS];

    // counters
    longint flow_counter[8][NUM_FLOWS];
    longint global_counter[int];
    bit     counter_unknown[int];
    bit [31:0] counter_read[int];
    bit [31:0] counter_expected[int];
    bit [31:0] counter_earlier[int];
    bit     counter_predicted[int];
    longint flow_counter_before[8][NUM_FLOWS];
    longint global_counter_before[int];
    longint flow_counter_latest[8][NUM_FLOWS];
    longint global_counter_latest[int];
    longint latest_read = -NEVER;
    bit     corrupt_counter;
    bit     corrupt_egress;
    bit     corrupt_group;

    longint now;
    int     messages;
    bit [31:0] crc_table[256];

    function new(int unsigned pps_period = 15360);
      string bad;

      pps_period_ts     = longint'(pps_period);
      pps_period_cycles = pps_period_ts * 3125 / 1024;
      pps_window        = pps_period_cycles / 8192;
      align_period      = (pps_period_ts % TS_PER_FRAME == 0) ? TS_PER_FRAME : pps_period_ts;
      if (pps_period_ts * 3125 % 1024 != 0 ||
          (TS_PER_FRAME % pps_period_ts != 0 && pps_period_ts % TS_PER_FRAME != 0))
        report_error(0, $sformatf("PPS period of %0d Ts is not allowed", pps_period_ts));

      rate_k = pps_period_ts;
      rate_m = pps_period_cycles;
      hold_log.push_back('{0, 1});
      admit_log.push_back('{0, 0});
      symbol_log.push_back('{0, 0, 0});
      last_step = -NEVER;
      last_strobe = -NEVER;
      last_half_boundary = -NEVER;
      last_boundary_tag = -1;
      for (int g = 0; g < NUM_FLOWS; g++) begin
        credit_log[g].push_back('{0, 0});
        class_log[g].push_back('{0, 0});
        last_command[g] = -NEVER;
        last_credit_write[g] = -NEVER;
        flushed_at[g] = -NEVER;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        last_decision[p] = -NEVER;
        last_grant_mask[p] = -NEVER;
        last_late_mask[p] = -NEVER;
        next_late_flow[p] = '{0, 0};
        streak_values[p] = 32'd1;
        wire_log[p].push_back('{0, 0, 0});
        tx_reset_log[p].push_back('{0, 0});
        ecc_pending[p] = 0;
        event_idle[p] = -NEVER;
      end
      build_crc_table();
      required_trace = $test$plusargs("MODEL_REQUIRED_TRACE");

      if ($value$plusargs("MODEL_BAD_INPUT=%s", bad)) begin
        if (bad == "egress") bad_input(BAD_EGRESS_BYTE);
        else if (bad == "counter") bad_input(BAD_COUNTER);
        else if (bad == "boundary") bad_input(BAD_BOUNDARY);
        else if (bad == "group") bad_input(BAD_GROUP);
        else report_error(0, {"unknown MODEL_BAD_INPUT ", bad});
      end
    endfunction

    // ------------------------------------------------------------------
    // reporting

    function void report_error(longint cycle, string text);
      errors++;
      messages++;
      if (error_texts.size() < 200) error_texts.push_back(text);
      if (messages <= 200) $display("MODEL ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void note_ambiguous(longint cycle, string text);
      ambiguous++;
      messages++;
      if (messages <= 200) $display("MODEL AMBIGUOUS cycle %0d: %s", cycle, text);
    endfunction

    function void count_global(int address, longint amount = 1);
      if (!global_counter.exists(address)) global_counter[address] = 0;
      global_counter[address] += amount;
    endfunction

    // ------------------------------------------------------------------
    // helpers

    function frame_record new_frame();
      frame_record frame = new();
      frame.removed_lo = NEVER;
      frame.removed_hi = NEVER;
      frame.release_lo = NEVER;
      frame.release_hi = NEVER;
      return frame;
    endfunction

    static function longint slot_of(int g);
      int slot = g % FLOWS_PER_PORT;
      return longint'(slot);
    endfunction

    static function longint wire_cycles(longint length);
      return (3 * (length + 8) + 3) / 4;
    endfunction

    static function longint symbols_per_wrap(int numerology);
      return longint'(35840) << numerology;
    endfunction

    static function longint wrap_difference(longint value, longint modulus);
      longint d = value % modulus;
      if (d < 0) d += modulus;
      if (d >= modulus / 2) d -= modulus;
      return d;
    endfunction

    static function int tag_difference(int a, int b);
      int d = (a - b) & 255;
      return (d >= 128) ? d - 256 : d;
    endfunction

    static function longint unwrap16(longint value, longint anchor);
      longint candidate;
      if (value < 0 || value >= 65536) return value;
      candidate = anchor - (anchor & 65535) + value;
      if (candidate > anchor + 32768) candidate -= 65536;
      else if (candidate < anchor - 32768) candidate += 65536;
      return candidate;
    endfunction

    static function longint ceil_cycle(real cycle);
      longint whole = longint'($floor(cycle));
      return (real'(whole) < cycle) ? whole + 1 : whole;
    endfunction

    function void build_crc_table();
      for (int n = 0; n < 256; n++) begin
        bit [31:0] c = n;
        for (int k = 0; k < 8; k++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
        crc_table[n] = c;
      end
    endfunction

    // The register runs LSB first, so the residue 0xC704DD7B appears bit-reversed.
    function bit crc_good(const ref model_bytes_t bytes, int first, int count);
      bit [31:0] c = 32'hFFFF_FFFF;
      bit [31:0] residue = 32'hC704_DD7B;
      for (int n = first; n < first + count; n++)
        c = (c >> 8) ^ crc_table[c[7:0] ^ bytes[n]];
      return c == {<<{residue}};
    endfunction

    // ------------------------------------------------------------------
    // timebase

    function int symbol_number(longint abs_position, int numerology);
      longint half = abs_position / TS_PER_HALF;
      longint t = abs_position % TS_PER_HALF;
      longint len = 2192 >> numerology;
      longint k = (t < 16 + len) ? 0 : (t - 16) / len;
      return int'((half * (7 << numerology) + k) % symbols_per_wrap(numerology));
    endfunction

    function longint ts_to_next_symbol();
      longint t = position % TS_PER_HALF;
      longint len = 2192 >> mu;
      longint next = (t < 16 + len) ? 16 + len : 16 + ((t - 16) / len + 1) * len;
      return next - t;
    endfunction

    function longint loss_cycle();
      return last_valid + pps_period_cycles + pps_window + 1;
    endfunction

    function longint phase_error();
      return wrap_difference(position - pps_position, align_period);
    endfunction

    // Cycles tb_cycle to last, jumping from one symbol start to the next.
    function void run_timebase(longint last);
      while (tb_cycle <= last) begin
        longint stop = last;
        longint ts_left;
        longint j;
        if (pps_locked && loss_cycle() <= stop) begin
          if (loss_cycle() <= tb_cycle) begin
            pps_lost(tb_cycle);
            continue;
          end
          stop = loss_cycle() - 1;
        end

        ts_left = ts_to_next_symbol();
        j = (ts_left * rate_m - accumulator + rate_k - 1) / rate_k - 1;
        if (tb_cycle + j <= stop) begin
          accumulator += (j + 1) * rate_k - ts_left * rate_m;
          position = (position + ts_left) % TS_TOTAL;
          tb_cycle += j + 1;
          symbol_start(tb_cycle - 1);
        end else begin
          longint sum = accumulator + (stop - tb_cycle + 1) * rate_k;
          longint steps = sum / rate_m;
          accumulator = sum - steps * rate_m;
          position = (position + steps) % TS_TOTAL;
          tb_cycle = stop + 1;
        end
      end
    endfunction

    function void symbol_start(longint cycle);
      longint strobe = cycle + BOUNDARY_LAG;
      int s;

      if (position % TS_PER_HALF == 0) begin
        last_half_boundary = strobe;
        if (mu_pending) begin
          mu = mu_next;
          mu_pending = 0;
        end
      end
      s = symbol_number(position, mu);
      symbol_log.push_back('{strobe, s, mu});
      if (symbol_log.size() > 32) void'(symbol_log.pop_front());

      // no strobe while the counters recover from a step
      if (stepped_once && strobe - last_step <= STEP_BLANK) return;

      if (corrupt_boundary) begin
        corrupt_boundary = 0;
        expected_boundaries.push_back('{strobe + 1, s});
      end else begin
        expected_boundaries.push_back('{strobe, s});
      end
      expected_total++;
      if (!boundary_trace && expected_boundaries.size() > 64) void'(expected_boundaries.pop_front());
      last_strobe = strobe;
      boundary_actions(strobe, s);
    endfunction

    // Configuration out of range: O and C against the limits of numerology mu
    static function bit window_in_range(longint open_offset, longint close_offset, int numerology);
      longint open_limit[4]  = '{6687, 3343, 1671, 835};
      longint close_limit[4] = '{13375, 6687, 3343, 1671};
      return open_offset < open_limit[numerology] && close_offset > open_offset &&
             close_offset <= close_limit[numerology];
    endfunction

    // The engine skips a target that is not newer than the newest one it wrote
    // for the flow. It trusts that record from the boundary after a whole walk out
    // of holdover, and only while each boundary's tag follows the last one.
    function void boundary_actions(longint strobe, int s);
      bit follows = last_boundary_tag >= 0 && s % 256 == (last_boundary_tag + 1) % 256;
      bit trusted = newest_trusted && follows;

      last_boundary_tag = s % 256;
      for (int g = 0; g < NUM_FLOWS; g++) begin
        apply_refills(g, strobe - 1);
        refill_due[g].push_back(strobe + slot_of(g) + ENTRY_WRITE);
      end
      if (!synchronized) begin
        newest_trusted = 0;
        return;
      end
      if (resume_pending) begin
        resume_pending = 0;
        resumed = 1;
        update_admit(strobe);
      end
      newest_trusted = 1;
      for (int g = 0; g < NUM_FLOWS; g++) begin
        longint target = (longint'(s) + advance[g]) % symbols_per_wrap(mu);
        int tag = int'(target % 256);
        entry_version_t version;
        if (trusted && tag_difference(tag, newest_tag[g]) <= 0) continue;
        newest_tag[g] = tag;
        version.since      = strobe + slot_of(g) + ENTRY_WRITE;
        version.valid      = 1;
        version.tag        = tag;
        version.open_time  = strobe + open_offset[g];
        version.close_time = window_in_range(open_offset[g], close_offset[g], mu) ?
                             strobe + close_offset[g] : strobe + open_offset[g];
        version.target     = target;
        // After a jump the entries hold tags of the old numbering, so the port
        // clears them all in the cycle before the walk's first write.
        if (!follows)
          for (int parity = 0; parity < 2; parity++)
            add_entry(g, parity, '{strobe + ENTRY_WRITE - 1, 0, 0, 0, 0, -1});
        add_entry(g, tag % 2, version);
      end
    endfunction

    function void add_entry(int g, int parity, entry_version_t version);
      entries[g][parity].push_back(version);
      if (entries[g][parity].size() > 4) void'(entries[g][parity].pop_front());
    endfunction

    function void align_to_boundary(longint cycle, int symbol);
      longint per_half = longint'(7) << mu;
      longint half = longint'(symbol) / per_half;
      longint k = longint'(symbol) % per_half;
      position = half * TS_PER_HALF + ((k == 0) ? 0 : 16 + k * (2192 >> mu));
      accumulator = 0;
      tb_cycle = cycle + 1;
      expected_boundaries.delete();
      symbol_log.push_back('{cycle, symbol, mu});
    endfunction

    function void pps_lost(longint cycle);
      pps_locked = 0;
      rate_k = pps_period_ts;
      reference_pulse = last_valid;
      have_reference = 1;
      update_sync(cycle);
    endfunction

    function void apply_step(longint cycle);
      if (load_armed) begin
        position = longint'(load_frame) * TS_PER_FRAME + pps_position;
        load_armed = 0;
      end else begin
        position = (position - phase_error() + TS_TOTAL) % TS_TOTAL;
      end
      accumulator = 0;
      symbol_log.push_back('{cycle + 1, symbol_number(position, mu), mu});
    endfunction

    // ------------------------------------------------------------------
    // synchronization and holdover

    function void update_admit(longint cycle);
      bit open = admission_enable && synchronized && resumed;
      if (admit_log[$].value != longint'(open)) admit_log.push_back('{cycle, longint'(open)});
    endfunction

    function void update_sync(longint cycle);
      bit next = pps_locked && link_up;
      if (next == synchronized) return;
      synchronized = next;
      hold_log.push_back('{cycle, longint'(!next)});
      if (next) begin
        resume_pending = 1;
      end else begin
        resumed = 0;
        resume_pending = 0;
        count_global(ADDR_HOLDOVERS);
        enter_hold(cycle);
      end
      update_admit(cycle);
    endfunction

    function void enter_hold(longint cycle);
      newest_trusted = 0;

      // invalidate every entry, dropping rewrites not yet made
      for (int g = 0; g < NUM_FLOWS; g++)
        for (int parity = 0; parity < 2; parity++) begin
          while (entries[g][parity].size() > 0 && entries[g][parity][$].since > cycle)
            void'(entries[g][parity].pop_back());
          entries[g][parity].push_back('{cycle, 0, 0, 0, 0, -1});
        end

      settle_commits(cycle);

      // flush every queue
      for (int g = 0; g < NUM_FLOWS; g++) begin
        if (flow_queue[g].size() > 0) begin
          flushed_head[g] = flow_queue[g][0];
          flushed_at[g] = cycle;
        end
        while (flow_queue[g].size() > 0) begin
          frame_record frame = flow_queue[g].pop_front();
          flow_counter[KIND_FLUSH][g]++;
          frame.removed_lo = cycle;
          frame.removed_hi = cycle + FLUSH_TIME;
          frame.release_lo = cycle;
          frame.release_hi = cycle + FLUSH_TIME;
        end
        last_command[g] = cycle;
      end

      // a granted frame not yet on the wire may or may not go
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (granted[p][n])
          if (granted[p][n].start >= cycle) granted[p][n].optional = 1;
    endfunction

    function bit hold_at(longint cycle);
      for (int n = hold_log.size() - 1; n >= 0; n--)
        if (hold_log[n].since <= cycle) return hold_log[n].value != 0;
      return 1;
    endfunction

    // 0 surely clear, 1 changing near the cycle, 2 surely set
    function int level_state(value_version_t log[$], longint cycle, longint slack);
      bit value = 0;
      foreach (log[n]) begin
        if (n > 0 && log[n].since > cycle - slack && log[n].since <= cycle + slack) return 1;
        if (log[n].since <= cycle) value = log[n].value != 0;
      end
      return value ? 2 : 0;
    endfunction

    function bit hold_entered(longint first, longint last);
      foreach (hold_log[n])
        if (hold_log[n].value != 0 && hold_log[n].since > first && hold_log[n].since <= last)
          return 1;
      return 0;
    endfunction

    function bit admit_at(longint cycle);
      for (int n = admit_log.size() - 1; n >= 0; n--)
        if (admit_log[n].since <= cycle) return admit_log[n].value != 0;
      return 0;
    endfunction

    function void symbol_at(longint cycle, output int s, output int numerology);
      s = symbol_log[0].symbol;
      numerology = symbol_log[0].mu;
      for (int n = symbol_log.size() - 1; n >= 0; n--)
        if (symbol_log[n].since <= cycle) begin
          s = symbol_log[n].symbol;
          numerology = symbol_log[n].mu;
          return;
        end
    endfunction

    // ------------------------------------------------------------------
    // windows and credit lookups

    function entry_version_t entry_at(int g, int parity, longint cycle);
      entry_version_t none = '{0, 0, 0, 0, 0, -1};
      for (int n = entries[g][parity].size() - 1; n >= 0; n--)
        if (entries[g][parity][n].since <= cycle) return entries[g][parity][n];
      return none;
    endfunction

    function void apply_refills(int g, longint cycle);
      while (refill_due[g].size() > 0 && refill_due[g][0] <= cycle) begin
        longint due = refill_due[g].pop_front();
        credit[g] = (credit[g] + rate[g] > burst[g]) ? burst[g] : credit[g] + rate[g];
        set_credit(g, due);
      end
    endfunction

    function void set_wire_free(int p, longint value, longint since, int early = 0);
      wire_free[p] = value;
      wire_log[p].push_back('{since, value, early});
      if (wire_log[p].size() > 8) void'(wire_log[p].pop_front());
    endfunction

    function wire_version_t wire_at(int p, longint cycle);
      for (int n = wire_log[p].size() - 1; n >= 0; n--)
        if (wire_log[p][n].since <= cycle) return wire_log[p][n];
      return wire_log[p][0];
    endfunction

    function longint wire_free_at(int p, longint cycle);
      wire_version_t version = wire_at(p, cycle);
      return version.value;
    endfunction

    // A grant books its frame in quarter cycles. The quarters carry over only
    // from a frame still on the wire at m + G, since an idle wire starts whole.
    function void book_wire(int p, longint m, longint length, longint grant_cycle);
      wire_version_t version = wire_at(p, m - SCAN_LAG);
      longint start = (m + GRANT_LATENCY > version.value) ? m + GRANT_LATENCY : version.value;
      int quarters = int'(length % 4) + ((version.value > m + GRANT_LATENCY) ? version.early : 0);
      set_wire_free(p, start + wire_cycles(length) + GAP_CYCLES - ((quarters >= 4) ? 1 : 0), grant_cycle,
                    quarters % 4);
    endfunction

    function void set_credit(int g, longint since);
      credit_log[g].push_back('{since, credit[g]});
      if (credit_log[g].size() > 16) void'(credit_log[g].pop_front());
    endfunction

    function longint credit_at(int g, longint cycle);
      apply_refills(g, cycle);
      for (int n = credit_log[g].size() - 1; n >= 0; n--)
        if (credit_log[g][n].since <= cycle) return credit_log[g][n].value;
      return credit_log[g][0].value;
    endfunction

    // ------------------------------------------------------------------
    // model time

    // The pin models round a byte's end up to the next cycle, so they can name a
    // cycle whose edge has not come yet. The timebase stops at the last edge the
    // harness has seen, because a PPS pulse reported at that edge must find it
    // there.
    longint timebase_limit = NEVER;

    function void advance_to(longint cycle);
      if (cycle > now) now = cycle;
      run_timebase((now < timebase_limit) ? now : timebase_limit);
      settle_commits(now);
      if (boundary_trace)
        while (expected_boundaries.size() > 0 &&
               expected_boundaries[0].cycle < now - 4 - (stepped_once ? 0 : PRELOCK_SLACK)) begin
          boundary_t missed = expected_boundaries.pop_front();
          report_error(missed.cycle, $sformatf("boundary of symbol %0d not seen", missed.symbol));
        end
    endfunction

    // ------------------------------------------------------------------
    // host writes

    // unsure: the write may have taken effect one cycle before the cycle given
    function void host_write(int unsigned address, bit [31:0] data, longint cycle, bit unsure = 0);
      advance_to(cycle);

      if (address == 'h0001) begin
        admission_enable = data[0];
        key_shift = int'(data[6:4]);
        if (int'(data[2:1]) != mu || mu_pending) begin
          mu_pending = 1;
          mu_next = int'(data[2:1]);
          if (last_half_boundary == cycle)
            note_ambiguous(cycle, "numerology written in a half-subframe boundary cycle");
        end
        update_admit(cycle);
      end else if (address == 'h0003) begin
        pps_position = longint'(data[18:0]);
      end else if (address == 'h0004) begin
        load_frame = int'(data[7:0]);
        load_armed = data[8];
      end else if (address == 'h0005) begin
        reset_write(data, cycle);
      end else if (address == 'h0006) begin
        ecc_write(data, cycle);
      end else if (address >= 'h1000 && address < 'h1800) begin
        flow_write((address - 'h1000) / 8, (address - 'h1000) % 8, data, cycle, unsure);
      end else if (address >= 'h2000 && address < 'h3000) begin
        classifier[address - 'h2000] = data[8:0];
      end
    endfunction

    function void flow_write(int g, int field, bit [31:0] data, longint cycle, bit unsure);
      if ((field == 0 || field == 1) && cycle >= last_strobe &&
          cycle <= last_strobe + slot_of(g) + 1)
        note_ambiguous(cycle, $sformatf("flow %0d window written while its entry is rewritten", g));

      case (field)
        0: begin
          advance[g] = longint'(data[3:0]);
          horizon[g] = longint'(data[13:8]);
        end
        1: begin
          open_offset[g] = longint'(data[15:0]);
          close_offset[g] = longint'(data[31:16]);
        end
        2: begin
          apply_refills(g, cycle + PORT_WRITE - 1);
          rate[g] = longint'(data[15:0]);
          burst[g] = longint'(data[31:16]);
          credit[g] = burst[g];
          set_credit(g, cycle + PORT_WRITE);
          last_credit_write[g] = cycle + PORT_WRITE;
          scan_write(g, cycle + PORT_WRITE, unsure);
        end
        3: share[g] = longint'(data[15:0]);
        6: begin
          flow_class[g] = data[0];
          class_log[g].push_back('{cycle + PORT_WRITE, longint'(data[0])});
          if (class_log[g].size() > 16) void'(class_log[g].pop_front());
          scan_write(g, cycle + PORT_WRITE, unsure);
        end
        default: ;
      endcase
    endfunction

    // CREDIT and CLASS writes of a port, in the cycle the port's registers take them
    function void scan_write(int g, longint cycle, bit unsure);
      int p = g / FLOWS_PER_PORT;
      scan_write_log[p].push_back('{cycle, longint'(unsure)});
      if (scan_write_log[p].size() > 64) void'(scan_write_log[p].pop_front());
    endfunction

    // 2: such a write to the port surely in first to last, 1: one in it only for
    // one of its two possible cycles, 0: none. at is the write's later cycle.
    function int scan_write_between(int p, longint first, longint last, output longint at);
      int found = 0;
      at = -NEVER;
      foreach (scan_write_log[p][n]) begin
        longint latest = scan_write_log[p][n].since;
        longint earliest = latest - scan_write_log[p][n].value;
        if (latest < first || earliest > last) continue;
        if (earliest >= first && latest <= last) begin
          found = 2;
          at = latest;
        end else if (found == 0) begin
          found = 1;
          at = latest;
        end
      end
      return found;
    endfunction

    function int class_at(int g, longint cycle);
      for (int n = class_log[g].size() - 1; n >= 0; n--)
        if (class_log[g][n].since <= cycle) return int'(class_log[g][n].value);
      return int'(class_log[g][0].value);
    endfunction

    function void reset_write(bit [31:0] data, longint cycle);
      // Holdover follows the link as the harness sees it fall, a few cycles after
      // the write, and the parser may still decide in between.
      if (data[0] != in_reset) begin
        in_reset = data[0];
        if (in_reset) begin
          note_ambiguous(cycle, "in_clk reset: link-loss count unknown");
          counter_unknown[ADDR_LINK_LOSSES] = 1;
          counter_unknown[ADDR_BAD_BLOCKS] = 1;
        end else if (!link_known) begin
          // retraining time is not visible at the pins
          link_unsure = 1;
        end
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        // The frame on the wire is cut and counted as an abort when it shows on the
        // pins. A frame still ahead of the pins or about to end may be aborted unseen.
        if (data[8 + p] && !tx_reset[p]) begin
          set_wire_free(p, cycle, cycle);
          foreach (granted[p][n]) begin
            granted[p][n].optional = 1;
            if (granted[p][n].start > cycle - TX_RESET_SLACK ||
                granted[p][n].start + wire_cycles(granted[p][n].length) < cycle + TX_RESET_SLACK)
              counter_unknown[ADDR_UNCORRECTED + p] = 1;
          end
          note_ambiguous(cycle, $sformatf("tx_clk reset of port %0d: frames granted before it may not leave", p));
        end
        if (data[8 + p] != tx_reset[p]) tx_reset_log[p].push_back('{cycle, longint'(data[8 + p])});
        if (tx_reset_log[p].size() > 8) void'(tx_reset_log[p].pop_front());
      end
      tx_reset = data[15:8];
    endfunction

    function void ecc_write(bit [31:0] data, longint cycle);
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!data[p] || data[9:8] == 0) continue;
        if (storing[p] != null && storing[p].commit_hi >= cycle) begin
          // lands in a word of the frame being stored
          if (data[9]) storing[p].ecc_double = 1;
          else storing[p].ecc_single = 1;
          note_ambiguous(cycle, $sformatf("error injection on port %0d during a frame", p));
        end else begin
          ecc_pending[p] = data[9] ? 2 : 1;
        end
      end
    endfunction

    function void link_seen(bit up, longint cycle);
      advance_to(cycle);
      if (link_up && !up) begin
        count_global(ADDR_LINK_LOSSES);
        drop_in_flight(cycle);
      end
      link_known = 1;
      link_unsure = 0;
      link_up = up;
      update_sync(cycle);
    endfunction

    // The parser closes a frame cut by the loss as a flush drop. Decisions
    // without their frame are counted as reported, since the frame is gone.
    function void drop_in_flight(longint cycle);
      if (parser_frames.size() > 0)
        note_ambiguous(cycle, $sformatf("%0d frames in flight lost with the link", parser_frames.size()));
      parser_frames.delete();
      foreach (parser_decisions[n]) begin
        note_ambiguous(cycle, "decision of a frame cut by the link loss taken as reported");
        count_reported(parser_decisions[n]);
      end
      parser_decisions.delete();
    endfunction

    function void count_reported(decision_report_t report);
      int g = report.flow % NUM_FLOWS;
      case (report.result)
        DECISION_UNCLASSIFIED: count_global(ADDR_UNCLASSIFIED);
        DECISION_LATE:         flow_counter[KIND_LATE][g]++;
        DECISION_EARLY:        flow_counter[KIND_EARLY_HORIZON][g]++;
        default:               flow_counter[KIND_FLUSH][g]++;
      endcase
    endfunction

    // ------------------------------------------------------------------
    // PPS

    function void pps_seen(longint cycle);
      longint delta;
      bit valid;

      advance_to(cycle - 1);
      if (tb_cycle > cycle + 1) note_ambiguous(cycle, "pulse reported after the model passed its cycle");
      if (pps_locked && loss_cycle() <= cycle) pps_lost(cycle);

      if (pps_locked) begin
        delta = cycle - last_valid;
        valid = delta >= pps_period_cycles - pps_window && delta <= pps_period_cycles + pps_window;
        if (!valid) begin
          count_global(ADDR_PPS_GLITCHES);
          advance_to(cycle);
          return;
        end
        if (load_armed) begin
          last_step = cycle;
          stepped_once = 1;
        end
        run_timebase(cycle);
        if (load_armed) begin
          apply_step(cycle);
          rate_k = pps_period_ts;
        end else begin
          longint e = phase_error();
          longint limit = pps_period_ts / 8192;
          if (e > limit) e = limit;
          if (e < -limit) e = -limit;
          rate_k = pps_period_ts - e;
          accumulator = 0;
        end
        rate_m = cycle - last_valid;
        last_valid = cycle;
      end else begin
        delta = cycle - reference_pulse;
        valid = have_reference && delta >= pps_period_cycles - pps_window &&
                delta <= pps_period_cycles + pps_window;
        if (!valid) begin
          reference_pulse = cycle;
          have_reference = 1;
          advance_to(cycle);
          return;
        end
        last_step = cycle;
        stepped_once = 1;
        run_timebase(cycle);
        if (expected_boundaries.size() > 0 && expected_boundaries[$].cycle == cycle)
          void'(expected_boundaries.pop_back());
        apply_step(cycle);
        pps_locked = 1;
        last_valid = cycle;
        update_sync(cycle);
      end
      advance_to(cycle);
    endfunction

    function void boundary_seen(longint cycle, int symbol);
      longint slack = stepped_once ? 0 : PRELOCK_SLACK;
      advance_to(cycle);
      if (slack > 0) run_timebase(cycle + slack);
      if (!boundary_trace)
        while (expected_boundaries.size() > 0 && expected_boundaries[0].cycle < cycle - slack)
          void'(expected_boundaries.pop_front());
      boundary_trace = 1;

      // The phase before the first step follows from reset alone, so the
      // model takes the design's first boundary and checks the spacing after it.
      if (!stepped_once && !prelock_aligned) begin
        prelock_aligned = 1;
        if (expected_boundaries.size() > 0 && expected_boundaries[0].symbol == symbol &&
            expected_boundaries[0].cycle >= cycle - slack && expected_boundaries[0].cycle <= cycle + slack) begin
          longint shift = cycle - expected_boundaries[0].cycle;
          if (shift != 0) begin
            note_ambiguous(cycle, $sformatf("timebase before lock shifted %0d cycles to the design's", shift));
            tb_cycle += shift;
            foreach (expected_boundaries[n]) expected_boundaries[n].cycle += shift;
          end
        end else begin
          note_ambiguous(cycle, "timebase before lock aligned to the design's first boundary");
          align_to_boundary(cycle, symbol);
          boundaries_checked++;
          return;
        end
      end

      while (expected_boundaries.size() > 0 && expected_boundaries[0].cycle < cycle - slack) begin
        boundary_t missed = expected_boundaries.pop_front();
        report_error(missed.cycle, $sformatf("boundary of symbol %0d not seen", missed.symbol));
      end
      if (expected_boundaries.size() > 0 && expected_boundaries[0].cycle <= cycle + slack) begin
        boundary_t expected = expected_boundaries.pop_front();
        if (expected.cycle != cycle)
          note_ambiguous(cycle, $sformatf("boundary before lock %0d cycles off the model",
                                          cycle - expected.cycle));
        if (expected.symbol != symbol)
          report_error(cycle, $sformatf("boundary symbol %0d, model %0d", symbol, expected.symbol));
        boundaries_checked++;
      end else begin
        report_error(cycle, $sformatf("boundary of symbol %0d not expected", symbol));
      end
    endfunction

    // ------------------------------------------------------------------
    // ingress and admission

    // single is clear for a pulse that the source sent within a burst of several
    function void ingress_frame(model_bytes_t bytes, model_lengths_t flag_lengths, real last_byte_cycle,
                                bit single = 1);
      int lengths[$];
      int first = 0;
      int total = 0;

      advance_to(ceil_cycle(last_byte_cycle));
      if (flag_lengths.size() == 0) lengths.push_back(bytes.size());
      else lengths = flag_lengths;
      foreach (lengths[n]) total += lengths[n];
      if (total != bytes.size()) begin
        report_error(now, $sformatf("ingress call with %0d bytes but flag lengths adding to %0d",
                                    bytes.size(), total));
        return;
      end

      if (in_reset || !link_up || link_unsure) begin
        note_ambiguous(now, "ingress while the link is down or retraining, not predicted");
        return;
      end

      foreach (lengths[n]) begin
        if (lengths[n] < MIN_FRAME) begin
          count_global(ADDR_RUNTS);
        end else begin
          frame_record frame = new_frame();
          int kept = (lengths[n] > MAX_FRAME) ? MAX_FRAME : lengths[n];
          longint kept_long = longint'(kept);
          for (int k = 0; k < kept; k++) frame.bytes.push_back(bytes[first + k]);
          frame.length = kept_long;
          frame.giant = lengths[n] > MAX_FRAME;
          if (frame.giant) count_global(ADDR_GIANTS);
          else frame.crc_good = crc_good(bytes, first, kept);
          frame.last_byte_cycle = last_byte_cycle;
          frame.single_pulse = single && lengths.size() == 1;
          frame.cells = (kept_long + longint'(CELL_BYTES) - 1) / longint'(CELL_BYTES);
          parser_frames.push_back(frame);
        end
        first += lengths[n];
      end
      match_decisions();
    endfunction

    function void decision_seen(longint cycle, int flow, int result);
      advance_to(cycle);
      if (link_unsure) begin
        note_ambiguous(cycle, "decision while the link state is unknown taken as reported");
        count_reported('{cycle, flow, result, key_shift});
        return;
      end

      // the frame it belongs to was cut by the reset and never completes
      if ((in_reset || !link_up) && parser_frames.size() == 0) begin
        note_ambiguous(cycle, "decision of a frame cut by the in_clk reset or link loss taken as reported");
        count_reported('{cycle, flow, result, key_shift});
        return;
      end
      parser_decisions.push_back('{cycle, flow, result, key_shift});
      match_decisions();
    endfunction

    function void classify(frame_record frame, int shift, int numerology);
      int e = 14;
      int ethertype = int'({frame.bytes[12], frame.bytes[13]});
      int message;
      int eaxc;
      int frame_id;
      int timing;
      int subframe;
      int slot;
      int symbol;
      int key;

      frame.classified = 0;
      if (ethertype == 'h8100) begin
        ethertype = int'({frame.bytes[16], frame.bytes[17]});
        e = 18;
      end
      if (ethertype != 'hAEFE || (frame.bytes[e] >> 4) != 1) return;
      message = int'(frame.bytes[e + 1]);
      if (message != 0 && message != 2) return;

      eaxc     = int'({frame.bytes[e + 4], frame.bytes[e + 5]});
      frame_id = int'(frame.bytes[e + 9]);
      timing   = int'({frame.bytes[e + 10], frame.bytes[e + 11]});
      subframe = (timing >> 12) & 'hF;
      slot     = (timing >> 6) & 'h3F;
      symbol   = timing & 'h3F;
      if (subframe > 9 || slot >= (1 << numerology) || symbol > 13) return;

      key = ((message == 2) ? 'h800 : 0) | ((eaxc >> shift) & 'h7FF);
      if (!classifier[key][8]) return;
      frame.flow = int'(classifier[key][7:5]) * FLOWS_PER_PORT + int'(classifier[key][4:0]);
      frame.target = ((frame_id * 10 + subframe) * (1 << numerology) + slot) * 14 + symbol;
      frame.tag = frame.target % 256;
      frame.classified = 1;
    endfunction

    function void match_decisions();
      while (parser_frames.size() > 0 && parser_decisions.size() > 0) begin
        frame_record frame = parser_frames.pop_front();
        decision_report_t report = parser_decisions.pop_front();
        check_decision(frame, report);
      end
    endfunction

    function void check_decision(frame_record frame, decision_report_t report);
      int s;
      int numerology;
      int expected;
      longint c = report.cycle;

      symbol_at(c, s, numerology);
      if (stepped_once && c >= last_step && c <= last_step + STEP_BLANK)
        note_ambiguous(c, "decision while the symbol counters recover from a step");
      classify(frame, report.key_shift, numerology);
      frame.decision_cycle = c;

      if (!frame.classified) begin
        expected = DECISION_UNCLASSIFIED;
      end else if (!admit_at(c)) begin
        expected = DECISION_FLUSH;
      end else begin
        longint d = wrap_difference(longint'(frame.target) - advance[frame.flow] - longint'(s),
                                    symbols_per_wrap(numerology));
        if (d <= -2) expected = DECISION_LATE;
        else if (d > horizon[frame.flow]) expected = DECISION_EARLY;
        else expected = DECISION_ADMITTED;
      end

      decisions_checked++;
      if (report.result != expected)
        report_error(c, $sformatf("admission result %0d, model %0d (target %0d, symbol %0d, flow %0d)",
                                  report.result, expected, frame.target, s, frame.flow));
      else if (frame.classified && report.flow != frame.flow)
        report_error(c, $sformatf("admission flow %0d, model %0d", report.flow, frame.flow));
      if (frame.giant && expected != DECISION_ADMITTED)
        note_ambiguous(c, "giant dropped at admission is counted twice or once");

      case (expected)
        DECISION_UNCLASSIFIED: count_global(ADDR_UNCLASSIFIED);
        DECISION_FLUSH:        flow_counter[KIND_FLUSH][frame.flow]++;
        DECISION_LATE:         flow_counter[KIND_LATE][frame.flow]++;
        DECISION_EARLY:        flow_counter[KIND_EARLY_HORIZON][frame.flow]++;
        default: begin
          int p = frame.flow / FLOWS_PER_PORT;
          frame.commit_lo = ceil_cycle(frame.last_byte_cycle);
          if (frame.commit_lo < c) frame.commit_lo = c;
          frame.commit_hi = frame.commit_lo + COMMIT_LATEST;
          if (ecc_pending[p] != 0) begin
            if (ecc_pending[p] == 2) frame.ecc_double = 1;
            else frame.ecc_single = 1;
            ecc_pending[p] = 0;
          end
          storing[p] = frame;
          pending_commits.push_back(frame);
        end
      endcase
    endfunction

    // ------------------------------------------------------------------
    // queue manager

    function void settle_commits(longint cycle);
      while (pending_commits.size() > 0 && pending_commits[0].commit_hi < cycle)
        settle(pending_commits.pop_front());
    endfunction

    function void settle_started(longint cycle);
      while (pending_commits.size() > 0 && pending_commits[0].commit_lo < cycle)
        settle(pending_commits.pop_front());
    endfunction

    function void settle(frame_record frame);
      int g = frame.flow;
      int p = g / FLOWS_PER_PORT;
      longint free_sure = longint'(PORT_CELLS);
      longint free_maybe = longint'(PORT_CELLS);
      longint queued_sure = 0;
      longint queued_maybe = 0;
      bit port_busy = 0;

      if (storing[p] == frame) storing[p] = null;
      for (int n = holders[p].size() - 1; n >= 0; n--)
        if (holders[p][n].release_hi < frame.decision_cycle - 4096) holders[p].delete(n);
      frame.release_lo = frame.commit_lo;
      frame.release_hi = frame.commit_hi;

      if (hold_entered(frame.decision_cycle, frame.commit_hi)) begin
        if (hold_entered(frame.commit_lo - 1, frame.commit_hi))
          note_ambiguous(frame.commit_lo, "holdover while a frame commits");
        flow_counter[KIND_FLUSH][g]++;
        holders[p].push_back(frame);
        return;
      end
      if (frame.giant) begin
        holders[p].push_back(frame);
        return;
      end

      // cells and queued bytes held by the port's other frames
      foreach (holders[p][n]) begin
        frame_record other = holders[p][n];
        if (other.release_hi >= frame.decision_cycle) free_sure -= other.cells;
        if (other.release_lo > frame.commit_hi) free_maybe -= other.cells;
        if (other.committed && other.flow == g) begin
          if (other.removed_lo > frame.commit_hi) queued_sure += other.length;
          if (other.removed_hi >= frame.commit_lo) queued_maybe += other.length;
        end
        if (other.committed && other.removed_hi >= frame.commit_lo) port_busy = 1;
      end
      holders[p].push_back(frame);

      if (free_sure < frame.cells) begin
        if (free_maybe >= frame.cells) begin
          note_ambiguous(frame.commit_lo, $sformatf("port %0d cells free only if sent frames returned theirs", p));
        end else begin
          if (!frame.crc_good) note_ambiguous(frame.commit_lo, "bad FCS on a frame without cells");
          flow_counter[KIND_EARLY_CELLS][g]++;
          return;
        end
      end
      if (!frame.crc_good) begin
        flow_counter[KIND_CRC][g]++;
        return;
      end
      if (frame.length > burst[g]) begin
        flow_counter[KIND_OVER_BUDGET][g]++;
        return;
      end
      if (queued_maybe + frame.length > share[g]) begin
        if (queued_sure + frame.length > share[g]) begin
          flow_counter[KIND_EARLY_SHARE][g]++;
          return;
        end
        note_ambiguous(frame.commit_lo, $sformatf("flow %0d share met only if its last grant left first", g));
      end

      // commit
      frame.committed = 1;
      frame.release_lo = NEVER;
      frame.release_hi = NEVER;
      foreach (pending_commits[n])
        if (pending_commits[n].flow / FLOWS_PER_PORT == p) port_busy = 1;
      frame.alone = !port_busy && wire_free[p] <= longint'($floor(frame.last_byte_cycle));
      if (flow_queue[g].size() == 0) begin
        frame.head_lo = (frame.commit_lo > last_command[g] ? frame.commit_lo : last_command[g]) + 1;
        frame.head_hi = (frame.commit_hi > last_command[g] ? frame.commit_hi : last_command[g]) + HEAD_REPORT;
      end
      flow_queue[g].push_back(frame);
    endfunction

    function void take_head(int g, longint command_cycle, longint lo, longint hi);
      frame_record frame = flow_queue[g].pop_front();
      frame.removed_lo = lo;
      frame.removed_hi = hi;
      last_command[g] = command_cycle;
      if (flow_queue[g].size() > 0) begin
        frame_record next = flow_queue[g][0];
        next.head_lo = command_cycle + 1;
        if (next.commit_lo + 1 > next.head_lo) next.head_lo = next.commit_lo + 1;
        next.head_hi = (next.commit_hi > command_cycle ? next.commit_hi : command_cycle) + HEAD_REPORT;
      end
    endfunction

    // ------------------------------------------------------------------
    // shaper

    static function int signed16(longint value);
      return int'(shortint'(value));
    endfunction

    // 2: visible for sure, 1: visible only for some placement of its head update,
    // 0: no head or not reported yet (a granted or dropped flow stays masked until then)
    function int head_state(int g, longint state, output frame_record head);
      head = null;
      if (flow_queue[g].size() == 0) return 0;
      head = flow_queue[g][0];
      if (head.head_lo > state) return 0;
      return (head.head_hi <= state) ? 2 : 1;
    endfunction

    function bit gate_open(int p, longint m);
      return wire_free_at(p, m - SCAN_LAG) <= m + GRANT_LATENCY + DECISION_INTERVAL;
    endfunction

    // 2: eligible for sure, 1: eligible only for some placement of an event the
    // pins do not show, 0: not eligible. Every condition reads the state written by
    // the end of m - SCAN_LAG, with now = m.
    function int eligibility(int g, longint m, bit explain, output longint close_time, output string why,
                             input bit head_reported = 0);
      int p = g / FLOWS_PER_PORT;
      longint state = m - SCAN_LAG;
      frame_record head;
      entry_version_t entry;
      longint wire_time;
      longint begin_time;
      longint end_time;
      longint credit_now;
      int visible;
      int hold;
      int reset;
      bit unsure = 0;
      int rule = 0;

      why = "";
      close_time = NEVER;
      visible = head_state(g, state, head);
      if (head == null) begin
        if (explain) why = "no head frame";
        return 0;
      end
      if (head_reported && visible == 1) visible = 2;
      hold = level_state(hold_log, state, HOLD_SLACK);
      reset = level_state(tx_reset_log[p], state, TX_RESET_SLACK);
      entry = entry_at(g, head.tag % 2, state);

      // entry_clear may trail the hold the model placed on the link or PPS event
      if (!entry.valid && hold == 1) begin
        entry = entry_at(g, head.tag % 2, state - HOLD_SLACK);
        unsure = 1;
      end

      wire_time = wire_free_at(p, state);
      begin_time = (m + GRANT_LATENCY > wire_time) ? m + GRANT_LATENCY : wire_time;
      end_time = begin_time + wire_cycles(head.length);
      credit_now = credit_at(g, state);

      if (visible == 0) rule = 1;
      else if (!entry.valid) rule = 2;
      else if (entry.tag != head.tag) rule = 3;
      else if (m < entry.open_time) rule = 4;
      else if (end_time > entry.close_time) rule = 5;
      else if (credit_now < head.length) rule = 6;
      else if (hold == 2) rule = 7;
      else if (reset == 2) rule = 8;

      if (rule != 0) begin
        if (explain)
          case (rule)
            1: why = $sformatf("head reported from cycle %0d, scan state %0d", head.head_lo, state);
            2: why = "entry not valid";
            3: why = $sformatf("entry tag %0d, head tag %0d", entry.tag, head.tag);
            4: why = $sformatf("window opens at %0d", entry.open_time);
            5: why = $sformatf("frame would end at %0d after close %0d", end_time, entry.close_time);
            6: why = $sformatf("credit %0d below %0d", credit_now, head.length);
            7: why = "holdover";
            default: why = "port in reset";
          endcase
        return 0;
      end

      close_time = entry.close_time;
      return (visible == 2 && hold == 0 && reset == 0 && !unsure) ? 2 : 1;
    endfunction

    // same scale as eligibility, for the late rule at the head, judged with now = m
    // on the entries written by the end of state
    function int lateness(int g, longint m, output string why, input longint state_given = -NEVER);
      longint state = (state_given == -NEVER) ? m - SCAN_LAG : state_given;
      frame_record head;
      entry_version_t entry;
      int visible;

      why = "";
      visible = head_state(g, state, head);
      if (head == null) begin
        why = "no head frame";
        return 0;
      end
      if (visible == 0) begin
        why = $sformatf("head reported from cycle %0d, scan state %0d", head.head_lo, state);
        return 0;
      end

      entry = entry_at(g, head.tag % 2, state);
      if (entry.valid && tag_difference(head.tag, entry.tag) < 0) return visible;
      if (entry.valid && tag_difference(head.tag, entry.tag) > TAG_AHEAD_LIMIT) return visible;
      if (entry.valid && head.tag == entry.tag &&
          m + GRANT_LATENCY + wire_cycles(head.length) > entry.close_time)
        return visible;
      why = $sformatf("tag %0d, entry %0s tag %0d close %0d", head.tag, entry.valid ? "valid" : "invalid",
                      entry.tag, entry.close_time);
      return 0;
    endfunction

    // grid, trace cycle, spacing and lookahead gate, shared by grants and late drops
    function void check_decision_cycle(int port, longint m, longint trace_cycle, bit grant);
      string kind = grant ? "grant" : "late drop";
      longint same_kind = grant ? last_grant_mask[port] : last_late_mask[port];
      longint write_cycle;
      int write_found;

      if (trace_cycle < 0)
        report_error(m, $sformatf("port %0d %s reported without its trace cycle", port, kind));
      else if (trace_cycle != m + MASK_TO_GRANT)
        report_error(m, $sformatf("port %0d %s traced in cycle %0d, %0d after its mask-stage cycle",
                                  port, kind, trace_cycle, trace_cycle - m));

      if (m < MASK_FIRST || m % MASK_GRID != 0)
        report_error(m, $sformatf("port %0d %s carries mask-stage cycle %0d, off the grid", port, kind, m));

      if (m == same_kind)
        report_error(m, $sformatf("port %0d second %s in one mask-stage cycle", port, kind));
      else if (m < last_decision[port])
        report_error(m, $sformatf("port %0d %s for mask-stage cycle %0d after a decision at %0d",
                                  port, kind, m, last_decision[port]));
      else if (m != last_decision[port] && m < last_decision[port] + DECISION_SPACING)
        report_error(m, $sformatf("port %0d %s %0d cycles after the decision at %0d",
                                  port, kind, m - last_decision[port], last_decision[port]));

      if (grant && !gate_open(port, m))
        report_error(m, $sformatf("port %0d %s with the wire busy until %0d", port, kind,
                                  wire_free_at(port, m - SCAN_LAG)));

      write_found = scan_write_between(port, m - SCAN_WRITE_FIRST, m + SCAN_WRITE_LAST + (grant ? 1 : 0), write_cycle);
      if (write_found == 2)
        report_error(m, $sformatf("port %0d %s from mask-stage cycle %0d with a CREDIT or CLASS write in cycle m%0s%0d",
                                  port, kind, m, write_cycle < m ? "" : "+", write_cycle - m));
      else if (write_found == 1)
        note_ambiguous(m, $sformatf("port %0d %s from mask-stage cycle %0d with a CREDIT or CLASS write at the edge of its cycles, m%0s%0d or a cycle before",
                                    port, kind, m, write_cycle < m ? "" : "+", write_cycle - m));

      if (m > last_decision[port]) last_decision[port] = m;
      decision_log[port].push_back(m);
      if (decision_log[port].size() > 8) void'(decision_log[port].pop_front());
      if (grant) last_grant_mask[port] = m;
      else last_late_mask[port] = m;
    endfunction

    // A holdover that starts after the scan's state can flush the head it decided on.
    function bit decided_on_flushed(int g, longint m, int kind);
      if (flow_queue[g].size() != 0 || flushed_head[g] == null || flushed_at[g] <= m - SCAN_LAG) return 0;
      note_ambiguous(m, $sformatf("flow %0d decided on a head that holdover flushed at %0d", g, flushed_at[g]));
      counter_unknown['h4000 + 256 * kind + g] = 1;
      counter_unknown['h4000 + 256 * KIND_FLUSH + g] = 1;
      counter_unknown['h1000 + 8 * g + 4] = 1;
      flushed_head[g] = null;
      return 1;
    endfunction

    function void grant_seen(int port, int flow, longint mask_cycle, longint start, longint trace_cycle = -1);
      longint m = unwrap16(mask_cycle, ((trace_cycle >= 0) ? trace_cycle : now) - MASK_TO_GRANT);
      longint grant_cycle = m + MASK_TO_GRANT;
      longint state = m - SCAN_LAG;
      int g = port * FLOWS_PER_PORT + flow;
      longint close_time;
      longint wire_time;
      longint expected_start;
      string why;
      int eligible;
      int grant_class;
      frame_record frame;
      entry_version_t entry;

      advance_to((trace_cycle > grant_cycle) ? trace_cycle : grant_cycle);
      settle_started(m);
      grants_checked++;
      event_source(port, (trace_cycle >= 0) ? trace_cycle : grant_cycle);
      check_decision_cycle(port, m, trace_cycle, 1);

      wire_time = wire_free_at(port, state);
      expected_start = (m + GRANT_LATENCY > wire_time) ? m + GRANT_LATENCY : wire_time;
      frame = flushed_head[g];
      if (decided_on_flushed(g, m, KIND_SENT)) begin
        entry = entry_at(g, frame.tag % 2, state);
        frame.optional = 1;
        frame.mask_cycle = m;
        frame.start = expected_start;
        frame.open_time = entry.open_time;
        frame.close_time = entry.close_time;
        frame.window_target = entry.target;
        book_wire(port, m, frame.length, grant_cycle);
        granted[port].push_back(frame);
        return;
      end
      if (flow_queue[g].size() == 0) begin
        report_error(m, $sformatf("grant to port %0d flow %0d, which has no frame", port, flow));
        return;
      end

      // rules at the mask stage
      eligible = eligibility(g, m, 1, close_time, why);
      if (eligible == 0)
        report_error(m, $sformatf("grant to port %0d flow %0d not eligible: %s", port, flow, why));

      // highest class, then earliest deadline, then lowest flow
      grant_class = class_at(g, state);
      for (int other = 0; other < FLOWS_PER_PORT && eligible != 0; other++) begin
        longint other_close;
        string other_why;
        int other_eligible;
        int other_class;
        int difference;
        if (other == flow) continue;
        other_eligible = eligibility(port * FLOWS_PER_PORT + other, m, 0, other_close, other_why);
        if (other_eligible == 0) continue;
        other_class = class_at(port * FLOWS_PER_PORT + other, state);
        if (other_class < grant_class) continue;
        difference = signed16(other_close - close_time);
        if (other_class > grant_class || difference < 0 || (difference == 0 && other < flow)) begin
          if (other_eligible == 2)
            report_error(m, $sformatf("port %0d granted flow %0d (class %0d, close %0d) over flow %0d (class %0d, close %0d)",
                                      port, flow, grant_class, close_time, other, other_class, other_close));
          else
            note_ambiguous(m, $sformatf("port %0d order depends on when flow %0d's state was written", port, other));
        end
      end

      if (((start - expected_start) & 65535) != 0)
        report_error(m, $sformatf("grant start %0d, model %0d", start & 65535, expected_start & 65535));

      // holdover up to m + 1 and a port reset up to the grant cycle stop a grant
      for (longint cycle = m; cycle <= grant_cycle; cycle++) begin
        if (cycle < grant_cycle && level_state(hold_log, cycle, HOLD_SLACK) == 2)
          report_error(m, $sformatf("grant to port %0d flow %0d with holdover in cycle %0d", port, flow, cycle));
        if (level_state(tx_reset_log[port], cycle, TX_RESET_SLACK) == 2)
          report_error(m, $sformatf("grant to port %0d flow %0d with the port in reset in cycle %0d",
                                    port, flow, cycle));
      end

      // A credit write up to the grant cycle must have cancelled the grant, so the
      // credit in that cycle still covers the frame.
      if (credit_at(g, grant_cycle) < flow_queue[g][0].length)
        report_error(m, $sformatf("grant to port %0d flow %0d of %0d bytes with its credit at %0d in the grant cycle",
                                  port, flow, flow_queue[g][0].length, credit_at(g, grant_cycle)));

      // record the grant and update the port
      frame = flow_queue[g][0];
      entry = entry_at(g, frame.tag % 2, state);

      // the tag is only the low eight bits, so a frame kept past half its range
      // could pair with the window of a symbol 256 later
      if (entry.valid && entry.target != longint'(frame.target))
        report_error(m, $sformatf("grant to port %0d flow %0d in the window of symbol %0d, its frame targets %0d",
                                  port, flow, entry.target, frame.target));
      frame.mask_cycle = m;
      frame.start = expected_start;
      frame.open_time = entry.open_time;
      frame.close_time = entry.close_time;
      frame.window_target = entry.target;
      frame.latency_check = frame.single_pulse && frame.alone && eligible != 0 &&
                            entry.open_time <= longint'($floor(frame.last_byte_cycle)) &&
                            credit_at(g, ceil_cycle(frame.last_byte_cycle)) >= frame.length &&
                            !hold_at(ceil_cycle(frame.last_byte_cycle));

      // a credit write after the grant cycle replaces the credit after the debit
      apply_refills(g, grant_cycle);
      if (last_credit_write[g] <= grant_cycle) begin
        credit[g] -= frame.length;
        set_credit(g, grant_cycle);
      end

      take_head(g, grant_cycle, grant_cycle, grant_cycle + COMMAND_TAKEN);
      frame.release_lo = grant_cycle;
      book_wire(port, m, frame.length, grant_cycle);
      flow_counter[KIND_SENT][g]++;
      if (frame.ecc_single) count_global(ADDR_CORRECTED + port);
      if (frame.ecc_double) count_global(ADDR_UNCORRECTED + port);

      // A reset written before the grant can rise after it and cut the frame.
      if (tx_reset[port]) begin
        frame.optional = 1;
        counter_unknown[ADDR_UNCORRECTED + port] = 1;
        note_ambiguous(m, $sformatf("port %0d granted with its tx_clk reset written: the frame may be cut", port));
      end
      granted[port].push_back(frame);
    endfunction

    // A drop traced two cycles after its mask-stage cycle comes from a scan, and one
    // traced a cycle after the now it carries comes from the head-path test.
    function void late_seen(int port, int flow, longint mask_cycle, longint trace_cycle = -1, int count = 1);
      longint m = unwrap16(mask_cycle, ((trace_cycle >= 0) ? trace_cycle : now) - MASK_TO_GRANT);
      longint drop_cycle = m + MASK_TO_GRANT;
      int g = port * FLOWS_PER_PORT + flow;
      bit head_path = trace_cycle >= 0 && trace_cycle == m + 1;
      int drop_class = class_at(g, m - SCAN_LAG);
      frame_record head;
      string why;
      int late;

      if (head_path) begin
        drop_cycle = trace_cycle;
        head_drop_log[port].push_back(drop_cycle);
        if (head_drop_log[port].size() > 8) void'(head_drop_log[port].pop_front());
      end
      advance_to((trace_cycle > drop_cycle) ? trace_cycle : drop_cycle);
      settle_started(m);
      event_source(port, (trace_cycle >= 0) ? trace_cycle : drop_cycle);
      if (!head_path) check_decision_cycle(port, m, trace_cycle, 0);

      // The design moves its pointer and its streak on every scan drop, a flushed
      // head included. We do not know whether that scan saw a class-0 flow late.
      if (decided_on_flushed(g, m, KIND_LATE)) begin
        if (!head_path) begin
          next_late_flow[port][drop_class] = (flow + 1) % FLOWS_PER_PORT;
          update_streak(port, drop_class, 1);
        end
        return;
      end
      if (flow_queue[g].size() == 0) begin
        report_error(m, $sformatf("late drop on port %0d flow %0d, which has no frame", port, flow));
        return;
      end

      late = head_path ? lateness(g, m, why, m - HEAD_TEST_LAG) : lateness(g, m, why);
      if (late == 0)
        report_error(m, $sformatf("late drop on port %0d flow %0d not late: %s", port, flow, why));

      // A scan drops one late flow a mask-stage cycle: class 1 first, or class 0 first
      // after 31 class-1 drops in a row that each passed over a late class-0 flow, then
      // the first of the class in round-robin order from the flow after the class's
      // last scan drop. Classes are read on the scan state, since a CLASS write in
      // m - 16 to m + 1 takes the decision.
      if (!head_path) begin
        int passed_late = 0;
        int passed_flow = -1;
        bit swapped = drop_class == 0;

        for (int other = 0; other < FLOWS_PER_PORT; other++) begin
          string other_why;
          int other_late;
          if (other == flow || class_at(port * FLOWS_PER_PORT + other, m - SCAN_LAG) == drop_class) continue;
          other_late = lateness(port * FLOWS_PER_PORT + other, m, other_why);
          if (other_late > passed_late) begin
            passed_late = other_late;
            passed_flow = other;
          end
        end

        // A drop that passed over the other class tells whether the preference was
        // swapped, which narrows down the streak.
        if (passed_late == 2) begin
          if (swapped && !streak_values[port][31])
            report_error(m, $sformatf("port %0d dropped class-0 flow %0d while class-1 flow %0d was late",
                                      port, flow, passed_flow));
          else if (!swapped && streak_values[port] == 32'h8000_0000)
            report_error(m, $sformatf("port %0d dropped class-1 flow %0d after 31 class-1 drops in a row while class-0 flow %0d was late",
                                      port, flow, passed_flow));
          else
            streak_values[port] &= swapped ? 32'h8000_0000 : 32'h7FFF_FFFF;
        end else if (passed_late == 1) begin
          note_ambiguous(m, $sformatf("port %0d drop class depends on when flow %0d's head was reported",
                                      port, passed_flow));
        end

        for (int step = 0; step < FLOWS_PER_PORT; step++) begin
          int other = (next_late_flow[port][drop_class] + step) % FLOWS_PER_PORT;
          string other_why;
          int other_late;
          if (other == flow) break;
          if (class_at(port * FLOWS_PER_PORT + other, m - SCAN_LAG) != drop_class) continue;
          other_late = lateness(port * FLOWS_PER_PORT + other, m, other_why);
          if (other_late == 2)
            report_error(m, $sformatf("port %0d dropped class-%0d flow %0d while flow %0d was late and came first from flow %0d",
                                      port, drop_class, flow, other, next_late_flow[port][drop_class]));
          else if (other_late == 1)
            note_ambiguous(m, $sformatf("port %0d drop order depends on when flow %0d's head was reported",
                                        port, other));
        end
        next_late_flow[port][drop_class] = (flow + 1) % FLOWS_PER_PORT;
        update_streak(port, drop_class, passed_late);
      end

      // A group drop, from either path, takes count frames of the head's tag,
      // each of them late by the rules for a head, and counts them in one event.
      // The bad input takes one frame more on the first group drop.
      if (corrupt_group && count > 1) begin
        count++;
        corrupt_group = 0;
      end
      if (count < 1) begin
        report_error(m, $sformatf("port %0d flow %0d: drop of %0d frames", port, flow, count));
        count = 1;
      end
      if (count > flow_queue[g].size()) begin
        report_error(m, $sformatf("group drop of %0d frames on port %0d flow %0d, which has %0d", count, port, flow,
                                  flow_queue[g].size()));
        count = flow_queue[g].size();
      end
      for (int k = 1; k < count; k++) begin
        frame_record member = flow_queue[g][k];
        if (member.tag != flow_queue[g][0].tag)
          report_error(m, $sformatf("group drop on port %0d flow %0d: frame %0d has tag %0d, the head %0d", port,
                                    flow, k, member.tag, flow_queue[g][0].tag));
        if (!frame_late(g, member, m, head_path ? m - HEAD_TEST_LAG : m - SCAN_LAG, why))
          report_error(m, $sformatf("group drop on port %0d flow %0d: frame %0d of %0d not late: %s", port, flow,
                                    k, count, why));
      end

      for (int k = 0; k < count; k++) begin
        head = flow_queue[g][0];
        take_head(g, drop_cycle, drop_cycle, drop_cycle + COMMAND_TAKEN);
        head.release_lo = drop_cycle;
        head.release_hi = drop_cycle + CELLS_RETURN;
        flow_counter[KIND_LATE][g]++;
      end
    endfunction

    // the late rules for any queued frame, judged with now = m on the entries
    // written by the end of state
    function bit frame_late(int g, frame_record frame, longint m, longint state, output string why);
      entry_version_t entry = entry_at(g, frame.tag % 2, state);
      why = "";
      if (entry.valid && tag_difference(frame.tag, entry.tag) < 0) return 1;
      if (entry.valid && tag_difference(frame.tag, entry.tag) > TAG_AHEAD_LIMIT) return 1;
      if (entry.valid && frame.tag == entry.tag && m + GRANT_LATENCY + wire_cycles(frame.length) > entry.close_time)
        return 1;
      why = $sformatf("length %0d, tag %0d, entry %0s tag %0d close %0d", frame.length, frame.tag,
                      entry.valid ? "valid" : "invalid", entry.tag, entry.close_time);
      return 0;
    endfunction

    // The streak is kept as the set of counts that the design can hold (bit n for a
    // count of n). A class-1 drop counts on when a class-0 flow was late in its scan
    // (user_late 2), starts again when none was (0), and can do either when that
    // depends on a head report (1). A class-0 drop always starts it again.
    function void update_streak(int port, int drop_class, int user_late);
      bit [31:0] values = streak_values[port];
      if (drop_class == 0 || user_late == 0) values = 32'd1;
      else if (user_late == 2) values = values << 1;
      else values = (values << 1) | 32'd1;
      streak_values[port] = (values == 0) ? '1 : values;
    endfunction

    // ------------------------------------------------------------------
    // required decisions

    function void event_source(int port, longint cycle);
      event_source_log[port].push_back(cycle);
      if (event_source_log[port].size() > 16) void'(event_source_log[port].pop_front());
    endfunction

    // head_valid of the port's queue manager, in its own cycle
    function void head_seen(int port, int flow, bit present, int length, int tag, longint cycle);
      int g = port * FLOWS_PER_PORT + flow;
      head_reports[g].push_back('{cycle, present, length, tag});
      if (head_reports[g].size() > 4) void'(head_reports[g].pop_front());
    endfunction

    // The design's last head report of the flow up to the end of state, after the
    // flow's last command, named this head frame.
    function bit head_reported(int g, frame_record head, longint state);
      head_report_t report;
      bit found = 0;
      foreach (head_reports[g][n])
        if (head_reports[g][n].cycle <= state && head_reports[g][n].cycle > last_command[g]) begin
          report = head_reports[g][n];
          found = 1;
        end
      return found && report.present && report.length == int'(head.length) && report.tag == head.tag;
    endfunction

    // Called every core cycle ahead of the port's grant and drop traces of that
    // cycle, so that the queues still hold the heads that the scan saw. In m + 2 the
    // check of mask-stage cycle m runs on the command port and event queue as seen
    // up to m + 1, and a grant traced in m + 2 is the grant of m (grant_seen checks
    // the cycle it carries).
    function void shaper_cycle(int port, longint cycle, bit command_valid, bit event_valid, bit grant_traced);
      longint m = cycle - MASK_TO_GRANT;
      if (m >= MASK_FIRST && m % MASK_GRID == 0) check_required_grant(port, m, grant_traced);

      if (command_valid) begin
        command_log[port].push_back(cycle);
        if (command_log[port].size() > 8) void'(command_log[port].pop_front());
      end
      if (!event_valid) event_idle[port] = cycle;
    endfunction

    // A mask-stage cycle with the gate open and a flow surely eligible must grant
    // unless one of the specification's reasons to pass applies. A reason that holds
    // for sure excuses the cycle, and one that may hold skips it.
    function void check_required_grant(int port, longint m, bit granted);
      longint state = m - SCAN_LAG;
      int     sure_flow = -1;
      frame_record sure_head;
      bit     maybe_eligible = 0;
      string  excuse = "";
      string  doubt = "";
      longint write_cycle;
      int     write_found;
      int     events;
      longint close_time;
      string  why;

      if (!gate_open(port, m)) return;

      // A frame whose commit may have begun by m - 10 is placed now, as grant_seen
      // does, or a head reported soon after its commit would go unseen.
      settle_started(state + 1);

      // eligible flows
      for (int f = 0; f < FLOWS_PER_PORT; f++) begin
        int g = port * FLOWS_PER_PORT + f;
        frame_record head;
        bit reported;
        int eligible;
        void'(head_state(g, state, head));
        if (head == null) continue;
        reported = head_reported(g, head, state);
        eligible = eligibility(g, m, required_trace, close_time, why, reported);
        if (required_trace)
          $display("MODEL REQUIRED port %0d m %0d flow %0d: eligible %0d, reported %0d %s", port, m, f, eligible, reported, why);
        if (eligible == 0) continue;

        // An entry written in the scan's last cycle or the one before is taken as
        // unsure, since its cycle comes from the model's rollover, not a trace.
        if (eligible == 2 && (!reported || entry_at(g, head.tag % 2, state).since >= state - 1)) eligible = 1;
        if (eligible == 2) begin
          sure_flow = f;
          sure_head = head;
          break;
        end
        maybe_eligible = 1;
      end
      if (sure_flow < 0) begin
        if (maybe_eligible) required_skipped++;
        return;
      end

      // holdover in m - 10, m, m + 1 and the port's reset up to m + 2
      for (longint cycle = m; cycle <= m + 1; cycle++) begin
        int hold = level_state(hold_log, cycle, HOLD_SLACK);
        if (hold == 2) excuse = "holdover";
        else if (hold == 1) doubt = "holdover near the scan";
      end
      for (longint cycle = m; cycle <= m + MASK_TO_GRANT; cycle++) begin
        int reset = level_state(tx_reset_log[port], cycle, TX_RESET_SLACK);
        if (reset == 2) excuse = "tx_port_reset";
        else if (reset == 1) doubt = "tx_port_reset near the scan";
      end

      // reasons to pass
      foreach (decision_log[port][n])
        if (decision_log[port][n] < m && decision_log[port][n] > m - DECISION_SPACING)
          excuse = $sformatf("decision at %0d", decision_log[port][n]);
      write_found = scan_write_between(port, m - SCAN_WRITE_FIRST, m + SCAN_WRITE_LAST + 1, write_cycle);
      if (write_found == 2) excuse = $sformatf("CREDIT or CLASS write in %0d", write_cycle);
      else if (write_found == 1) doubt = $sformatf("CREDIT or CLASS write in %0d or the cycle before", write_cycle);
      foreach (head_drop_log[port][n])
        if (head_drop_log[port][n] >= m - HEAD_DROP_FIRST && head_drop_log[port][n] < m)
          excuse = $sformatf("head-path drop in %0d", head_drop_log[port][n]);
      foreach (command_log[port][n])
        if (command_log[port][n] == m + 1) excuse = "command port busy in m + 1";

      // The event queue's fill is not visible. It is taken as at most one event
      // while the port's ev_valid is low, and as growing by two for each grant or
      // drop traced since then.
      events = 0;
      foreach (event_source_log[port][n])
        if (event_source_log[port][n] >= event_idle[port] - 4 && event_source_log[port][n] <= m + 1) events++;
      if (event_idle[port] == -NEVER || 1 + 2 * events > EVENT_FILL_LIMIT)
        doubt = "counter event queue may be full";

      if (required_trace)
        $display("MODEL REQUIRED port %0d m %0d flow %0d: excuse '%s', doubt '%s', granted %0d", port, m, sure_flow,
                 excuse, doubt, granted);
      if (excuse != "") begin
        required_excused++;
        return;
      end
      if (doubt != "") begin
        required_skipped++;
        return;
      end

      required_checked++;
      if (!granted) begin
        int g = port * FLOWS_PER_PORT + sure_flow;
        report_error(m, $sformatf("port %0d mask-stage cycle %0d made no grant while flow %0d was eligible (%0d bytes, tag %0d, close %0d, credit %0d, wire free from %0d)",
                                  port, m, sure_flow, sure_head.length, sure_head.tag,
                                  entry_at(g, sure_head.tag % 2, state).close_time,
                                  credit_at(g, state), wire_free_at(port, state)));
      end
    endfunction

    // ------------------------------------------------------------------
    // egress

    function bit same_bytes(frame_record frame, const ref model_bytes_t bytes, output string why);
      why = "";
      if (bytes.size() != frame.bytes.size()) begin
        why = $sformatf("%0d bytes, model %0d", bytes.size(), frame.bytes.size());
        return 0;
      end
      foreach (bytes[n])
        if (bytes[n] != frame.bytes[n]) begin
          why = $sformatf("byte %0d is %02x, model %02x", n, bytes[n], frame.bytes[n]);
          return 0;
        end
      return 1;
    endfunction

    // The last byte of a cut frame can carry half a nibble, so it is not compared.
    function bit cut_bytes(frame_record frame, const ref model_bytes_t bytes, bit tx_error);
      if (bytes.size() >= frame.bytes.size()) return 0;
      if (tx_error) return 1;
      for (int n = 0; n + 1 < bytes.size(); n++)
        if (bytes[n] != frame.bytes[n]) return 0;
      return 1;
    endfunction

    function bit tx_reset_between(int p, longint first, longint last);
      foreach (tx_reset_log[p][n])
        if (tx_reset_log[p][n].value != 0 && tx_reset_log[p][n].since >= first &&
            tx_reset_log[p][n].since <= last)
          return 1;
      return 0;
    endfunction

    function void egress_frame(int port, model_bytes_t bytes, real first_preamble_cycle,
                               real first_data_cycle, real end_cycle, bit tx_error);
      frame_record frame;
      string why;
      bit matched = 0;
      bit cut = 0;
      int middle;

      advance_to(ceil_cycle(end_cycle));
      if (corrupt_egress && granted[port].size() > 0) begin
        frame = granted[port][0];
        corrupt_egress = 0;
        middle = frame.bytes.size() / 2;
        if (middle > 0) frame.bytes[middle] ^= 8'hFF;
      end

      while (granted[port].size() > 0) begin
        frame = granted[port][0];
        cut = frame.optional && cut_bytes(frame, bytes, tx_error) &&
              tx_reset_between(port, longint'($floor(first_preamble_cycle)), ceil_cycle(end_cycle) + TX_RESET_SLACK);
        if (frame.ecc_double || tx_error || cut) matched = 1;
        else matched = same_bytes(frame, bytes, why);
        if (matched || !frame.optional) break;
        note_ambiguous(longint'(first_preamble_cycle),
                       $sformatf("port %0d frame granted before holdover or reset never left", port));
        frame.release_hi = now;
        void'(granted[port].pop_front());
      end
      if (granted[port].size() == 0) begin
        report_error(longint'(first_preamble_cycle), $sformatf("port %0d sent a frame that was never granted", port));
        return;
      end
      void'(granted[port].pop_front());
      frames_checked++;
      frame.release_hi = ceil_cycle(end_cycle) + CELLS_RETURN;

      // The rest of a cut frame is returned as an uncorrectable abort. A frame with a
      // double error was counted at its grant and is not counted again.
      if (cut) begin
        note_ambiguous(longint'(first_preamble_cycle),
                       $sformatf("port %0d frame cut by the tx_clk reset after %0d of %0d bytes",
                                 port, bytes.size(), frame.bytes.size()));
        if (!frame.ecc_double) count_global(ADDR_UNCORRECTED + port);
        return;
      end

      if (frame.ecc_double != tx_error && !frame.optional)
        report_error(longint'(first_preamble_cycle),
                     $sformatf("port %0d TX_ER %0d, model %0d", port, tx_error, frame.ecc_double));
      if (!matched)
        report_error(longint'(first_preamble_cycle), $sformatf("port %0d frame differs: %s", port, why));
      if (tx_error) return;

      // window, start and latency
      if (first_preamble_cycle < real'(frame.open_time))
        report_error(longint'(first_preamble_cycle),
                     $sformatf("port %0d preamble at %0.2f before open %0d", port, first_preamble_cycle, frame.open_time));
      if (end_cycle > real'(frame.close_time))
        report_error(longint'(end_cycle),
                     $sformatf("port %0d frame ends at %0.2f after close %0d", port, end_cycle, frame.close_time));

      // The entry matches on the 8-bit tag only, so the full symbol is compared here.
      if (frame.window_target != longint'(frame.target))
        report_error(longint'(first_preamble_cycle),
                     $sformatf("port %0d frame for symbol %0d sent in the window of symbol %0d", port,
                               frame.target, frame.window_target));
      if (first_preamble_cycle > real'(frame.start))
        report_error(longint'(first_preamble_cycle),
                     $sformatf("port %0d preamble at %0.2f after predicted start %0d (mask cycle %0d)",
                               port, first_preamble_cycle, frame.start, frame.mask_cycle));
      if (frame.latency_check) begin
        latencies_checked++;
        if (first_data_cycle - frame.last_byte_cycle > real'(LATENCY_LIMIT))
          report_error(longint'(first_data_cycle),
                       $sformatf("port %0d latency %0.1f cycles above %0d", port,
                                 first_data_cycle - frame.last_byte_cycle, LATENCY_LIMIT));
      end
    endfunction

    // ------------------------------------------------------------------
    // counters

    // The harness reads the counters while traffic may still move, so each one is
    // predicted when its read returns, not at the end of the test. The design can
    // latch it anywhere in its burst, so the value at the burst before is kept too.
    function void read_counter(int unsigned address, bit [31:0] value);
      bit [31:0] expected;
      bit [31:0] earlier;
      longint flow_now[8][NUM_FLOWS];
      longint global_now[int];

      // snapshots at this burst and the one before
      if (now != latest_read) begin
        if (latest_read == -NEVER) begin
          flow_counter_before = flow_counter;
          global_counter_before = global_counter;
        end else begin
          flow_counter_before = flow_counter_latest;
          global_counter_before = global_counter_latest;
        end
        flow_counter_latest = flow_counter;
        global_counter_latest = global_counter;
        latest_read = now;
      end

      counter_read[address] = value;
      counter_predicted[address] = predicted(address, expected);
      counter_expected[address] = expected;

      flow_now = flow_counter;
      global_now = global_counter;
      flow_counter = flow_counter_before;
      global_counter = global_counter_before;
      void'(predicted(address, earlier));
      flow_counter = flow_now;
      global_counter = global_now;
      counter_earlier[address] = earlier;
    endfunction

    function bit predicted(int address, output bit [31:0] value);
      value = 0;
      if (counter_unknown.exists(address)) return 0;
      if (address >= 'h4000 && address < 'h4800) begin
        value = flow_counter[(address - 'h4000) / 256][(address - 'h4000) % 256][31:0];
        return 1;
      end
      if (address >= 'h1000 && address < 'h1800 && (address - 'h1000) % 8 == 4) begin
        int g = (address - 'h1000) / 8;
        apply_refills(g, now);
        value = credit[g][31:0];
        return credit[g] == burst[g];
      end
      if (address >= 'h1000 && address < 'h1800 && (address - 'h1000) % 8 == 6) begin
        value = 32'(flow_class[(address - 'h1000) / 8]);
        return 1;
      end
      if (address >= 'h1000 && address < 'h1800 && (address - 'h1000) % 8 == 5) begin
        int g = (address - 'h1000) / 8;
        longint bytes = 0;
        foreach (flow_queue[g][n]) bytes += flow_queue[g][n].length;
        value = {1'b0, bytes[14:0], 6'd0, 10'(flow_queue[g].size())};
        return 1;
      end
      if (address == ADDR_BAD_BLOCKS) return 0;
      if (address == ADDR_LINK_LOSSES && !link_known) return 0;
      if ((address >= 'h10 && address <= 'h17) || (address >= 'h20 && address < 'h30)) begin
        if (global_counter.exists(address)) value = global_counter[address][31:0];
        return 1;
      end
      return 0;
    endfunction

    // prediction of one counter or flow register, -1 where the model has none
    function longint expected_counter(int unsigned address);
      bit [31:0] value;
      return predicted(address, value) ? longint'(value) : -1;
    endfunction

    function void final_checks();
      settle_commits(NEVER);
      if (parser_frames.size() > 0)
        report_error(now, $sformatf("%0d frames reached the parser without a decision", parser_frames.size()));
      if (parser_decisions.size() > 0)
        report_error(now, $sformatf("%0d decisions without a frame", parser_decisions.size()));
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (granted[p][n])
          if (!granted[p][n].optional &&
              granted[p][n].start + wire_cycles(granted[p][n].length) + 64 < now)
            report_error(granted[p][n].start, $sformatf("port %0d granted frame never left", p));
      if (!boundary_trace && expected_total > 0)
        report_error(now, "no boundary was reported by the design");
    endfunction

    function void check_counters();
      int checked = 0;
      int unchecked = 0;

      final_checks();
      if (counter_read.size() == 0) report_error(now, "no counter was read");
      foreach (counter_read[address]) begin
        bit [31:0] value;
        bit [31:0] earlier;
        if (address >= 'h1000 && address < 'h1800 && (address - 'h1000) % 8 == 4 &&
            longint'(counter_read[address]) > burst[(address - 'h1000) / 8])
          report_error(now, $sformatf("flow %0d credit %0d above its burst limit",
                                      (address - 'h1000) / 8, counter_read[address]));
        if (!counter_predicted[address] || counter_unknown.exists(address)) begin
          unchecked++;
          continue;
        end
        value = counter_expected[address];
        earlier = counter_earlier[address];
        if (corrupt_counter) begin
          corrupt_counter = 0;
          value += 1;
          earlier += 1;
        end
        checked++;
        if (counter_read[address] == value) continue;
        if (earlier != value && (counter_read[address] == earlier ||
            (counter_read[address] > earlier && counter_read[address] < value)))
          note_ambiguous(now, $sformatf("counter 0x%04x moved from %0d to %0d while it was read",
                                        address, earlier, value));
        else
          report_error(now, $sformatf("counter 0x%04x is %0d, model %0d", address, counter_read[address], value));
      end
      $display("MODEL SUMMARY: %0d counters checked, %0d not predicted, %0d frames, %0d grants, %0d decisions, %0d boundaries, %0d latencies, %0d required grants checked, %0d excused, %0d skipped as unsure, %0d errors, %0d ambiguous",
               checked, unchecked, frames_checked, grants_checked, decisions_checked,
               boundaries_checked, latencies_checked, required_checked, required_excused,
               required_skipped, errors, ambiguous);
    endfunction

    // ------------------------------------------------------------------
    // bad-input switch

    function void bad_input(int what);
      case (what)
        BAD_EGRESS_BYTE: corrupt_egress = 1;
        BAD_COUNTER:     corrupt_counter = 1;
        BAD_BOUNDARY:    corrupt_boundary = 1;
        BAD_GROUP:       corrupt_group = 1;
        default:         report_error(now, $sformatf("unknown bad-input kind %0d", what));
      endcase
    endfunction
  endclass

endpackage
