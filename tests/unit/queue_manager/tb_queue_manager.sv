`timescale 1ns/1ps

// Unit testbench of queue_manager, fed through secded_encoder

// Coverage is off in the testbench because only RTL lines are counted, and
// because --coverage-line with fork inside a task breaks Verilator's C++.
// verilator coverage_off
module tb_queue_manager;
  import fh_pkg::*;

  localparam int PORT       = 2;
  localparam int CELLS      = 768;
  localparam int MAX_FRAMES = 16384;
  localparam int FLOWS      = 32;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;

  always #5 core_clk = ~core_clk;

  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Inputs change 1 ns after the rising edge
  task automatic next_cycle();
    @(posedge core_clk);
    #1;
  endtask

  // design under test
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_sop = 1'b0;
  logic        in_eop = 1'b0;
  logic [2:0]  in_bytes = '0;
  logic        in_good = 1'b0;
  logic        in_abort = 1'b0;
  logic [4:0]  in_flow = '0;
  logic [7:0]  in_tag = '0;

  logic        wr_valid;
  logic [71:0] wr_data;
  logic        wr_sop, wr_eop, wr_good, wr_abort;
  logic [2:0]  wr_bytes, wr_port;
  logic [4:0]  wr_flow;
  logic [7:0]  wr_tag;

  secded_encoder u_encoder (
    .core_clk (core_clk),
    .core_rst (core_rst),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_sop   (in_sop),
    .in_eop   (in_eop),
    .in_bytes (in_bytes),
    .in_good  (in_good),
    .in_abort (in_abort),
    .in_port  (3'(PORT)),
    .in_flow  (in_flow),
    .in_tag   (in_tag),
    .out_valid(wr_valid),
    .out_data (wr_data),
    .out_sop  (wr_sop),
    .out_eop  (wr_eop),
    .out_bytes(wr_bytes),
    .out_good (wr_good),
    .out_abort(wr_abort),
    .out_port (wr_port),
    .out_flow (wr_flow),
    .out_tag  (wr_tag)
  );

  logic        cmd_valid = 1'b0;
  logic        cmd_send = 1'b0;
  logic        cmd_group = 1'b0;
  logic [4:0]  cmd_flow = '0;
  logic        cmd_ready;
  logic        cmd_held;
  logic [2:0]  grant_step = '0;
  logic        grant_near;
  logic [4:0]  grant_near_flow = '0;

  // the shaper's eight-cycle decision grid, with a flow that may be granted
  always @(posedge core_clk) begin
    grant_step <= grant_step + 3'd1;
    if (grant_step == 3'd1) grant_near_flow <= 5'($urandom_range(FLOWS - 1));
  end
  assign grant_near = grant_step == 3'd2;
  logic        head_valid;
  logic [4:0]  head_flow;
  logic        head_present;
  logic [10:0] head_length;
  logic [7:0]  head_tag;
  logic [10:0] head_shortest;
  logic [9:0]  head_count;
  logic        tx_valid;
  logic [63:0] tx_data;
  logic        tx_sop, tx_eop, tx_error;
  logic [2:0]  tx_bytes;
  logic        tx_ready = 1'b0;
  logic        hold = 1'b0;
  logic        cfg_write = 1'b0;
  logic        cfg_read = 1'b0;
  logic [15:0] cfg_address = '0;
  logic [31:0] cfg_data = '0;
  logic [31:0] read_data;
  logic        ev_valid;
  logic        ev_ready = 1'b0;
  logic [2:0]  ev_kind;
  logic [7:0]  ev_flow;
  logic [9:0]  ev_amount;
  logic [3:0]  count_corrected, count_uncorrectable;

  queue_manager #(.PORT(PORT)) u_queue (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .wr_valid           (wr_valid),
    .wr_data            (wr_data),
    .wr_sop             (wr_sop),
    .wr_eop             (wr_eop),
    .wr_bytes           (wr_bytes),
    .wr_good            (wr_good),
    .wr_abort           (wr_abort),
    .wr_flow            (wr_flow),
    .wr_tag             (wr_tag),
    .cmd_valid          (cmd_valid),
    .cmd_send           (cmd_send),
    .cmd_group          (cmd_group),
    .cmd_flow           (cmd_flow),
    .cmd_ready          (cmd_ready),
    .cmd_held           (cmd_held),
    .grant_near         (grant_near),
    .grant_near_flow    (grant_near_flow),
    .head_valid         (head_valid),
    .head_flow          (head_flow),
    .head_present       (head_present),
    .head_length        (head_length),
    .head_tag           (head_tag),
    .head_shortest      (head_shortest),
    .head_count         (head_count),
    .tx_valid           (tx_valid),
    .tx_data            (tx_data),
    .tx_sop             (tx_sop),
    .tx_eop             (tx_eop),
    .tx_bytes           (tx_bytes),
    .tx_error           (tx_error),
    .tx_ready           (tx_ready),
    .tx_port_reset      (1'b0),
    .hold               (hold),
    .ecc_inject_single  (1'b0),
    .ecc_inject_double  (1'b0),
    .cfg_write          (cfg_write),
    .cfg_read           (cfg_read),
    .cfg_address        (cfg_address),
    .cfg_data           (cfg_data),
    .read_data          (read_data),
    .ev_valid           (ev_valid),
    .ev_ready           (ev_ready),
    .ev_kind            (ev_kind),
    .ev_flow            (ev_flow),
    .ev_amount          (ev_amount),
    .count_corrected    (count_corrected),
    .count_uncorrectable(count_uncorrectable)
  );

  // failures
  int    errors = 0;
  string first_failure = "";

  function automatic void fail(input string text);
    if (errors == 0)
      first_failure = $sformatf("cycle %0d: %s", cycle, text);
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // Commit slot
  always @(posedge core_clk) begin
    if (!core_rst && u_queue.commit_post && u_queue.commit_pending && !u_queue.commit_done)
      fail($sformatf("commit of flow %0d overwritten by the next frame end", u_queue.commit_flow));
  end

  // Link port collision
  // A write lands at the end of the cycle in which its register holds it, so
  // a read sampled in that cycle at the same address would see the old link.
  // Only a walker read that is then dropped may do so.
  int link_reads = 0;
  int link_dropped = 0;
  int link_met = 0;

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (u_queue.walk_accept || u_queue.refresh_issued || u_queue.link_issued) begin
        link_reads++;
        if (u_queue.link_write && u_queue.link_write_address == u_queue.link_read_address)
          fail($sformatf("link %0d read in the cycle its write lands", u_queue.link_read_address));
      end
      if (u_queue.walk_issued && !u_queue.walk_accept) begin
        link_dropped++;
        if (u_queue.link_write && u_queue.link_write_address == u_queue.link_read_address)
          link_met++;
      end
    end
  end

  // Link write port claims
  // The write port takes one link a cycle, chosen by priority; a second claim in
  // the same cycle would be lost. The store side's link must have the port to
  // itself, so a return (append onto the chain) or a patch must never be taken
  // in its cycle.
  int store_links = 0;
  int store_links_with_return = 0;

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (int'(u_queue.store_link) + int'(u_queue.first_entry) + int'(u_queue.second_entry)
          + int'(u_queue.link_patch_take) + int'(u_queue.append && u_queue.chain_valid) > 1)
        fail($sformatf("link write port claimed twice: store %0d first %0d second %0d patch %0d return %0d",
                       u_queue.store_link, u_queue.first_entry, u_queue.second_entry,
                       u_queue.link_patch_take, u_queue.append && u_queue.chain_valid));
      if (u_queue.store_link) begin
        store_links++;
        if (u_queue.append_request && u_queue.chain_valid)
          store_links_with_return++;
      end
    end
  end

  // Group table collision
  // A record read in the cycle its write lands is the old one, which is only
  // allowed where the apply stage then ignores the record.
  bit group_met = 0;
  int group_reads = 0;
  int group_stale = 0;
  bit record_used;

  assign record_used = u_queue.apply_valid
                       && ((u_queue.apply_op == u_queue.OP_COMMAND && u_queue.apply_has)
                           || (u_queue.apply_op == u_queue.OP_COMMIT && u_queue.apply_has && !u_queue.apply_hold
                               && u_queue.apply_share_ok && u_queue.apply_groups >= 10'd2)
                           || (u_queue.apply_op == u_queue.OP_REFRESH && !u_queue.refresh_carry));

  always @(posedge core_clk) begin
    if (!core_rst && u_queue.apply_valid) begin
      group_reads++;
      if (group_met && record_used)
        fail($sformatf("group record %0d used after a read in the cycle its write landed",
                       u_queue.write_record_address));
      if (group_met && !record_used)
        group_stale++;
    end
    group_met <= !core_rst && u_queue.stage_record_write
                 && u_queue.write_record_address == u_queue.group_read_address;
  end

  // frames
  int     frame_count = 0;
  int     frame_flow [MAX_FRAMES];
  int     frame_tag [MAX_FRAMES];
  int     frame_length [MAX_FRAMES];
  bit     frame_good [MAX_FRAMES];
  bit     frame_abort [MAX_FRAMES];
  longint frame_end [MAX_FRAMES];

  function automatic logic [63:0] word_of(input int id, input int index);
    logic [31:0] mix;
    mix = 32'(id) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA6B;
    return {16'(id), 16'(index), mix};
  endfunction

  function automatic int cells_of(input int length);
    return (length + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  function automatic int new_frame(input int flow, input int tag, input int length,
                                   input bit good = 1'b1, input bit abort = 1'b0);
    int id;
    id = frame_count++;
    if (id >= MAX_FRAMES)
      $fatal(1, "frame table full");
    frame_flow[id]   = flow;
    frame_tag[id]    = tag & 255;
    frame_length[id] = length;
    frame_good[id]   = good;
    frame_abort[id]  = abort;
    return id;
  endfunction

  // reference state
  int     queue [FLOWS][$];
  int     tx_expect [$];
  longint expect_count [8][FLOWS];
  longint seen_count [8][FLOWS];
  int     budget [FLOWS];
  int     share [FLOWS];
  bit     cells_exact = 1'b0;
  int     committed = 0;

  function automatic int queued_bytes(input int flow);
    int total = 0;
    for (int index = 0; index < queue[flow].size(); index++)
      total += frame_length[queue[flow][index]];
    return total;
  endfunction

  function automatic int cells_in_use();
    int total = 0;
    for (int flow = 0; flow < FLOWS; flow++)
      for (int index = 0; index < queue[flow].size(); index++)
        total += cells_of(frame_length[queue[flow][index]]);
    for (int index = 0; index < tx_expect.size(); index++)
      total += cells_of(frame_length[tx_expect[index]]);
    return total;
  endfunction

  // Verdict at the last word, in the order of the specification. A frame
  // that ran out of cells in mid-frame is counted as early_cells, since it
  // was dropped before its end was seen.
  bit frame_saw_hold = 1'b0;

  function automatic void decide(input int id);
    int flow = frame_flow[id];
    int length = frame_length[id];
    frame_end[id] = cycle;
    if (frame_abort[id])
      return;
    if (frame_saw_hold) begin
      expect_count[KIND_FLUSH][flow]++;
      return;
    end
    if (cells_exact && CELLS - cells_in_use() < cells_of(length)) begin
      expect_count[KIND_EARLY_CELLS][flow]++;
      return;
    end
    if (!frame_good[id])
      expect_count[KIND_CRC][flow]++;
    else if (length > budget[flow])
      expect_count[KIND_OVER_BUDGET][flow]++;
    else if (queued_bytes(flow) + length > share[flow])
      expect_count[KIND_EARLY_SHARE][flow]++;
    else begin
      queue[flow].push_back(id);
      committed++;
    end
  endfunction

  // write side
  task automatic write_frame(input int id, input int gap = 1);
    int words = (frame_length[id] + 7) / 8;
    frame_saw_hold = hold;
    for (int index = 0; index < words; index++) begin
      in_valid = 1'b1;
      in_data  = word_of(id, index);
      in_sop   = index == 0;
      in_eop   = index == words - 1;
      in_bytes = in_eop ? 3'(frame_length[id] % 8) : 3'd0;
      in_good  = in_eop ? frame_good[id] : 1'b0;
      in_abort = in_eop ? frame_abort[id] : 1'b0;
      in_flow  = 5'(frame_flow[id]);
      in_tag   = 8'(frame_tag[id]);
      frame_saw_hold |= hold;
      if (in_eop)
        decide(id);
      next_cycle();
    end
    in_valid = 1'b0;
    in_sop   = 1'b0;
    in_eop   = 1'b0;
    repeat (gap) next_cycle();
  endtask

  // configuration bus
  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    cfg_write   = 1'b1;
    cfg_address = address;
    cfg_data    = data;
    next_cycle();
    cfg_write = 1'b0;
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data);
    cfg_read    = 1'b1;
    cfg_address = address;
    next_cycle();
    cfg_read = 1'b0;
    next_cycle();
    data = read_data;
    next_cycle();
    if (read_data !== data)
      fail($sformatf("read of %h not held: %h then %h", address, data, read_data));
  endtask

  function automatic logic [15:0] flow_address(input int flow, input logic [2:0] field);
    return ADDR_FLOW_CONFIG + 16'(8 * (FLOWS * PORT + flow)) + 16'(field);
  endfunction

  task automatic set_limits(input int flow, input int burst, input int flow_share);
    budget[flow] = burst;
    share[flow]  = flow_share;
    host_write(flow_address(flow, FIELD_CREDIT), {16'(burst), 16'd100});
    host_write(flow_address(flow, FIELD_SHARE), {16'd0, 16'(flow_share)});
  endtask

  // shaper side
  bit view_present [FLOWS];
  int view_length [FLOWS];
  int view_tag [FLOWS];
  int view_shortest [FLOWS];
  int view_count [FLOWS];
  bit busy [FLOWS];
  bit shaper_auto = 1'b0;
  int send_percent = 100;
  int group_percent = 0;
  int command_percent = 40;
  bit directed = 1'b0;
  int directed_flow = 0;
  bit directed_send = 1'b1;
  bit directed_group = 1'b0;
  int accepted = 0;
  int group_drops = 0;
  int group_frames = 0;
  int largest_group = 0;

  // head report after a command on a flow with more frames
  longint refresh_from [FLOWS];
  int     refresh_count = 0;
  longint refresh_fastest = 0;
  longint refresh_slowest = 0;
  int     refresh_histogram [64];

  always @(posedge core_clk) begin
    int id;
    int flow;
    int choice;

    if (!core_rst && head_valid) begin
      flow = head_flow;
      if (head_present) begin
        if (queue[flow].size() == 0)
          fail($sformatf("head update for flow %0d shows length %0d tag %0d, reference queue empty",
                         flow, head_length, head_tag));
        else if (frame_length[queue[flow][0]] != head_length || frame_tag[queue[flow][0]] != head_tag)
          fail($sformatf("head update for flow %0d shows length %0d tag %0d, reference head is frame %0d length %0d tag %0d",
                         flow, head_length, head_tag, queue[flow][0],
                         frame_length[queue[flow][0]], frame_tag[queue[flow][0]]));
        // every frame of the head group has the head's tag and at least its
        // shortest length
        if (head_count == 0 || int'(head_count) > queue[flow].size())
          fail($sformatf("head update for flow %0d gives a group of %0d frames, reference holds %0d", flow,
                         head_count, queue[flow].size()));
        else
          for (int k = 0; k < int'(head_count); k++)
            if (frame_tag[queue[flow][k]] != head_tag || frame_length[queue[flow][k]] < head_shortest)
              fail($sformatf("head group of flow %0d (tag %0d, shortest %0d, %0d frames): frame %0d has tag %0d length %0d",
                             flow, head_tag, head_shortest, head_count, queue[flow][k],
                             frame_tag[queue[flow][k]], frame_length[queue[flow][k]]));
      end else if (queue[flow].size() != 0 && cycle - frame_end[queue[flow][0]] > 64) begin
        fail($sformatf("head update for flow %0d shows no frame, reference head is frame %0d ended at cycle %0d",
                       flow, queue[flow][0], frame_end[queue[flow][0]]));
      end
      if (refresh_from[flow] >= 0) begin
        if (refresh_count == 0 || cycle - refresh_from[flow] < refresh_fastest)
          refresh_fastest = cycle - refresh_from[flow];
        if (cycle - refresh_from[flow] > refresh_slowest)
          refresh_slowest = cycle - refresh_from[flow];
        refresh_count++;
        refresh_histogram[cycle - refresh_from[flow] < 63 ? cycle - refresh_from[flow] : 63]++;
        refresh_from[flow] = -1;
      end
      view_present[flow] = head_present;
      view_length[flow]  = head_length;
      view_tag[flow]     = head_tag;
      view_shortest[flow] = head_shortest;
      view_count[flow]   = head_count;
      busy[flow]         = 1'b0;
    end

    if (cmd_valid && cmd_ready) begin
      flow = cmd_flow;
      accepted++;
      if (queue[flow].size() == 0) begin
        fail($sformatf("command on flow %0d taken with an empty reference queue", flow));
      end else begin
        id = queue[flow][0];
        if (frame_length[id] != view_length[flow] || frame_tag[id] != view_tag[flow])
          fail($sformatf("command on flow %0d: shaper saw length %0d tag %0d, reference head is frame %0d",
                         flow, view_length[flow], view_tag[flow], id));
        if (cmd_group && !cmd_send) begin
          group_drops++;
          group_frames += view_count[flow];
          if (view_count[flow] > largest_group)
            largest_group = view_count[flow];
          for (int k = 0; k < view_count[flow] && queue[flow].size() > 0; k++)
            void'(queue[flow].pop_front());
        end else begin
          void'(queue[flow].pop_front());
          if (cmd_send)
            tx_expect.push_back(id);
        end
        refresh_from[flow] = (queue[flow].size() > 0 && !hold) ? cycle : -1;
      end
      busy[flow] = 1'b1;
      cmd_valid <= 1'b0;
      cmd_group <= 1'b0;
    end else if (!cmd_valid && !hold && !core_rst) begin
      if (directed) begin
        cmd_valid <= 1'b1;
        cmd_flow  <= 5'(directed_flow);
        cmd_send  <= directed_send;
        cmd_group <= directed_group;
        directed  = 1'b0;
      end else if (shaper_auto && $urandom_range(99) < command_percent) begin
        choice = $urandom_range(FLOWS - 1);
        for (int step = 0; step < FLOWS; step++) begin
          flow = (choice + step) % FLOWS;
          if (view_present[flow] && !busy[flow]) begin
            cmd_valid <= 1'b1;
            cmd_flow  <= 5'(flow);
            cmd_send  <= $urandom_range(99) < send_percent;
            cmd_group <= $urandom_range(99) < group_percent;
            break;
          end
        end
      end
    end
  end

  task automatic command(input int flow, input bit send, input bit group = 1'b0);
    int previous = accepted;
    directed_flow  = flow;
    directed_send  = send;
    directed_group = group;
    directed       = 1'b1;
    while (accepted == previous)
      next_cycle();
  endtask

  task automatic wait_head(input int flow, input int limit = 4000);
    int waited = 0;
    while ((busy[flow] || !view_present[flow]) && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (busy[flow] || !view_present[flow])
      fail($sformatf("no head reported for flow %0d within %0d cycles", flow, limit));
  endtask

  task automatic expect_head(input int flow, input int tag, input int count, input int shortest, input int length,
                             input string what);
    if (!view_present[flow] || view_tag[flow] != tag || view_count[flow] != count || view_shortest[flow] != shortest
        || view_length[flow] != length)
      fail($sformatf("%s: flow %0d reports tag %0d, %0d frames, shortest %0d, length %0d, expected %0d, %0d, %0d, %0d",
                     what, flow, view_tag[flow], view_count[flow], view_shortest[flow], view_length[flow], tag, count,
                     shortest, length));
  endtask

  // transmit side
  int  ready_percent = 80;
  int  stall_cycles = 0;
  int  tx_word = 0;
  int  tx_id = -1;
  int  tx_frames = 0;

  always @(posedge core_clk) begin
    int length;
    int valid_bytes;
    logic [63:0] expected;
    logic [63:0] mask;

    if (!core_rst && tx_valid && tx_ready) begin
      if (tx_sop) begin
        if (tx_id >= 0)
          fail($sformatf("frame %0d on tx ended without an end word", tx_id));
        if (tx_expect.size() == 0) begin
          fail("frame on tx that no command sent");
          tx_id = -2;
        end else begin
          tx_id = tx_expect[0];
        end
        tx_word = 0;
      end else if (tx_id == -1) begin
        fail("word on tx outside a frame");
      end
      if (tx_id >= 0) begin
        length = frame_length[tx_id];
        expected = word_of(tx_id, tx_word);
        mask = '1;
        if (tx_eop) begin
          valid_bytes = tx_bytes == 3'd0 ? 8 : int'(tx_bytes);
          mask = valid_bytes == 8 ? '1 : (64'd1 << (8 * valid_bytes)) - 1;
          if (8 * tx_word + valid_bytes != length)
            fail($sformatf("frame %0d left tx with %0d bytes, expected %0d", tx_id,
                           8 * tx_word + valid_bytes, length));
        end else if (8 * (tx_word + 1) >= length) begin
          fail($sformatf("frame %0d has no end word at byte %0d", tx_id, 8 * (tx_word + 1)));
        end
        if ((tx_data & mask) !== (expected & mask))
          fail($sformatf("frame %0d word %0d on tx is %h, expected %h", tx_id, tx_word, tx_data, expected));
        if (tx_error)
          fail($sformatf("frame %0d word %0d flagged uncorrectable", tx_id, tx_word));
      end
      tx_word++;
      if (tx_eop) begin
        if (tx_id >= 0) begin
          void'(tx_expect.pop_front());
          tx_frames++;
        end
        tx_id = -1;
      end
    end

    if (stall_cycles > 0) begin
      stall_cycles--;
      tx_ready <= 1'b0;
    end else begin
      tx_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // counter events
  int event_percent = 80;
  int events_seen = 0;

  always @(posedge core_clk) begin
    if (!core_rst && ev_valid && ev_ready) begin
      events_seen++;
      if (ev_flow[7:5] != 3'(PORT))
        fail($sformatf("event for global flow %0d, not of port %0d", ev_flow, PORT));
      seen_count[ev_kind][ev_flow[4:0]] += ev_amount;
    end
    ev_ready <= $urandom_range(99) < event_percent;
  end

  // checks at rest
  task automatic drain(input int limit = 200000);
    int waited = 0;
    bit empty;
    shaper_auto = 1'b1;
    send_percent = 100;
    do begin
      next_cycle();
      waited++;
      empty = tx_expect.size() == 0;
      for (int flow = 0; flow < FLOWS; flow++)
        if (queue[flow].size() != 0 || busy[flow])
          empty = 1'b0;
    end while (!empty && waited < limit);
    shaper_auto = 1'b0;
    if (!empty)
      fail($sformatf("queues not drained after %0d cycles", limit));
  endtask

  function automatic void print_totals(input string where);
    longint total [8];
    for (int kind = 0; kind < 8; kind++) begin
      total[kind] = 0;
      for (int flow = 0; flow < FLOWS; flow++)
        total[kind] += expect_count[kind][flow];
    end
    $display("%s: %0d frames written, %0d committed, %0d sent, expected counts by kind %p",
             where, frame_count, committed, tx_frames, total);
  endfunction

  task automatic settle(input string where);
    logic [31:0] value;
    int frames;
    int bytes;

    repeat (1500) next_cycle();
    print_totals(where);
    if (tx_expect.size() != 0)
      fail($sformatf("%s: %0d sent frames never left tx, first is frame %0d", where, tx_expect.size(),
                     tx_expect[0]));
    for (int kind = 0; kind < 8; kind++)
      for (int flow = 0; flow < FLOWS; flow++)
        if (seen_count[kind][flow] != expect_count[kind][flow])
          fail($sformatf("%s: flow %0d counter kind %0d is %0d, expected %0d", where, flow, kind,
                         seen_count[kind][flow], expect_count[kind][flow]));
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (view_present[flow] != (queue[flow].size() != 0))
        fail($sformatf("%s: flow %0d head present %0d, reference holds %0d frames", where, flow,
                       view_present[flow], queue[flow].size()));
      else if (view_present[flow] && (view_length[flow] != frame_length[queue[flow][0]]
                                      || view_tag[flow] != frame_tag[queue[flow][0]]))
        fail($sformatf("%s: flow %0d head is length %0d tag %0d, reference frame %0d", where, flow,
                       view_length[flow], view_tag[flow], queue[flow][0]));
      host_read(flow_address(flow, FIELD_QUEUE), value);
      frames = queue[flow].size();
      bytes = queued_bytes(flow);
      if (value[9:0] != 10'(frames) || value[30:16] != 15'(bytes) || value[15:10] != 0 || value[31])
        fail($sformatf("%s: QUEUE of flow %0d reads %h, expected %0d frames and %0d bytes", where, flow,
                       value, frames, bytes));
    end
  endtask

  // Fill an empty buffer exactly, then show that the next frame finds no cell
  task automatic fill_buffer(input int length, input int expected_frames, input int gap);
    int id;
    int previous;
    cells_exact = 1'b1;
    previous = committed;
    for (int index = 0; index < expected_frames + 1; index++) begin
      id = new_frame(index % 16, index, length);
      write_frame(id, gap);
    end
    repeat (200) next_cycle();
    if (committed - previous != expected_frames)
      fail($sformatf("reference committed %0d frames of %0d bytes, expected %0d", committed - previous,
                     length, expected_frames));
    settle($sformatf("buffer full of %0d-byte frames", length));
  endtask

  // Commit a frame of one flow from 'offset' cycles before to after the send or drop
  // of the flow's only frame.
  task automatic race(input int offset, input bit send);
    int first;
    int second;
    int words;
    int flow = 5;
    longint start;

    first  = new_frame(flow, 2 * (offset + 40), 64 + offset + 40);
    second = new_frame(flow, 2 * (offset + 40) + 1, 200 + offset + 40);
    write_frame(first, 1);
    wait_head(flow);

    words = (frame_length[second] + 7) / 8;
    start = cycle + words + 40;
    fork
      begin
        while (cycle < start + offset - words + 1)
          next_cycle();
        write_frame(second, 1);
      end
      begin
        while (cycle < start)
          next_cycle();
        command(flow, send);
      end
    join

    wait_head(flow);
    command(flow, 1'b1);
    repeat (300) next_cycle();
  endtask

  initial begin
    int waiting;
    int seed;
    int id;
    int flow;
    int length;
    int ordered_run[8] = '{100, 200, 200, 250, 120, 300, 90, 400};
    logic [31:0] value;

    if (!$value$plusargs("seed=%d", seed))
      seed = 7;
    void'($urandom(seed));

    for (int kind = 0; kind < 8; kind++)
      for (int index = 0; index < FLOWS; index++) begin
        expect_count[kind][index] = 0;
        seen_count[kind][index]   = 0;
      end
    for (int index = 0; index < FLOWS; index++) begin
      refresh_from[index] = -1;
      view_present[index] = 1'b0;
      busy[index]         = 1'b0;
      budget[index]       = 0;
      share[index]        = 0;
    end

    repeat (5) next_cycle();
    core_rst = 1'b0;
    repeat (5) next_cycle();

    // Limits are zero until written
    id = new_frame(0, 1, 64);
    write_frame(id, 3);
    settle("before any limit is written");

    for (int index = 0; index < FLOWS; index++)
      set_limits(index, MAX_FRAME_BYTES, 16'hFFFF);
    host_read(flow_address(9, FIELD_SHARE), value);
    if (value !== 32'h0000_FFFF)
      fail($sformatf("SHARE of flow 9 reads %h after writing 0000ffff", value));
    host_read(16'h1005, value);
    if (value !== 32'd0)
      fail($sformatf("QUEUE of another port's flow reads %h, not zero", value));

    // Full buffer of 65-byte frames, then the same after one frame leaves
    fill_buffer(65, 256, 0);
    command(3, 1'b1);
    repeat (400) next_cycle();
    id = new_frame(4, 9, 200);
    write_frame(id, 1);
    repeat (400) next_cycle();
    id = new_frame(4, 10, 65);
    write_frame(id, 1);
    id = new_frame(4, 11, 64);
    write_frame(id, 1);
    settle("cells taken by a frame cut in mid-frame");
    drain();
    cells_exact = 1'b0;
    settle("buffer drained");

    // Drop order at the frame end
    set_limits(20, 200, 300);
    write_frame(new_frame(20, 3, 200, 1'b1), 1);
    write_frame(new_frame(20, 1, 250, 1'b0), 1);
    write_frame(new_frame(20, 2, 250, 1'b1), 1);
    write_frame(new_frame(20, 4, 100, 1'b1), 1);
    write_frame(new_frame(20, 5, 100, 1'b1), 1);
    write_frame(new_frame(20, 6, 180, 1'b0, 1'b1), 1);
    write_frame(new_frame(20, 7, 180, 1'b1, 1'b1), 1);
    write_frame(new_frame(20, 8, 100, 1'b0), 1);
    settle("drop order");
    command(20, 1'b1);
    repeat (200) next_cycle();
    write_frame(new_frame(20, 9, 200, 1'b1), 1);
    write_frame(new_frame(20, 10, 64, 1'b1), 1);
    settle("share freed by a send");
    drain();
    set_limits(20, MAX_FRAME_BYTES, 16'hFFFF);

    // Commit against send and drop of the only frame
    for (int offset = -16; offset <= 16; offset++) begin
      race(offset, 1'b1);
      race(offset, 1'b0);
    end
    settle("commit against send and drop");

    // Groups of one tag kept in order of length. Behind the head frame, 200,
    // 200 and 250 bytes form an ordered group, and the fall to 120 opens an
    // unordered group that takes 300, 90 and 400 whatever their lengths.
    set_limits(24, MAX_FRAME_BYTES, 16'hFFFF);
    foreach (ordered_run[k])
      write_frame(new_frame(24, 7, ordered_run[k]), 1);
    repeat (100) next_cycle();
    expect_head(24, 7, 1, 100, 100, "head group alone");
    command(24, 1'b1);
    wait_head(24);
    expect_head(24, 7, 3, 200, 200, "ordered group");
    command(24, 1'b0);
    wait_head(24);
    expect_head(24, 7, 2, 200, 200, "ordered group after a single drop");
    command(24, 1'b1);
    wait_head(24);
    expect_head(24, 7, 1, 250, 250, "ordered group after a send");
    command(24, 1'b0, 1'b1);
    wait_head(24);
    expect_head(24, 7, 4, 90, 120, "unordered group");
    command(24, 1'b1);
    wait_head(24);
    expect_head(24, 7, 3, 90, 300, "unordered group after a send");
    command(24, 1'b0);
    wait_head(24);
    expect_head(24, 7, 2, 90, 90, "unordered group after a single drop");

    // The unordered group keeps the 90-byte shortest after that frame is sent
    command(24, 1'b1);
    wait_head(24);
    expect_head(24, 7, 1, 90, 400, "unordered group after its shortest frame");

    // The unordered head group is not joined. Later frames of its tag open an
    // ordered group (50, 60) and, at the fall to 55, another unordered one.
    write_frame(new_frame(24, 7, 50), 1);
    write_frame(new_frame(24, 7, 60), 1);
    write_frame(new_frame(24, 7, 55), 1);
    write_frame(new_frame(24, 8, 64), 1);
    repeat (100) next_cycle();
    expect_head(24, 7, 1, 90, 400, "head group after commits of its tag");
    command(24, 1'b1);
    wait_head(24);
    expect_head(24, 7, 2, 50, 50, "ordered group behind an unordered head");
    command(24, 1'b0, 1'b1);
    wait_head(24);
    expect_head(24, 7, 1, 55, 55, "unordered group of one frame");
    command(24, 1'b0, 1'b1);
    wait_head(24);
    expect_head(24, 8, 1, 64, 64, "group of the next tag");
    command(24, 1'b0, 1'b1);
    repeat (100) next_cycle();
    settle("groups of one tag");

    // Runs of one tag on four flows, with group drops and a slow shaper so
    // that groups grow behind the heads
    for (int index = 0; index < FLOWS; index++)
      set_limits(index, MAX_FRAME_BYTES, 16'hFFFF);
    group_drops     = 0;
    largest_group   = 0;
    shaper_auto     = 1'b1;
    send_percent    = 50;
    group_percent   = 60;
    command_percent = 4;
    for (int index = 0; index < 1500; index++) begin
      flow = $urandom_range(3);
      length = $urandom_range(300, 64);
      id = new_frame(flow, index / 60 + ($urandom_range(99) < 10 ? 1 : 0), length);
      while (cells_in_use() + cells_of(length) > CELLS - 160)
        next_cycle();
      write_frame(id, $urandom_range(99) < 50 ? 0 : $urandom_range(3));
    end
    command_percent = 40;
    drain();
    group_percent = 0;
    settle("runs of one tag with group drops");
    $display("queue_manager: %0d group drops took %0d frames, the largest %0d", group_drops, group_frames,
             largest_group);
    if (largest_group < 3)
      fail("no group of three or more frames was dropped, so whole groups are not exercised");

    // Random traffic with stalls
    for (int index = 0; index < FLOWS; index++)
      set_limits(index, $urandom_range(MAX_FRAME_BYTES, 64), 16'hFFFF);
    shaper_auto  = 1'b1;
    send_percent = 85;
    for (int index = 0; index < 1500; index++) begin
      flow = $urandom_range(FLOWS - 1);
      length = $urandom_range(99) < 30 ? $urandom_range(80, 64) : $urandom_range(MAX_FRAME_BYTES, 64);
      id = new_frame(flow, $urandom_range(255), length, $urandom_range(99) >= 5, $urandom_range(99) < 3);
      while (cells_in_use() + cells_of(length) > CELLS - 160)
        next_cycle();
      if (index % 300 == 150)
        stall_cycles = 400;
      write_frame(id, $urandom_range(99) < 30 ? 0 : $urandom_range(4));
    end
    drain();
    settle("random traffic");

    // Buffer held within three cells of full while short frames are stored
    // and sent, so the walker keeps reaching the tail of the returned cells
    // and now and then reads its link in the cycle an append writes it
    for (int index = 0; index < FLOWS; index++)
      set_limits(index, MAX_FRAME_BYTES, 16'hFFFF);
    for (int index = 0; cells_in_use() + 3 <= CELLS - 3; index++)
      write_frame(new_frame(index % FLOWS, index, $urandom_range(96, 64)), 0);
    ready_percent = 100;
    shaper_auto   = 1'b1;
    send_percent  = 100;
    for (int index = 0; index < 1200; index++) begin
      length = $urandom_range(99) < 50 ? 64 : $urandom_range(96, 65);
      id = new_frame(index % FLOWS, index, length);
      while (cells_in_use() + cells_of(length) > CELLS - 3)
        next_cycle();
      write_frame(id, $urandom_range(1));
    end
    drain();
    ready_percent = 80;
    settle("buffer held near full");
    if (link_met == 0)
      fail("no walker read met the write of its link, so that case is not exercised");

    // Flush under hold, with a send in progress and a frame being stored
    for (int index = 0; index < FLOWS; index++)
      set_limits(index, MAX_FRAME_BYTES, 16'hFFFF);
    for (int index = 0; index < 40; index++)
      write_frame(new_frame(index % 12, index, $urandom_range(400, 64)), 1);
    write_frame(new_frame(13, 1, 1500), 1);
    repeat (50) next_cycle();
    ready_percent = 5;
    command(13, 1'b1);
    while (tx_id < 0)
      next_cycle();
    fork
      write_frame(new_frame(14, 2, 1200), 0);
      begin
        repeat (40) next_cycle();
        hold = 1'b1;
        for (int index = 0; index < FLOWS; index++) begin
          expect_count[KIND_FLUSH][index] += queue[index].size();
          queue[index].delete();
        end
      end
    join
    write_frame(new_frame(15, 3, 300), 2);
    repeat (600) next_cycle();
    hold = 1'b0;
    ready_percent = 80;
    repeat (20) next_cycle();
    settle("flush under hold");
    for (int index = 0; index < 6; index++)
      write_frame(new_frame(index, index, 64 + 50 * index), 1);
    settle("traffic after hold");
    drain();

    // A send held for the read of the previous frame when holdover starts is
    // applied before the flush, because the shaper has already counted it
    write_frame(new_frame(20, 4, 1500), 1);
    write_frame(new_frame(21, 5, 200), 1);
    write_frame(new_frame(22, 6, 100), 1);
    write_frame(new_frame(22, 7, 300), 1);
    repeat (50) next_cycle();
    ready_percent = 5;
    command(20, 1'b1);
    while (tx_id < 0)
      next_cycle();
    waiting = accepted;
    directed_flow = 21;
    directed_send = 1'b1;
    directed      = 1'b1;
    while (accepted == waiting)
      next_cycle();
    repeat (3) next_cycle();
    if (!cmd_held)
      fail("send of flow 21 applied before holdover, so the case is not exercised");
    hold = 1'b1;
    for (int index = 0; index < FLOWS; index++) begin
      expect_count[KIND_FLUSH][index] += queue[index].size();
      queue[index].delete();
    end
    repeat (6000) next_cycle();
    hold = 1'b0;
    ready_percent = 80;
    repeat (20) next_cycle();
    settle("send waiting at holdover");
    drain();

    // Every cell free again
    fill_buffer(64, CELLS / 2, 1);
    drain();
    cells_exact = 1'b0;
    settle("end");

    $display("queue_manager: %0d events taken, %0d link reads used, %0d walker reads dropped, %0d of them on a link being written",
             events_seen, link_reads, link_dropped, link_met);
    $display("queue_manager: head reported %0d to %0d cycles after %0d commands on flows with more frames",
             refresh_fastest, refresh_slowest, refresh_count);
    for (int delay = 0; delay < 64; delay++)
      if (refresh_histogram[delay] != 0)
        $display("queue_manager: head reported %0d cycles after %0d commands", delay, refresh_histogram[delay]);
    $display("queue_manager: %0d engine ops, %0d of them after a stale group record read met its write",
             group_reads, group_stale);
    $display("queue_manager: %0d store links, %0d of them while a return waited",
             store_links, store_links_with_return);
    if (link_reads == 0)
      fail("no link read seen, so the collision check did not run");
    if (store_links_with_return == 0)
      fail("no store link met a waiting return, so the write port check did not meet its case");
    if (group_reads == 0)
      fail("no engine op seen, so the group table collision check did not run");
    if (errors == 0) begin
      $display("TEST unit_queue_manager PASS");
      $finish;
    end else begin
      $display("TEST unit_queue_manager FAIL %0d errors, first at %s", errors, first_failure);
      $fatal(1);
    end
  end

  initial begin
    #50ms;
    $display("TEST unit_queue_manager FAIL time-out at cycle %0d", cycle);
    $fatal(1);
  end

endmodule
