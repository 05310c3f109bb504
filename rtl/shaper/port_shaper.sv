// Port shaper, one per RGMII port
//
// We scan the 32 flows in eight cycles, one row of four flows a cycle with one
// flow from each memory bank, and keep a running pick (class 1 first, then the
// earliest deadline) and the late flow to drop (class 1 first, then round robin
// within the class, with class 0 taken first once after 31 class-1 drops that
// passed it over). A scan starts every eight cycles at m-8 and decides for mask
// cycle m: it sees entries, heads, credits, masks, wire_free, hold and
// tx_port_reset as written by the end of cycle m-10, and the grant or late drop
// is made in cycle m+2. A scan that might have read a row newer than that is
// dropped, and so is the scan in flight behind a grant or a drop. Each head the
// queue manager reports is also tested at once, with its group's shortest
// length too, and a late group is dropped whole, a late head alone.
module port_shaper
  import fh_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        cfg_read,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_data,
  input  logic        cfg_shaper_write,
  output logic [31:0] read_data,

  input  logic        boundary,
  input  logic        hold,

  input  logic        entry_write,
  input  logic [4:0]  entry_flow,
  input  logic [7:0]  entry_tag,
  input  logic [15:0] entry_open,
  input  logic [15:0] entry_close,
  input  logic        entry_clear,
  input  logic        jump_clear,

  output logic        cmd_valid,
  output logic        cmd_send,
  output logic        cmd_group,
  output logic [4:0]  cmd_flow,
  input  logic        cmd_ready,
  input  logic        cmd_held,
  output logic        grant_near,
  output logic [4:0]  grant_near_flow,

  input  logic        head_valid,
  input  logic [4:0]  head_flow,
  input  logic        head_present,
  input  logic [10:0] head_length,
  input  logic [7:0]  head_tag,
  input  logic [10:0] head_shortest,
  input  logic [9:0]  head_count,

  input  logic        tx_port_reset,

  output logic        ev_valid,
  output logic [2:0]  ev_kind,
  output logic [7:0]  ev_flow,
  output logic [9:0]  ev_amount,
  input  logic        ev_ready,

  output logic        trace_grant,
  output logic [4:0]  trace_grant_flow,
  output logic [15:0] trace_grant_mask_cycle,
  output logic [15:0] trace_grant_start,
  output logic [10:0] trace_grant_length,
  output logic        trace_late,
  output logic [4:0]  trace_late_flow,
  output logic [15:0] trace_late_mask_cycle,
  output logic [9:0]  trace_late_count
);

  localparam int FLOWS = FLOWS_PER_PORT;
  localparam int BANKS = 4;
  localparam int ROWS  = FLOWS / BANKS;

  // The scan of mask cycle m starts in cycle m - SCAN_LEAD.
  localparam int SCAN_LEAD = 8;

  localparam logic [15:0] MASK_AHEAD      = 16'(SCAN_LEAD + 1);
  localparam logic [15:0] GRANT_AHEAD     = 16'(SCAN_LEAD + 1 + GRANT_LATENCY);
  localparam logic [15:0] LOOKAHEAD_AHEAD = 16'(SCAN_LEAD + 1 + GRANT_LATENCY + DECISION_INTERVAL);
  localparam logic [15:0] GAP             = 16'(GAP_CYCLES);

  // A frame that is not late is at most 63 + 15 + 2 symbols ahead of its
  // entry (horizon, advance, entry not yet rewritten). A larger tag difference
  // only comes from a frame that waited past half the tag range, which must
  // not be taken for an early one.
  localparam logic [7:0]  TAG_AHEAD_LIMIT = 8'd80;

  logic [15:0] now;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan timing

  logic [2:0] step;
  logic [2:0] first_row;
  logic [2:0] next_first_row;
  logic [2:0] scan_row;
  logic [2:0] scan_row_coming;
  logic       scan_first;
  logic       scan_last;

  assign scan_first      = step == 3'd0;
  assign scan_last       = step == 3'd7;
  assign scan_row_coming = scan_last ? next_first_row : scan_row + 3'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      step      <= '0;
      first_row <= '0;
      scan_row  <= '0;
    end else begin
      step <= step + 3'd1;
      if (scan_last) begin
        first_row <= next_first_row;
      end
      scan_row <= scan_row_coming;
    end
  end

  // ---------------------------------------------------------------------------
  // Input registers

  logic        new_entry_write;
  logic [4:0]  new_entry_flow;
  logic [7:0]  new_entry_tag;
  logic [15:0] new_entry_open;
  logic [15:0] new_entry_close;

  // Holdover clears every entry, and so does the rollover engine in the cycle
  // before its walk after a jump of the tags. Kept, so that synthesis does not
  // merge the eight ports' copies of the holdover clear into one flop driving
  // all of them across the die.
  (* keep *) logic new_entry_clear;

  always_ff @(posedge core_clk) begin
    new_entry_write <= !core_rst && entry_write;
    new_entry_clear <= !core_rst && (entry_clear || jump_clear);
    new_entry_flow  <= entry_flow;
    new_entry_tag   <= entry_tag;
    new_entry_open  <= entry_open;
    new_entry_close <= entry_close;
  end

  logic        new_head_valid;
  logic [4:0]  new_head_flow;
  logic        new_head_present;
  logic [10:0] new_head_length;
  logic [7:0]  new_head_tag;
  logic [11:0] new_head_wire;
  logic [11:0] new_group_wire;
  logic [9:0]  new_group_count;
  logic        new_group_whole;

  always_ff @(posedge core_clk) begin
    new_head_valid   <= !core_rst && head_valid;
    new_head_flow    <= head_flow;
    new_head_present <= head_present;
    new_head_length  <= head_length;
    new_head_tag     <= head_tag;
    new_head_wire    <= wire_cycles(head_length);
    new_group_wire   <= wire_cycles(head_shortest);
    new_group_count  <= head_count;
    new_group_whole  <= head_shortest == head_length;
  end

  (* keep *) logic hold_delayed;
  (* keep *) logic hold_sampled;
  logic reset_delayed;
  logic reset_sampled;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold_delayed  <= 1'b0;
      hold_sampled  <= 1'b0;
      reset_delayed <= 1'b0;
      reset_sampled <= 1'b0;
    end else begin
      hold_delayed  <= hold;
      hold_sampled  <= hold_delayed;
      reset_delayed <= tx_port_reset;
      reset_sampled <= reset_delayed;
    end
  end

  // ---------------------------------------------------------------------------
  // Host registers

  logic       config_hit;
  logic [4:0] config_flow;
  logic [2:0] config_field;
  logic       host_write;
  logic       credit_write;
  logic       class_write;

  // host_write is a CREDIT or a CLASS write, and either cancels the scans
  assign config_hit   = cfg_address[15:11] == ADDR_FLOW_CONFIG[15:11] && cfg_address[10:8] == 3'(PORT);
  assign config_flow  = cfg_address[7:3];
  assign config_field = cfg_address[2:0];
  assign host_write   = !core_rst && cfg_shaper_write;
  assign credit_write = host_write && config_field == FIELD_CREDIT;
  assign class_write  = host_write && config_field == FIELD_CLASS;

  // rate in 15:0, burst limit in 31:16
  logic [31:0]      limit_mem [FLOWS];
  logic [FLOWS-1:0] configured;

  always_ff @(posedge core_clk) begin
    if (credit_write) begin
      limit_mem[config_flow] <= cfg_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      configured <= '0;
    end else if (credit_write) begin
      configured[config_flow] <= 1'b1;
    end
  end

  logic [FLOWS-1:0] flow_class;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flow_class <= '0;
    end else if (class_write) begin
      flow_class[config_flow] <= cfg_data[0];
    end
  end

  // host reads, two cycles after the strobe
  logic        read_pending;
  logic        read_hit;
  logic        read_rates;
  logic        read_class_field;
  logic [4:0]  read_flow;
  logic [31:0] read_limit;
  logic [15:0] read_credit;

  always_ff @(posedge core_clk) begin
    read_pending <= !core_rst && cfg_read;
    read_hit     <= config_hit && (config_field == FIELD_CREDIT || config_field == FIELD_CREDIT_NOW
                                   || config_field == FIELD_CLASS);
    read_rates   <= config_field == FIELD_CREDIT;
    read_class_field <= config_field == FIELD_CLASS;
    read_flow    <= config_flow;
  end

  // ---------------------------------------------------------------------------
  // Flow state in flip-flops

  logic [FLOWS-1:0]   present;
  logic [FLOWS-1:0]   masked;
  logic [FLOWS-1:0]   head_parity;
  logic [2*FLOWS-1:0] entry_valid;
  logic [FLOWS-1:0]   ready;

  logic       grant_commit;
  logic       late_commit;
  logic       head_drop_commit;
  logic       drop_commit;
  logic [4:0] grant_flow;
  logic [4:0] late_flow;
  logic [4:0] head_drop_flow;
  logic [4:0] dropped_flow;

  assign drop_commit  = late_commit || head_drop_commit;
  assign dropped_flow = late_commit ? late_flow : head_drop_flow;

  assign ready = present & ~masked;

  always_ff @(posedge core_clk) begin
    for (int f = 0; f < FLOWS; f++) begin
      if (core_rst) begin
        present[f] <= 1'b0;
        masked[f]  <= 1'b0;
      end else begin
        if (new_head_valid && new_head_flow == 5'(f)) begin
          present[f] <= new_head_present;
        end
        if ((grant_commit && grant_flow == 5'(f)) || (drop_commit && dropped_flow == 5'(f))) begin
          masked[f] <= 1'b1;
        end else if (new_head_valid && new_head_flow == 5'(f)) begin
          masked[f] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (new_head_valid && new_head_present) begin
      head_parity[new_head_flow] <= new_head_tag[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || new_entry_clear) begin
      entry_valid <= '0;
    end else if (new_entry_write) begin
      entry_valid[{new_entry_flow, new_entry_tag[0]}] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit operations
  //
  // Two shared units keep the credits, one for the refill sweep and one for
  // host writes and debits. Each reads its credit in the issue cycle and writes
  // the new value at the end of the next, and the two never use one bank in
  // the same cycle. A host write or a debit waits while the refill holds its
  // bank, while its row is still being written, or when the refill of its own
  // flow comes next, so no read needs forwarding. Holding a debit back is safe
  // because its flow stays masked until the next head update, and a host write
  // cancels the scans around it. A debit that meets the refill of its flow is
  // the older of the two, so it is merged into that refill ahead of it.

  logic       refill_active;
  logic [4:0] refill_flow;
  logic       refill_more;
  logic [4:0] refill_following;
  logic       refill_coming;
  logic [4:0] refill_coming_flow;

  assign refill_coming      = boundary || refill_more;
  assign refill_coming_flow = boundary ? 5'd0 : refill_following;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      refill_active    <= 1'b0;
      refill_flow      <= '0;
      refill_more      <= 1'b0;
      refill_following <= '0;
    end else begin
      refill_active    <= refill_coming;
      refill_flow      <= refill_coming_flow;
      refill_more      <= refill_coming && refill_coming_flow != 5'(FLOWS - 1);
      refill_following <= refill_coming_flow + 5'd1;
    end
  end

  // credits are cleared after reset, one row of every bank a cycle
  logic       clearing;
  logic [2:0] clear_row;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clearing  <= clear_row != 3'(ROWS - 1);
      clear_row <= clear_row + 3'd1;
    end
  end

  // the refill issued in the last cycle of a scan lands in the first
  assign next_first_row = refill_active ? refill_flow[4:2] : 3'd0;

  // refill operands, read a cycle ahead; a flow never configured has no refill
  logic [31:0]        coming_limit;
  logic               refill_configured;
  logic [15:0]        refill_rate;
  logic [15:0]        refill_burst;
  logic signed [17:0] refill_room;

  assign coming_limit = limit_mem[refill_coming_flow];

  always_ff @(posedge core_clk) begin
    refill_configured <= configured[refill_coming_flow];
    refill_rate       <= coming_limit[15:0];
    refill_burst      <= coming_limit[31:16];
    refill_room       <= $signed({2'b0, coming_limit[31:16]}) - $signed({2'b0, coming_limit[15:0]});
  end

  logic        host_valid;
  logic [4:0]  host_flow;
  logic [15:0] host_burst;
  logic        host_taken;
  logic        debit_valid;
  logic [4:0]  debit_flow;
  logic [10:0] debit_length;
  logic        debit_taken;
  logic        debit_dropped;
  logic [10:0] grant_length;

  // a host write replaces the credit, so an older debit of that flow is void
  assign debit_dropped = credit_write && debit_valid && debit_flow == config_flow;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      host_valid  <= 1'b0;
      debit_valid <= 1'b0;
    end else begin
      if (credit_write) begin
        host_valid <= 1'b1;
      end else if (host_taken) begin
        host_valid <= 1'b0;
      end
      if (grant_commit) begin
        debit_valid <= 1'b1;
      end else if (debit_taken || debit_dropped) begin
        debit_valid <= 1'b0;
      end
    end
    if (credit_write) begin
      host_flow  <= config_flow;
      host_burst <= cfg_data[31:16];
    end
    if (grant_commit) begin
      debit_flow   <= grant_flow;
      debit_length <= grant_length;
    end
  end

  // A waiting host write takes over the refill of its flow, since the refill
  // would only bring the new credit up to the new burst limit. A host write in
  // the very cycle a refill of its flow issues kills that refill's write, so a
  // read never sees the old credit refilled.
  logic host_meets_refill;
  logic refill_go;
  logic refill_killed;
  logic debit_merged;

  assign host_meets_refill = refill_active && refill_configured && host_valid && host_flow == refill_flow && !clearing;
  assign refill_go         = refill_active && refill_configured && !host_meets_refill && !clearing;
  assign debit_merged      = refill_go && debit_valid && debit_flow == refill_flow;

  always_ff @(posedge core_clk) begin
    refill_killed <= credit_write && refill_go && refill_flow == config_flow;
  end

  // rows written at the end of this cycle
  logic       refill_writing;
  logic [4:0] refill_write_flow;
  logic       other_writing;
  logic [4:0] other_write_flow;

  logic host_go;
  logic debit_go;

  assign host_go  = host_valid && !clearing && !host_meets_refill
                    && !(refill_go && host_flow[1:0] == refill_flow[1:0])
                    && !(refill_coming && refill_coming_flow == host_flow)
                    && !(refill_writing && refill_write_flow == host_flow)
                    && !(other_writing && other_write_flow == host_flow);
  assign debit_go = debit_valid && !clearing && !debit_merged && !host_go && !host_meets_refill
                    && !(refill_active && debit_flow[1:0] == refill_flow[1:0])
                    && !(refill_coming && refill_coming_flow == debit_flow)
                    && !(refill_writing && refill_write_flow == debit_flow)
                    && !(other_writing && other_write_flow == debit_flow);

  assign host_taken  = host_go || host_meets_refill;
  assign debit_taken = debit_go || debit_merged;

  // the refill unit's operands, with a merged debit taken off first
  logic signed [17:0] refill_add;
  logic signed [17:0] refill_cap;
  logic [15:0]        refill_limit;
  logic [15:0]        other_burst;
  logic [10:0]        other_length;
  logic               other_debit;
  logic               other_clearing;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      refill_writing <= 1'b0;
      other_writing  <= 1'b0;
    end else begin
      refill_writing <= refill_go;
      other_writing  <= host_taken || debit_go || clearing;
    end
    refill_write_flow <= refill_flow;
    other_write_flow  <= host_meets_refill ? refill_flow : host_go ? host_flow : debit_flow;
    other_debit       <= !host_taken && !clearing;
    other_clearing    <= clearing;
    other_burst       <= clearing ? 16'd0 : host_burst;
    other_length      <= debit_length;
    refill_limit      <= refill_burst;
    refill_add        <= debit_merged ? $signed({2'b0, refill_rate}) - $signed({7'b0, debit_length})
                                      : $signed({2'b0, refill_rate});
    refill_cap        <= debit_merged ? refill_room + $signed({7'b0, debit_length}) : refill_room;
  end

  // banks: one read port for the units, one for the scan and one for the host
  logic [BANKS-1:0][15:0] unit_read;
  logic [BANKS-1:0][15:0] scan_credit;
  logic [BANKS-1:0][15:0] read_credit_bank;
  logic [15:0]            refill_value;
  logic [15:0]            other_value;
  logic [2:0]             clear_row_written;

  always_ff @(posedge core_clk) begin
    clear_row_written <= clear_row;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic [15:0] credit_mem [ROWS];
    logic [2:0]  unit_row;
    logic        refill_here;
    logic        other_here;
    logic [2:0]  write_row;

    assign unit_row     = refill_active && refill_flow[1:0] == 2'(b) ? refill_flow[4:2] : debit_flow[4:2];
    assign unit_read[b] = credit_mem[unit_row];

    assign refill_here = refill_writing && !refill_killed && refill_write_flow[1:0] == 2'(b);
    assign other_here  = other_writing && (other_clearing || other_write_flow[1:0] == 2'(b));
    assign write_row   = refill_here ? refill_write_flow[4:2] : other_clearing ? clear_row_written
                       : other_write_flow[4:2];

    always_ff @(posedge core_clk) begin
      if (refill_here || other_here) begin
        credit_mem[write_row] <= refill_here ? refill_value : other_value;
      end
    end

    assign scan_credit[b]      = credit_mem[scan_row];
    assign read_credit_bank[b] = credit_mem[read_flow[4:2]];
  end

  logic [15:0] refill_base;
  logic [15:0] other_base;

  always_ff @(posedge core_clk) begin
    refill_base <= unit_read[refill_flow[1:0]];
    other_base  <= unit_read[debit_flow[1:0]];
  end

  // refill: min(credit + R, B_max), debit: credit - L, both floored at zero
  logic signed [16:0] refill_total;
  logic               refill_over;
  logic signed [16:0] other_total;

  // a sum that wraps past 17 bits is always over the burst limit
  assign refill_total = 17'($signed({2'b0, refill_base}) + refill_add);
  assign refill_over  = $signed({2'b0, refill_base}) > refill_cap;
  assign refill_value = refill_over ? refill_limit : refill_total[16] ? 16'd0 : refill_total[15:0];
  assign other_total  = $signed({1'b0, other_base}) - $signed({6'b0, other_length});
  assign other_value  = !other_debit ? other_burst : other_total[16] ? 16'd0 : other_total[15:0];

  // ---------------------------------------------------------------------------
  // Snapshots and scan cancelling
  //
  // Rows are read in the order that starts with the row the refill sweep and
  // the rollover engine write next, so neither runs ahead of the scan. Any
  // entry or refill that still lands in a row before the scan reads it, an
  // entry clear, a host credit write and a commit cancel the scan instead.

  logic [15:0]      scan_mask;
  logic [15:0]      scan_grant;
  logic [15:0]      scan_lookahead;

  logic [15:0]      sample_mask;
  logic [15:0]      sample_grant;
  logic [15:0]      sample_start;
  logic             sample_gate;
  logic             sample_hold;
  logic             sample_reset;
  logic [FLOWS-1:0] sample_ready;
  logic [15:0]      wire_free;
  logic [1:0]       wire_early;
  logic [1:0]       sample_early;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      scan_mask      <= 16'(SCAN_LEAD);
      scan_grant     <= 16'(SCAN_LEAD + GRANT_LATENCY);
      scan_lookahead <= 16'(SCAN_LEAD + GRANT_LATENCY + DECISION_INTERVAL);
    end else if (scan_last) begin
      scan_mask      <= now + MASK_AHEAD;
      scan_grant     <= now + GRANT_AHEAD;
      scan_lookahead <= now + LOOKAHEAD_AHEAD;
    end
  end

  always_ff @(posedge core_clk) begin
    if (scan_first) begin
      sample_mask  <= scan_mask;
      sample_grant <= scan_grant;
      sample_start <= $signed(wire_free - scan_grant) > 0 ? wire_free : scan_grant;
      sample_early <= $signed(wire_free - scan_grant) > 0 ? wire_early : 2'd0;
      sample_gate  <= $signed(scan_lookahead - wire_free) >= 0;
      sample_hold  <= hold_sampled;
      sample_reset <= reset_sampled;
    end
  end

  // A head-path drop leaves the scan running. Its flow is taken out of the
  // snapshot for the rows still to come, and the stages below strike it from
  // rows already read, so the scan can only lose a decision that names it.
  logic       head_dropped;
  logic [4:0] head_dropped_flow;

  always_ff @(posedge core_clk) begin
    if (scan_first) begin
      sample_ready <= ready;
    end else if (head_drop_commit) begin
      sample_ready[head_drop_flow] <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head_dropped <= 1'b0;
    end else begin
      head_dropped <= head_drop_commit;
    end
    head_dropped_flow <= head_drop_flow;
  end

  logic [2:0] entry_position;
  logic [2:0] refill_position;
  logic       refill_landing;
  logic       late_landing;
  logic       scan_spoiled;
  logic       cancel_scan;
  logic       cancel_following;
  logic       cancel_done;

  assign entry_position = new_entry_flow[4:2] - first_row;

  assign refill_landing  = refill_writing;
  assign refill_position = refill_write_flow[4:2] - first_row;

  always_comb begin
    late_landing   = (new_entry_write && entry_position > step) || (refill_landing && refill_position > step);
    scan_spoiled   = late_landing || (new_entry_clear && !scan_last) || host_write || grant_commit || late_commit;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cancel_scan      <= 1'b1;
      cancel_following <= 1'b0;
      cancel_done      <= 1'b1;
    end else if (scan_last) begin
      cancel_done      <= cancel_scan || scan_spoiled;
      cancel_scan      <= cancel_following || host_write;
      cancel_following <= 1'b0;
    end else begin
      cancel_scan      <= cancel_scan || scan_spoiled;
      cancel_following <= cancel_following || host_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane stage A: read a row and compare against m

  logic [BANKS-1:0]       lane_fit_ready;
  logic [BANKS-1:0]       lane_late_ready;
  logic [BANKS-1:0]       lane_older_ready;
  logic [BANKS-1:0][15:0] lane_latest;
  logic [BANKS-1:0][15:0] lane_close;
  logic [BANKS-1:0][10:0] lane_length;
  logic [BANKS-1:0][11:0] lane_wire;
  logic [BANKS-1:0]       lane_class;
  logic [2:0]             lane_row;
  logic                   lane_first;

  logic [BANKS-1:0][15:0] read_close;
  logic [BANKS-1:0]       read_class;

  for (genvar b = 0; b < BANKS; b++) begin : g_lane
    logic [39:0] entry_mem [2*ROWS];
    logic [30:0] head_mem  [ROWS];

    always_ff @(posedge core_clk) begin
      if (new_entry_write && new_entry_flow[1:0] == 2'(b)) begin
        entry_mem[{new_entry_flow[4:2], new_entry_tag[0]}] <= {new_entry_tag, new_entry_open, new_entry_close};
      end
    end

    // a flush keeps the old head, which the scan may still need
    always_ff @(posedge core_clk) begin
      if (new_head_valid && new_head_present && new_head_flow[1:0] == 2'(b)) begin
        head_mem[new_head_flow[4:2]] <= {new_head_length, new_head_tag, new_head_wire};
      end
    end

    logic [4:0]  flow;
    logic        parity;

    // the parity of the row read next, with the head that lands meanwhile
    always_ff @(posedge core_clk) begin
      if (new_head_valid && new_head_present && new_head_flow == {scan_row_coming, 2'(b)}) begin
        parity <= new_head_tag[0];
      end else begin
        parity <= head_parity[{scan_row_coming, 2'(b)}];
      end
    end

    // a class write cancels every scan that could see it change
    always_ff @(posedge core_clk) begin
      read_class[b] <= flow_class[{scan_row_coming, 2'(b)}];
    end

    logic [39:0] entry;
    logic [30:0] head;
    logic [7:0]  entry_tag_read;
    logic [15:0] open;
    logic [10:0] length;
    logic [7:0]  tag;
    logic [11:0] wire_time;
    logic        valid;
    logic [7:0]  tag_step;
    logic        head_ready;
    logic        match;

    assign flow           = {scan_row, 2'(b)};
    assign entry          = entry_mem[{scan_row, parity}];
    assign head           = head_mem[scan_row];
    assign entry_tag_read = entry[39:32];
    assign open           = entry[31:16];
    assign read_close[b]  = entry[15:0];
    assign length         = head[30:20];
    assign tag            = head[19:12];
    assign wire_time      = head[11:0];
    assign valid          = entry_valid[{flow, parity}];
    assign tag_step       = tag - entry_tag_read;
    assign match          = valid && tag_step == 8'd0;

    // the snapshot of ready is taken at the end of the first row's cycle
    assign head_ready = scan_first ? ready[flow] : sample_ready[flow];

    always_ff @(posedge core_clk) begin
      lane_fit_ready[b]   <= head_ready && match && $signed(scan_mask - open) >= 0 && scan_credit[b] >= {5'd0, length};
      lane_late_ready[b]  <= head_ready && match;
      lane_older_ready[b] <= head_ready && valid && (tag_step[7] || tag_step > TAG_AHEAD_LIMIT);
      lane_latest[b]    <= read_close[b] - {4'd0, wire_time};
      lane_close[b]     <= read_close[b];
      lane_length[b]    <= length;
      lane_wire[b]      <= wire_time;
      lane_class[b]     <= read_class[b];
    end
  end

  // order of each pair of lanes, true when the lower lane goes first: a higher
  // class, or the same class and a close that is not later
  function automatic logic goes_first(input logic lower_class, input logic upper_class,
                                      input logic [15:0] lower_close, input logic [15:0] upper_close);
    if (lower_class != upper_class) begin
      return lower_class;
    end
    return $signed(upper_close - lower_close) >= 0;
  endfunction

  logic [5:0] close_order;

  always_ff @(posedge core_clk) begin
    close_order[0] <= goes_first(read_class[0], read_class[1], read_close[0], read_close[1]);
    close_order[1] <= goes_first(read_class[0], read_class[2], read_close[0], read_close[2]);
    close_order[2] <= goes_first(read_class[0], read_class[3], read_close[0], read_close[3]);
    close_order[3] <= goes_first(read_class[1], read_class[2], read_close[1], read_close[2]);
    close_order[4] <= goes_first(read_class[1], read_class[3], read_close[1], read_close[3]);
    close_order[5] <= goes_first(read_class[2], read_class[3], read_close[2], read_close[3]);
    lane_row       <= scan_row;
    lane_first     <= scan_first;
  end

  // ---------------------------------------------------------------------------
  // Lane stage B: window fit, eligibility and the row's pick

  logic [BANKS-1:0] eligible;
  logic [BANKS-1:0] late;
  logic [BANKS-1:0] wins;

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    logic fits_grant;
    logic fits_start;

    assign fits_grant  = $signed(lane_latest[b] - sample_grant) >= 0;
    assign fits_start  = $signed(lane_latest[b] - sample_start) >= 0;
    logic struck;

    assign struck      = head_dropped && head_dropped_flow == {lane_row, 2'(b)};
    assign eligible[b] = lane_fit_ready[b] && fits_start && !struck;
    assign late[b]     = (lane_older_ready[b] || (lane_late_ready[b] && !fits_grant)) && !struck;
  end

  assign wins[0] = eligible[0] && (!eligible[1] || close_order[0]) && (!eligible[2] || close_order[1])
                   && (!eligible[3] || close_order[2]);
  assign wins[1] = eligible[1] && (!eligible[0] || !close_order[0]) && (!eligible[2] || close_order[3])
                   && (!eligible[3] || close_order[4]);
  assign wins[2] = eligible[2] && (!eligible[0] || !close_order[1]) && (!eligible[1] || !close_order[3])
                   && (!eligible[3] || close_order[5]);
  assign wins[3] = eligible[3] && (!eligible[0] || !close_order[2]) && (!eligible[1] || !close_order[4])
                   && (!eligible[2] || !close_order[5]);

  logic [15:0] pick_close;
  logic        pick_class;
  logic [1:0]  pick_lane;
  logic [10:0] pick_length;
  logic [11:0] pick_wire;
  logic [1:0]  late_lane;

  // Late drops take class 1 first. Each class keeps its own round-robin
  // pointer, so a class-1 drop never moves a waiting class-0 head to the back.
  // After 31 class-1 drops in a row that each passed over a late class-0 flow,
  // drop_swap turns the preference round for one drop, so that a class-0 head
  // is dropped well before its tag can wrap.
  logic [1:0][4:0]  drop_next;
  logic             drop_swap;
  logic [BANKS-1:0] late_urgent;
  logic             late_any_urgent;
  logic [BANKS-1:0] late_candidate;
  logic [BANKS-1:0] late_onward;

  assign late_urgent     = late & (lane_class ^ {BANKS{drop_swap}});
  assign late_any_urgent = late_urgent != '0;
  assign late_candidate  = late_any_urgent ? late_urgent : late;

  for (genvar b = 0; b < BANKS; b++) begin : g_onward
    assign late_onward[b] = late_candidate[b] && {lane_row, 2'(b)} >= drop_next[lane_class[b]];
  end

  always_comb begin
    pick_close  = '0;
    pick_class  = 1'b0;
    pick_lane   = '0;
    pick_length = '0;
    pick_wire   = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (wins[b]) begin
        pick_close  = pick_close | lane_close[b];
        pick_class  = pick_class | lane_class[b];
        pick_lane   = pick_lane | 2'(b);
        pick_length = pick_length | lane_length[b];
        pick_wire   = pick_wire | lane_wire[b];
      end
    end
    late_lane = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (late_candidate[b]) begin
        late_lane = 2'(b);
      end
    end
    if (late_onward != '0) begin
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (late_onward[b]) begin
          late_lane = 2'(b);
        end
      end
    end
  end

  logic        row_valid;
  logic [15:0] row_close;
  logic        row_class;
  logic [1:0]  row_lane;
  logic [10:0] row_length;
  logic [11:0] row_wire;
  logic [2:0]  row_index;
  logic        row_first;
  logic        row_late;
  logic        row_late_class;
  logic        row_late_user;
  logic [1:0]  row_late_lane;

  always_ff @(posedge core_clk) begin
    row_valid     <= wins != '0;
    row_close     <= pick_close;
    row_class     <= pick_class;
    row_lane      <= pick_lane;
    row_length    <= pick_length;
    row_wire      <= pick_wire;
    row_index     <= lane_row;
    row_first     <= lane_first;
    row_late       <= late != '0;
    row_late_class <= late_any_urgent ^ drop_swap;
    row_late_user  <= (late & ~lane_class) != '0;
    row_late_lane  <= late_lane;
  end

  // ---------------------------------------------------------------------------
  // Running earliest deadline and next late flow

  logic        best_valid;
  logic [15:0] best_close;
  logic        best_class;
  logic [2:0]  best_row;
  logic [1:0]  best_lane;
  logic [10:0] best_length;
  logic [11:0] best_wire;
  logic        drop_valid;
  logic        drop_class;
  logic        drop_user_seen;
  logic [2:0]  drop_row;
  logic [1:0]  drop_lane;
  logic [4:0]  drop_key;
  logic [4:0]  row_late_key;
  logic        row_better;
  logic        row_drops_first;
  logic        best_struck;
  logic        drop_struck;

  assign row_late_key = {row_index, row_late_lane} - drop_next[row_late_class];

  // rows come in rotated order, so a tie goes to the lower row
  assign row_better = row_valid && (row_first || !best_valid || (row_class && !best_class)
                                    || (row_class == best_class
                                        && ($signed(row_close - best_close) < 0
                                            || (row_close == best_close && row_index < best_row))));

  // preferred class first, then the nearest flow after the class's own pointer
  assign row_drops_first = row_late && (row_first || !drop_valid
                                        || (row_late_class != drop_swap && drop_class == drop_swap)
                                        || (row_late_class == drop_class && row_late_key < drop_key));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      best_valid     <= 1'b0;
      drop_valid     <= 1'b0;
      drop_user_seen <= 1'b0;
    end else begin
      if (row_first) begin
        best_valid <= row_valid;
      end else if (row_valid) begin
        best_valid <= 1'b1;
      end
      if (row_first) begin
        drop_valid <= row_late;
      end else if (row_late) begin
        drop_valid <= 1'b1;
      end
      if (row_first) begin
        drop_user_seen <= row_late_user;
      end else if (row_late_user) begin
        drop_user_seen <= 1'b1;
      end
    end

    // a head-path drop of the flow already picked
    if (row_better) begin
      best_struck <= head_dropped && head_dropped_flow == {row_index, row_lane};
    end else if (head_dropped && head_dropped_flow == {best_row, best_lane}) begin
      best_struck <= 1'b1;
    end
    if (row_drops_first) begin
      drop_struck <= head_dropped && head_dropped_flow == {row_index, row_late_lane};
    end else if (head_dropped && head_dropped_flow == {drop_row, drop_lane}) begin
      drop_struck <= 1'b1;
    end

    if (row_better) begin
      best_close  <= row_close;
      best_class  <= row_class;
      best_row    <= row_index;
      best_lane   <= row_lane;
      best_length <= row_length;
      best_wire   <= row_wire;
    end
    if (row_drops_first) begin
      drop_class <= row_late_class;
      drop_row   <= row_index;
      drop_lane  <= row_late_lane;
      drop_key   <= row_late_key;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_next <= '0;
    end else if (late_commit) begin
      drop_next[drop_class] <= late_flow + 5'd1;
    end
  end

  // Class-1 drops in a row with a class-0 flow late in the same scan. The swap
  // changes only at a drop, which cancels the scan in flight, so every scan
  // that decides sees one value from its first row to its decision.
  logic [4:0] drop_streak;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_streak <= '0;
      drop_swap   <= 1'b0;
    end else if (late_commit) begin
      if (drop_class && drop_user_seen) begin
        drop_streak <= drop_streak + 5'd1;
        drop_swap   <= drop_streak == 5'd30;
      end else begin
        drop_streak <= '0;
        drop_swap   <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision in cycle m+2
  //
  // The scan's own values are copied once its last row is in, because the
  // next scan reloads them. The readiness of the command port and the event
  // queue, hold in cycle m and a host credit write in m or m+1 are folded in
  // one cycle ahead. A late drop needs none of the grant's own terms: the wire,
  // and tx_port_reset and a credit write, which must stop a grant up to its own
  // cycle m+2 and so enter it unregistered.

  logic [15:0] decision_mask;
  logic [15:0] decision_start;
  logic [15:0] decision_start_short;
  logic [1:0]  decision_early;
  logic        decision_gate;
  logic        decision_hold;
  logic        decision_reset;
  logic        decision_cancel;
  logic        decision_open;
  logic        grant_open;
  logic        host_write_delayed;
  logic        cmd_idle;
  logic        event_room;

  always_ff @(posedge core_clk) begin
    if (scan_first) begin
      decision_mask   <= sample_mask;
      decision_start  <= sample_start;
      decision_early  <= sample_early;
      decision_gate   <= sample_gate;
      decision_hold   <= sample_hold;
      decision_reset  <= sample_reset;
      decision_cancel <= cancel_done;
    end
    decision_start_short <= decision_start + GAP - 16'd1;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      decision_open      <= 1'b0;
      grant_open         <= 1'b0;
      host_write_delayed <= 1'b0;
    end else begin
      decision_open      <= step == 3'd1 && !decision_cancel && !decision_hold && !hold_delayed
                            && !host_write && !host_write_delayed && cmd_idle && !cmd_held && event_room;
      grant_open         <= decision_gate && !decision_reset && !reset_delayed;
      host_write_delayed <= host_write;
    end
  end

  assign grant_commit = decision_open && grant_open && best_valid && !best_struck && !hold_delayed
                        && !reset_delayed && !tx_port_reset && !host_write;

  // the flow that may be granted in this cycle, from registers only
  assign grant_near      = step == 3'd2 && best_valid && !best_struck;
  assign grant_near_flow = {best_row, best_lane};
  assign late_commit  = decision_open && drop_valid && !drop_struck;
  assign grant_flow   = {best_row, best_lane};
  assign grant_length = best_length;
  assign late_flow    = {drop_row, drop_lane};

  // wire_free never falls behind now, so its signed compares stay valid
  logic free_behind;

  assign free_behind = $signed(wire_free - now) < 0;

  // A byte takes three quarters of a cycle, so the wire's end is kept in quarter
  // cycles: wire_free rounded up and the quarters early by which the exact end
  // comes before it. Booking whole cycles a frame would let a backlog fall behind
  // the MAC by up to a byte a frame. The frame's spare quarters and the start's
  // early ones can make a whole cycle, which the booking then gives back, so the
  // carry into the sum is the whole cycle not given back.
  logic [2:0] wire_spare;

  assign wire_spare = {1'b0, best_length[1:0]} + {1'b0, decision_early};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wire_free  <= '0;
      wire_early <= '0;
    end else if (grant_commit) begin
      wire_free  <= decision_start_short + {4'd0, best_wire} + {15'd0, !wire_spare[2]};
      wire_early <= wire_spare[1:0];
    end else if (reset_delayed || free_behind) begin
      wire_free  <= now;
      wire_early <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Late test on the head path
  //
  // A head frame is tested for lateness as soon as the queue manager reports
  // it, and a late one is dropped from here without waiting for a scan, so a
  // run of late frames in one flow costs only the queue manager's turn-around
  // for each. The entries read are up to two cycles old, which is safe because
  // a newer entry only makes a frame later. These drops keep out of steps 0
  // to 2, where the decision for m can still name the same flow. The scan in
  // flight goes on without the dropped flow.

  // Kept in LUT RAM. Left alone, yosys takes the head registers in as the read
  // address of a block RAM, whose clock-to-output delay the test cannot afford.
  (* ram_style = "distributed" *)
  logic [23:0] probe_entry_mem [2*FLOWS];
  logic [23:0] probe_entry;
  logic        probe_entry_valid;
  logic [7:0]  probe_step;

  always_ff @(posedge core_clk) begin
    if (new_entry_write) begin
      probe_entry_mem[{new_entry_flow, new_entry_tag[0]}] <= {new_entry_tag, new_entry_close};
    end
  end

  assign probe_entry       = probe_entry_mem[{new_head_flow, new_head_tag[0]}];
  assign probe_entry_valid = entry_valid[{new_head_flow, new_head_tag[0]}];
  assign probe_step        = new_head_tag - probe_entry[23:16];

  logic        probe_valid;
  logic [4:0]  probe_flow;
  logic        probe_older;
  logic        probe_match;
  logic [15:0] probe_margin;
  logic [11:0] probe_head_wire;
  logic [11:0] probe_group_wire;
  logic [9:0]  probe_count;
  logic [15:0] grant_now;
  logic        probe_late;
  logic        probe_group_late;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      probe_valid <= 1'b0;
      grant_now   <= 16'(GRANT_LATENCY);
    end else begin
      probe_valid <= new_head_valid && new_head_present;
      grant_now   <= now + 16'(GRANT_LATENCY + 1);
    end
    probe_flow   <= new_head_flow;
    probe_older  <= probe_entry_valid && !new_entry_clear && (probe_step[7] || probe_step > TAG_AHEAD_LIMIT);
    probe_match  <= probe_entry_valid && !new_entry_clear && probe_step == 8'd0;
    probe_count  <= new_group_count;
    probe_head_wire  <= new_head_wire;
    probe_group_wire <= new_group_wire;
  end

  // grant_now is always now + GRANT_LATENCY and now counts every cycle, so next
  // cycle's grant_now is this one's plus one, and the entry minus it is the entry
  // plus the inverted grant_now. The head and the group then share that margin.
  always_ff @(posedge core_clk) begin
    probe_margin <= probe_entry[15:0] + ~grant_now;
  end

  // late with now = h+1 for a head that arrived in h. Every frame of the group
  // shares the head's tag and is no shorter than its shortest length.
  assign probe_late       = probe_valid && (probe_older
                                            || (probe_match && $signed(probe_margin - {4'd0, probe_head_wire}) < 0));
  assign probe_group_late = probe_older || (probe_match && $signed(probe_margin - {4'd0, probe_group_wire}) < 0);

  // One late head waits here for its drop. A second one found meanwhile is
  // left to the scan, which keeps the flow pick off the drop path.
  logic       head_drop_valid;
  logic       head_drop_leaving;
  logic       head_drop_taking;
  logic       head_drop_group;
  logic [9:0] head_drop_amount;

  assign head_drop_leaving = head_drop_commit || (new_head_valid && new_head_flow == head_drop_flow)
                             || (grant_commit && grant_flow == head_drop_flow)
                             || (late_commit && late_flow == head_drop_flow);
  assign head_drop_taking  = probe_late && (!head_drop_valid || head_drop_leaving);

  always_ff @(posedge core_clk) begin
    if (core_rst || new_entry_clear) begin
      head_drop_valid <= 1'b0;
    end else if (head_drop_taking) begin
      head_drop_valid <= 1'b1;
    end else if (head_drop_leaving) begin
      head_drop_valid <= 1'b0;
    end
    if (head_drop_taking) begin
      head_drop_flow   <= probe_flow;
      head_drop_group  <= probe_group_late;
      head_drop_amount <= probe_group_late ? probe_count : 10'd1;
    end
  end

  assign head_drop_commit = head_drop_valid && step >= 3'd3 && cmd_idle && event_room && !hold_delayed
                            && !new_entry_clear;

  // Head group of each flow, for the scan. When the group's shortest length is
  // the head's own, a late head means a late group, and the scan drops it whole.
  (* ram_style = "distributed" *)
  logic [10:0] group_mem [FLOWS];
  logic [10:0] late_group;
  logic        late_group_whole;
  logic [9:0]  late_amount;

  always_ff @(posedge core_clk) begin
    if (new_head_valid && new_head_present) begin
      group_mem[new_head_flow] <= {new_group_whole, new_group_count};
    end
  end

  assign late_group       = group_mem[late_flow];
  assign late_group_whole = late_group[10];
  assign late_amount      = late_group_whole ? late_group[9:0] : 10'd1;

  // command port, the drop waits behind the grant of the same scan
  logic       cmd_spare;
  logic       cmd_spare_group;
  logic [4:0] cmd_spare_flow;

  assign cmd_idle = !cmd_valid && !cmd_spare;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cmd_valid      <= 1'b0;
      cmd_send       <= 1'b0;
      cmd_group      <= 1'b0;
      cmd_flow       <= '0;
      cmd_spare      <= 1'b0;
      cmd_spare_flow <= '0;
    end else if (grant_commit || drop_commit) begin
      cmd_valid       <= 1'b1;
      cmd_send        <= grant_commit;
      cmd_group       <= !grant_commit && (late_commit ? late_group_whole : head_drop_group);
      cmd_flow        <= grant_commit ? grant_flow : dropped_flow;
      cmd_spare       <= grant_commit && late_commit;
      cmd_spare_group <= late_group_whole;
      cmd_spare_flow  <= late_flow;
    end else if (cmd_valid && cmd_ready) begin
      cmd_valid <= cmd_spare;
      cmd_send  <= 1'b0;
      cmd_group <= cmd_spare && cmd_spare_group;
      cmd_flow  <= cmd_spare_flow;
      cmd_spare <= 1'b0;
    end
  end

  // counter events {late, flow, amount in the table}
  // Only a drop can count more than one frame, so its amount goes to a small
  // LUT RAM beside the queue, written at the drop's own slot, and a grant
  // counts one.
  logic [6:0]  event_entry [8];
  logic [9:0]  amount_table [0:7];
  logic [6:0]  event_head;
  logic        amount_write;
  logic [2:0]  event_read;
  logic [2:0]  event_write;
  logic [3:0]  event_count;
  logic [6:0]  event_first;
  logic [9:0]  drop_amount;
  logic        event_pop;
  logic [1:0]  event_push;

  assign drop_amount = late_commit ? late_amount : head_drop_amount;
  assign event_room  = event_count <= 4'd6;
  assign event_pop   = ev_valid && ev_ready;
  assign event_push  = {1'b0, grant_commit} + {1'b0, drop_commit};
  assign event_first  = grant_commit ? {1'b0, grant_flow, 1'b0} : {1'b1, dropped_flow, 1'b1};
  assign amount_write = drop_commit;

  always_ff @(posedge core_clk) begin
    if (amount_write)
      amount_table[grant_commit ? event_write + 3'd1 : event_write] <= drop_amount;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_read  <= '0;
      event_write <= '0;
      event_count <= '0;
    end else begin
      if (grant_commit || drop_commit) begin
        event_entry[event_write] <= event_first;
      end
      if (grant_commit && late_commit) begin
        event_entry[event_write + 3'd1] <= {1'b1, late_flow, 1'b1};
      end
      event_write <= event_write + {1'b0, event_push};
      event_read  <= event_read + {2'b0, event_pop};
      event_count <= event_count + {2'b0, event_push} - {3'b0, event_pop};
    end
  end

  assign event_head = event_entry[event_read];
  assign ev_valid   = event_count != 4'd0;
  assign ev_kind    = event_head[6] ? KIND_LATE : KIND_SENT;
  assign ev_flow    = {3'(PORT), event_head[5:1]};
  assign ev_amount  = event_head[0] ? amount_table[event_read] : 10'd1;

  // trace
  assign trace_grant            = grant_commit;
  assign trace_grant_flow       = grant_flow;
  assign trace_grant_mask_cycle = decision_mask;
  assign trace_grant_start      = decision_start;
  assign trace_grant_length     = best_length;
  // a drop from the head path carries the cycle before its own, by which its
  // head was already found late
  assign trace_late             = drop_commit;
  assign trace_late_flow        = dropped_flow;
  assign trace_late_mask_cycle  = late_commit ? decision_mask : now - 16'd1;
  assign trace_late_count       = drop_amount;

  // ---------------------------------------------------------------------------
  // Host read data

  assign read_limit  = configured[read_flow] ? limit_mem[read_flow] : 32'd0;
  assign read_credit = read_credit_bank[read_flow[1:0]];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_data <= '0;
    end else if (read_pending) begin
      read_data <= !read_hit ? 32'd0 : read_rates ? read_limit : read_class_field ? {31'd0, flow_class[read_flow]}
                 : {16'd0, read_credit};
    end
  end

endmodule
