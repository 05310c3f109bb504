// Port buffer and queue manager
//
// Words are stored in four-word cells from a free list, and each frame's
// cells are chained through a link table that also keeps its length, tag and
// last cell. At the end of a frame we either return the chain or hand the
// frame to one update engine, which owns every flow's count, bytes, head,
// tail and groups and applies commits, shaper commands, head refreshes and
// flush steps one at a time. Consecutive frames of one tag form a group whose
// record sits in the group table at the group's first cell, so that a late
// group can be unlinked in one step. A group stays ordered while its lengths
// do not fall, and the first fall opens an unordered group that takes the rest
// of the tag. A send reads the head frame's cells in order through the SECDED
// decoder and returns each cell once it is read.
module queue_manager
  import fh_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        core_clk,
  input  logic        core_rst,

  // from the distribution tree
  input  logic        wr_valid,
  input  logic [71:0] wr_data,
  input  logic        wr_sop,
  input  logic        wr_eop,
  input  logic [2:0]  wr_bytes,
  input  logic        wr_good,
  input  logic        wr_abort,
  input  logic [4:0]  wr_flow,
  input  logic [7:0]  wr_tag,

  // shaper
  input  logic        cmd_valid,
  input  logic        cmd_send,
  input  logic        cmd_group,
  input  logic [4:0]  cmd_flow,
  output logic        cmd_ready,
  output logic        cmd_held,
  input  logic        grant_near,
  input  logic [4:0]  grant_near_flow,
  output logic        head_valid,
  output logic [4:0]  head_flow,
  output logic        head_present,
  output logic [10:0] head_length,
  output logic [7:0]  head_tag,
  output logic [10:0] head_shortest,
  output logic [9:0]  head_count,

  // transmit port
  output logic        tx_valid,
  output logic [63:0] tx_data,
  output logic        tx_sop,
  output logic        tx_eop,
  output logic [2:0]  tx_bytes,
  output logic        tx_error,
  input  logic        tx_ready,
  input  logic        tx_port_reset,

  input  logic        hold,
  input  logic        ecc_inject_single,
  input  logic        ecc_inject_double,

  // configuration bus
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_data,
  output logic [31:0] read_data,

  // counter events
  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [2:0]  ev_kind,
  output logic [7:0]  ev_flow,
  output logic [9:0]  ev_amount,
  output logic [3:0]  count_corrected,
  output logic [3:0]  count_uncorrectable
);

  localparam logic [7:0] CONFIG_PAGE = 8'(ADDR_FLOW_CONFIG[15:8] + PORT);

  // Link table entry. Every cell keeps its successor in bits 9:0. The first
  // cell of a frame also keeps the frame length (20:10) and tag (28:21), and
  // the second cell keeps the frame's last cell (19:10). A frame of up to 64
  // bytes has no third cell, so its last cell is the successor of its first.
  localparam int LINK_WIDTH = 29;

  // engine operations
  localparam logic [1:0] OP_COMMAND = 2'd0;
  localparam logic [1:0] OP_COMMIT  = 2'd1;
  localparam logic [1:0] OP_REFRESH = 2'd2;
  localparam logic [1:0] OP_FLUSH   = 2'd3;

  // refresh steps
  localparam logic [1:0] STEP_NEXT       = 2'd0;
  localparam logic [1:0] STEP_DESCRIPTOR = 2'd1;
  localparam logic [1:0] STEP_LAST       = 2'd2;
  localparam logic [1:0] STEP_DONE       = 2'd3;

  // storage
  // No word or link is read in the cycle it is written, except a walker read
  // that is then dropped, so both arrays skip the read-during-write bypass
  // that yosys would otherwise add. The testbenches check this on the links.
  (* no_rw_check *) logic [71:0] buffer [0:BUFFER_WORDS-1];
  logic        buffer_write;
  logic [11:0] buffer_write_address;
  logic [71:0] buffer_write_data;
  logic [11:0] buffer_read_address;
  logic [71:0] buffer_read_data;
  logic        advance;

  always_ff @(posedge core_clk) begin
    if (buffer_write)
      buffer[buffer_write_address] <= buffer_write_data;
  end

  always_ff @(posedge core_clk) begin
    if (advance)
      buffer_read_data <= buffer[buffer_read_address];
  end

  // Both link ports are driven from registers, so a write lands a cycle after
  // it is chosen and a read takes its address a cycle after its grant. As
  // both are delayed alike, a read granted after a write was chosen sees it.
  (* no_rw_check *) logic [LINK_WIDTH-1:0] links [0:1023];
  logic                  link_write;
  logic [9:0]            link_write_address;
  logic [LINK_WIDTH-1:0] link_write_data;
  logic [9:0]            link_read_address;
  logic [LINK_WIDTH-1:0] link_read_data;

  always_ff @(posedge core_clk) begin
    if (link_write)
      links[link_write_address] <= link_write_data;
  end

  always_ff @(posedge core_clk) begin
    link_read_data <= links[link_read_address];
  end

  // free cells
  // Cells never used since reset come from a counter, so the link table
  // needs no initialization. Returned cells form a chain in the link table,
  // and a walker moves them one at a time into a four-entry spare queue,
  // from which the store side takes its cells.
  logic [9:0]      fresh_cell;
  logic            fresh_left;
  logic [3:0][9:0] spare_cells;
  logic [1:0]      spare_read;
  logic [1:0]      spare_write;
  logic [2:0]      spare_count;
  logic            spare_available;
  logic [9:0]      next_spare;

  logic            chain_valid;
  logic [9:0]      chain_head;
  logic [9:0]      chain_tail;
  logic [9:0]      chain_tail_seen;
  logic            chain_single;
  logic            chain_settled;
  logic            walk_issued;
  logic            walk_accept;
  logic            walk_pending;

  logic            allocate;
  logic            refill;
  logic [9:0]      refill_cell;
  logic            refill_room;
  logic            walk_idle;
  logic            walk_take_last;
  logic            walk_wants;
  logic            walk_grant;

  logic            append_request;
  logic            append;
  logic [9:0]      append_first;
  logic [9:0]      append_last;

  logic            link_patch_valid;
  logic [9:0]      link_patch_cell;
  logic [9:0]      link_patch_next;

  assign spare_available = spare_count != 3'd0;
  assign next_spare      = spare_cells[spare_read];
  assign refill_room     = spare_count != 3'd4;

  // The walker reads the head's link before it knows whether the head is the
  // tail, and in the next cycle keeps the read only if the head differed from
  // the tail of the read's own cycle, because the tail's link is not written
  // yet or is being written in that cycle. A kept read moves the head to the
  // spare queue, and its link goes straight back to the read port for the
  // next head. chain_single is a cycle old and is trusted only while the head
  // and tail stay put. The walker waits for a pending link patch because a
  // flushed chain can run through the patched cell.
  assign walk_idle      = chain_valid && !fresh_left && refill_room && !link_patch_valid
                          && !walk_issued && !walk_pending;
  assign walk_take_last = walk_idle && chain_settled && chain_single && !append_request;
  assign walk_wants     = (walk_idle && !(chain_settled && chain_single))
                          || (walk_pending && refill_room && !link_patch_valid);
  assign walk_accept    = walk_issued && refill_room && chain_head != chain_tail_seen;

  assign refill      = (fresh_left && refill_room) || walk_take_last || walk_accept;
  assign refill_cell = fresh_left ? fresh_cell : chain_head;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fresh_cell  <= '0;
      fresh_left  <= 1'b1;
      spare_read  <= '0;
      spare_write <= '0;
      spare_count <= '0;
    end else begin
      if (fresh_left && refill_room) begin
        fresh_cell <= fresh_cell + 10'd1;
        fresh_left <= fresh_cell != 10'(NUM_CELLS - 1);
      end
      if (refill)
        spare_write <= spare_write + 2'd1;
      if (allocate)
        spare_read <= spare_read + 2'd1;
      spare_count <= spare_count + 3'(refill) - 3'(allocate);
    end
  end

  always_ff @(posedge core_clk) begin
    if (refill)
      spare_cells[spare_write] <= refill_cell;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      chain_valid  <= 1'b0;
      walk_issued  <= 1'b0;
      walk_pending <= 1'b0;
    end else begin
      walk_issued  <= walk_grant;
      walk_pending <= walk_accept;
      if (walk_take_last)
        chain_valid <= 1'b0;
      else if (append && !chain_valid)
        chain_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (walk_pending)
      chain_head <= link_read_data[9:0];
    else if (append && !chain_valid)
      chain_head <= append_first;
    if (append)
      chain_tail <= append_last;
    chain_tail_seen <= chain_tail;
    chain_single    <= chain_head == chain_tail;
    chain_settled   <= !walk_pending && !append;
  end

  // store side
  logic        store_active;
  logic        store_keep;
  logic        store_has_cells;
  logic        store_lost_hold;
  logic        store_lost_cells;
  logic [9:0]  store_first;
  logic [9:0]  store_second;
  logic [9:0]  store_third;
  logic [9:0]  store_cell;
  logic [1:0]  store_cells;
  logic [1:0]  store_word;
  logic [10:0] store_length;
  logic [4:0]  store_flow;
  logic [7:0]  store_tag;

  logic        word_in_frame;
  logic        keeping;
  logic        needs_cell;
  logic        write_word;
  logic        lose_hold;
  logic        lose_cells;
  logic        store_link;
  logic [9:0]  word_cell;
  logic [1:0]  word_index;
  logic [3:0]  word_bytes;
  logic [10:0] length_next;
  logic [1:0]  cells_next;

  assign word_in_frame = wr_valid && (wr_sop || store_active);
  assign keeping       = wr_sop || store_keep;
  assign word_index    = wr_sop ? 2'd0 : store_word;
  assign needs_cell    = word_index == 2'd0;
  assign write_word    = word_in_frame && keeping && !hold && (!needs_cell || spare_available);
  assign lose_hold     = word_in_frame && keeping && hold;
  assign lose_cells    = word_in_frame && keeping && !hold && needs_cell && !spare_available;
  assign allocate      = write_word && needs_cell;
  assign store_link    = allocate && !wr_sop;
  assign word_cell     = needs_cell ? next_spare : store_cell;
  assign word_bytes    = (wr_eop && wr_bytes != 3'd0) ? {1'b0, wr_bytes} : 4'd8;
  assign length_next   = (wr_sop ? 11'd0 : store_length) + 11'(word_bytes);
  assign cells_next    = wr_sop ? 2'd1 : (store_cells == 2'd3) ? 2'd3 : store_cells + 2'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      store_active <= 1'b0;
      store_keep   <= 1'b0;
    end else if (word_in_frame) begin
      store_active <= !wr_eop;
      store_keep   <= write_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_in_frame) begin
      store_length <= length_next;
      if (wr_sop) begin
        store_flow       <= wr_flow;
        store_tag        <= wr_tag;
        store_first      <= next_spare;
        store_has_cells  <= allocate;
        store_lost_hold  <= lose_hold;
        store_lost_cells <= lose_cells;
      end else begin
        store_lost_hold  <= store_lost_hold || lose_hold;
        store_lost_cells <= store_lost_cells || lose_cells;
      end
      if (allocate) begin
        store_cells <= cells_next;
        if (cells_next == 2'd2)
          store_second <= next_spare;
        if (!wr_sop && store_cells == 2'd2)
          store_third <= next_spare;
      end
      if (write_word) begin
        store_cell <= word_cell;
        store_word <= word_index + 2'd1;
      end
    end
  end

  // error injection and buffer write
  logic inject_single;
  logic inject_double;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      inject_single <= 1'b0;
      inject_double <= 1'b0;
      buffer_write  <= 1'b0;
    end else begin
      inject_single <= (inject_single && !write_word) || ecc_inject_single;
      inject_double <= (inject_double && !write_word) || ecc_inject_double;
      buffer_write  <= write_word;
    end
  end

  always_ff @(posedge core_clk) begin
    buffer_write_address <= {word_cell, word_index};
    buffer_write_data    <= wr_data ^ {70'd0, inject_double, inject_single || inject_double};
  end

  // first cycle after the last word
  logic        finish_valid;
  logic        finish_has_cells;
  logic        finish_abort;
  logic        finish_good;
  logic        finish_lost_hold;
  logic        finish_lost_cells;
  logic [4:0]  finish_flow;
  logic [7:0]  finish_tag;
  logic [10:0] finish_length;
  logic [9:0]  finish_first;
  logic [9:0]  finish_second;
  logic [9:0]  finish_third;
  logic [9:0]  finish_last;

  logic        frame_end;

  assign frame_end = word_in_frame && wr_eop;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      finish_valid <= 1'b0;
    else
      finish_valid <= frame_end;
  end

  always_ff @(posedge core_clk) begin
    if (frame_end) begin
      finish_has_cells  <= wr_sop ? allocate : store_has_cells;
      finish_abort      <= wr_abort;
      finish_good       <= wr_good;
      finish_lost_hold  <= lose_hold || (!wr_sop && store_lost_hold);
      finish_lost_cells <= lose_cells || (!wr_sop && store_lost_cells);
      finish_flow       <= wr_sop ? wr_flow : store_flow;
      finish_tag        <= wr_sop ? wr_tag : store_tag;
      finish_length     <= length_next;
      finish_first      <= wr_sop ? next_spare : store_first;
      finish_second     <= (allocate && cells_next == 2'd2) ? next_spare : store_second;
      finish_third      <= (allocate && !wr_sop && store_cells == 2'd2) ? next_spare : store_third;
      finish_last       <= write_word ? word_cell : store_cell;
    end
  end

  // flow configuration
  logic [15:0] budget_table [0:31];
  logic [15:0] share_table [0:31];
  logic [15:0] share_host_table [0:31];
  logic [31:0] budget_set;
  logic [31:0] share_set;
  logic        config_hit;
  logic [4:0]  config_flow;
  logic [2:0]  config_field;

  assign config_hit   = cfg_address[15:8] == CONFIG_PAGE;
  assign config_flow  = cfg_address[7:3];
  assign config_field = cfg_address[2:0];

  always_ff @(posedge core_clk) begin
    if (cfg_write && config_hit && config_field == FIELD_CREDIT)
      budget_table[config_flow] <= cfg_data[31:16];
  end

  always_ff @(posedge core_clk) begin
    if (cfg_write && config_hit && config_field == FIELD_SHARE)
      share_table[config_flow] <= cfg_data[15:0];
  end

  always_ff @(posedge core_clk) begin
    if (cfg_write && config_hit && config_field == FIELD_SHARE)
      share_host_table[config_flow] <= cfg_data[15:0];
  end

  // The tables sit in distributed RAM, which has no reset, so a set bit per
  // flow makes an entry read as zero until the host first writes it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      budget_set <= '0;
      share_set  <= '0;
    end else if (cfg_write && config_hit) begin
      if (config_field == FIELD_CREDIT)
        budget_set[config_flow] <= 1'b1;
      if (config_field == FIELD_SHARE)
        share_set[config_flow] <= 1'b1;
    end
  end

  // checks at the frame end
  logic [15:0] frame_budget;
  logic [15:0] frame_share;
  logic        finish_candidate;
  logic        over_budget;

  // The flow's limits are read while the frame streams in, so the frame end
  // compares registers only. Every frame has at least eight words.
  always_ff @(posedge core_clk) begin
    frame_budget <= budget_set[store_flow] ? budget_table[store_flow] : 16'd0;
    frame_share  <= share_set[store_flow] ? share_table[store_flow] : 16'd0;
  end

  logic [15:0] finish_budget;
  logic [15:0] finish_share;

  always_ff @(posedge core_clk) begin
    if (frame_end) begin
      finish_budget <= frame_budget;
      finish_share  <= frame_share;
    end
  end

  assign finish_candidate = finish_has_cells && !finish_abort && !finish_lost_hold
                            && !finish_lost_cells && finish_good;
  assign over_budget      = {5'd0, finish_length} > finish_budget;

  // second cycle after the last word
  logic        done_valid;
  logic        done_commit;
  logic        done_count;
  logic        done_has_cells;
  logic [2:0]  done_kind;
  logic [4:0]  done_flow;
  logic [7:0]  done_tag;
  logic [10:0] done_length;
  logic [9:0]  done_first;
  logic [9:0]  done_second;
  logic [9:0]  done_third;
  logic [9:0]  done_last;
  logic [16:0] done_room;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      done_valid <= 1'b0;
    else
      done_valid <= finish_valid;
  end

  always_ff @(posedge core_clk) begin
    if (finish_valid) begin
      done_commit    <= finish_candidate && !over_budget;
      done_count     <= !finish_abort;
      done_has_cells <= finish_has_cells;
      if (finish_lost_hold)
        done_kind <= KIND_FLUSH;
      else if (finish_lost_cells)
        done_kind <= KIND_EARLY_CELLS;
      else if (!finish_good)
        done_kind <= KIND_CRC;
      else
        done_kind <= KIND_OVER_BUDGET;
      done_flow   <= finish_flow;
      done_tag    <= finish_tag;
      done_length <= finish_length;
      done_first  <= finish_first;
      done_second <= finish_second;
      done_third  <= finish_third;
      done_last   <= finish_last;
      done_room   <= {1'b0, finish_share} - 17'(finish_length);
    end
  end

  // commit slot for the engine
  logic        commit_pending;
  logic [4:0]  commit_flow;
  logic [7:0]  commit_tag;
  logic [10:0] commit_length;
  logic [9:0]  commit_first;
  logic [9:0]  commit_last;
  logic [16:0] commit_room;
  logic        commit_post;
  logic        commit_done;

  assign commit_post = done_valid && done_commit;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      commit_pending <= 1'b0;
    else if (commit_post)
      commit_pending <= 1'b1;
    else if (commit_done)
      commit_pending <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (commit_post) begin
      commit_flow   <= done_flow;
      commit_tag    <= done_tag;
      commit_length <= done_length;
      commit_first  <= done_first;
      commit_last   <= done_last;
      commit_room   <= done_room;
    end
  end

  // drops at the frame end
  logic        finish_release_valid;
  logic [9:0]  finish_release_first;
  logic [9:0]  finish_release_last;
  logic        finish_event_valid;
  logic [2:0]  finish_event_kind;
  logic [4:0]  finish_event_flow;
  logic        finish_release_take;
  logic        finish_event_take;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      finish_release_valid <= 1'b0;
      finish_event_valid   <= 1'b0;
    end else begin
      if (done_valid && !done_commit && done_has_cells)
        finish_release_valid <= 1'b1;
      else if (finish_release_take)
        finish_release_valid <= 1'b0;
      if (done_valid && !done_commit && done_count)
        finish_event_valid <= 1'b1;
      else if (finish_event_take)
        finish_event_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (done_valid) begin
      finish_release_first <= done_first;
      finish_release_last  <= done_last;
      finish_event_kind    <= done_kind;
      finish_event_flow    <= done_flow;
    end
  end

  // flow state
  // queue state {last group's first cell, groups, tail, bytes, count} and
  // head frame {length, last, first}
  localparam int QUEUE_WIDTH = 55;

  logic [QUEUE_WIDTH-1:0] queue_table [0:31];
  logic [30:0] front_table [0:31];
  logic [19:0] last_group_table [0:31];
  logic [24:0] queue_host_table [0:31];
  logic [31:0] flow_set;

  logic        engine_free;
  logic        take_command;
  logic        take_commit;
  logic        take_refresh;
  logic        take_flush;
  logic        take_any;
  logic [4:0]  engine_flow;
  logic        command_turn;
  logic        other_first;
  logic        other_turn_next;
  logic        near_step;
  logic        near_hold;
  logic        command_valid;
  logic        command_send;
  logic        command_group;
  logic [4:0]  command_flow;
  logic [4:0]  other_flow;
  logic [QUEUE_WIDTH-1:0] queue_read;
  logic [30:0] front_read;
  logic        set_now;
  logic        share_ok_now;
  logic        start_now;

  // group records {tag, length, unordered, count, bytes, last}
  // The length is the last frame's in an ordered group and the shortest in an
  // unordered one.
  // A record that is used is never read in the cycle its write lands. The flow
  // in the write stage does not issue then, and the live records of other flows
  // sit at other cells, so only a read of a stale cell can meet a write and the
  // table needs no bypass. The testbenches check this.
  localparam int RECORD_WIDTH = 54;

  (* no_rw_check *) logic [RECORD_WIDTH-1:0] group_table [0:1023];
  logic [9:0]              group_read_address;
  logic [RECORD_WIDTH-1:0] group_read_data;

  // write stage, one cycle after the apply
  logic                    stage_valid;
  logic [4:0]              stage_flow;
  logic                    stage_queue_write;
  logic                    stage_front_write;
  logic [30:0]             stage_front_data;
  logic                    stage_record_write;
  logic                    stage_last_group_write;
  logic [19:0]             stage_last_group;
  logic [QUEUE_WIDTH-1:0]  write_queue_data;
  logic [9:0]              write_record_address;
  logic [RECORD_WIDTH-1:0] write_record_data;

  logic                    queue_write;
  logic                    front_write;
  logic [30:0]             front_write_data;
  logic                    record_write;

  // engine apply stage
  logic        apply_valid;
  logic [1:0]  apply_op;
  logic [4:0]  apply_flow;
  logic        apply_send;
  logic        apply_group;
  logic [9:0]  apply_other_last;
  logic        apply_start;
  logic        apply_share_ok;
  logic        apply_hold;
  logic [9:0]  apply_count;
  logic [14:0] apply_bytes;
  logic [9:0]  apply_tail;
  logic [9:0]  apply_groups;
  logic [9:0]  apply_last_first;
  logic [9:0]  apply_first;
  logic [9:0]  apply_last;
  logic [10:0] apply_length;
  logic        apply_has;

  always_ff @(posedge core_clk) begin
    if (stage_queue_write)
      queue_table[stage_flow] <= write_queue_data;
  end

  always_ff @(posedge core_clk) begin
    if (stage_queue_write)
      queue_host_table[stage_flow] <= write_queue_data[24:0];
  end

  always_ff @(posedge core_clk) begin
    if (stage_front_write)
      front_table[stage_flow] <= stage_front_data;
  end

  // The last group's {tag, length, unordered} is kept per flow as well, because
  // the join test needs it when the last group is the head group, whose record
  // moves with every refresh and can be in flight.
  always_ff @(posedge core_clk) begin
    if (stage_last_group_write)
      last_group_table[stage_flow] <= stage_last_group;
  end

  always_ff @(posedge core_clk) begin
    if (stage_record_write)
      group_table[write_record_address] <= write_record_data;
  end

  always_ff @(posedge core_clk) begin
    group_read_data <= group_table[group_read_address];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      flow_set <= '0;
    else if (stage_queue_write)
      flow_set[stage_flow] <= 1'b1;
  end

  assign queue_read = queue_table[engine_flow];
  assign front_read = front_table[engine_flow];
  assign set_now    = command_turn ? flow_set[command_flow] : flow_set[other_flow];

  // bytes + L <= share, with share - L worked out at the frame end. The
  // compare runs on the raw table output beside the set lookup.
  assign share_ok_now = !commit_room[16]
                        && (!set_now || {2'd0, queue_read[24:10]} <= commit_room[16:0]);

  // engine issue
  logic        refresh_queued;
  logic [4:0]  refresh_queued_flow;
  logic [9:0]  refresh_queued_last;
  logic        refresh_queued_carry;
  logic [RECORD_WIDTH-1:0] refresh_queued_record;
  logic [10:0] refresh_queued_taken;
  logic        refresh_busy;
  logic [4:0]  refresh_flow;
  logic [1:0]  refresh_step;
  logic        refresh_issued;
  logic        refresh_waiting;
  logic [9:0]  refresh_address;
  logic [9:0]  refresh_first;
  logic [9:0]  refresh_last;
  logic [10:0] refresh_length;
  logic [7:0]  refresh_tag;
  logic        refresh_carry;
  logic [RECORD_WIDTH-1:0] refresh_record;
  logic [10:0] refresh_taken;

  logic        send_active;
  logic        engine_release_valid;
  logic        engine_event_valid;
  logic        commit_release_valid;
  logic        commit_event_valid;
  logic        other_turn;
  logic        other_ready;
  logic        commit_ok;
  logic        refresh_ok;
  logic        flush_ok;
  logic        stage_holds_command;
  logic        stage_holds_other;
  logic [1:0]  other_op;
  logic [4:0]  next_other_flow;
  logic [1:0]  next_other_op;
  logic [4:0]  event_count;
  logic        flush_active;
  logic [4:0]  flush_flow;

  // The flow address is chosen before the op is known to go ahead, so the
  // state tables are read early in the cycle. A present command has the
  // engine unless the other ops were ready in an earlier free cycle, so a
  // commit waits for at most one command and is never overwritten by the
  // next frame end. A commit of the flow that the shaper may grant waits out
  // the grant cycle, because a commit of its flow just ahead would hold the
  // send for two cycles and the wire would lose a byte. No op is taken in the
  // cycle after, so that the engine is free for the send in the next one. An
  // op that has already waited for a command is not held, so that a commit
  // still comes in time. The other op and its flow are picked a cycle ahead and
  // go ahead only if both still hold. A send waits while the previous frame
  // is still being read. A send that arrives while the transmit port is in
  // reset is completed as a discard. The holdover flush waits for a command
  // already issued, because the shaper counted its frame as sent or late, and a
  // flush of it would count the frame again. The flow of the op in the write
  // stage is not taken in that cycle, because its state is written at its end.
  assign engine_free      = !apply_valid;
  assign commit_ok        = commit_pending && !commit_release_valid && !commit_event_valid;
  assign refresh_ok       = refresh_busy && refresh_step == STEP_DONE;
  assign flush_ok         = flush_active && !cmd_valid && !command_valid && !refresh_busy && !refresh_queued
                            && !engine_release_valid && !engine_event_valid && event_count < 5'd12;
  assign other_ready      = commit_ok || refresh_ok || flush_ok;
  assign command_turn     = command_valid && !other_first;
  assign stage_holds_command = stage_valid && stage_flow == command_flow;

  always_comb begin
    if (commit_ok) begin
      next_other_op   = OP_COMMIT;
      next_other_flow = commit_flow;
    end else if (refresh_ok) begin
      next_other_op   = OP_REFRESH;
      next_other_flow = refresh_flow;
    end else begin
      next_other_op   = OP_FLUSH;
      next_other_flow = flush_flow;
    end
  end

  // Shaper commands are registered here, so that no path between the two
  // units runs through the engine. The shaper waits while one is held.
  assign cmd_ready = !command_valid;
  assign cmd_held  = command_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      command_valid <= 1'b0;
    end else if (cmd_valid && !command_valid) begin
      command_valid <= 1'b1;
    end else if (take_command) begin
      command_valid <= 1'b0;
    end
    if (cmd_valid && !command_valid) begin
      command_send  <= cmd_send;
      command_group <= cmd_group;
      command_flow  <= cmd_flow;
    end
  end

  // the cycle after grant_near, before a grant's send is held here
  always_ff @(posedge core_clk) begin
    near_step <= grant_near;
  end

  // other_flow is picked a cycle ahead, so its match with the write stage is too
  always_ff @(posedge core_clk) begin
    other_op          <= next_other_op;
    other_flow        <= next_other_flow;
    stage_holds_other <= apply_valid && apply_flow == next_other_flow;
  end

  assign take_command = command_turn && engine_free && !stage_holds_command && !refresh_queued
                        && !engine_release_valid && !(refresh_busy && refresh_flow == command_flow)
                        && (!command_send || tx_port_reset || !send_active);
  assign near_hold    = near_step && !other_turn;
  assign take_commit  = !command_turn && engine_free && !stage_holds_other && other_op == OP_COMMIT
                        && commit_ok && other_flow == commit_flow && !near_hold
                        && !(grant_near && commit_flow == grant_near_flow && !other_turn);
  assign take_refresh = !command_turn && engine_free && !stage_holds_other && other_op == OP_REFRESH
                        && refresh_ok && other_flow == refresh_flow && !near_hold;
  assign take_flush   = !command_turn && engine_free && !stage_holds_other && other_op == OP_FLUSH
                        && flush_ok && other_flow == flush_flow && !near_hold;
  assign take_any     = take_command || take_commit || take_refresh || take_flush;

  assign engine_flow = command_turn ? command_flow : other_flow;

  assign start_now = take_command && command_send && !tx_port_reset;

  // The group table is read for whatever op may issue: the head group for a
  // command, the last group for a commit, the next head for a refresh.
  assign group_read_address = command_turn ? front_read[9:0]
                            : other_op == OP_COMMIT ? queue_read[54:45] : refresh_first;

  // The turn is kept twice: other_turn as it stands, and other_first without
  // the cycle in which a grant's send is first held, when a command goes first.
  // The command's turn then comes from one register, because it picks the state
  // tables' address.
  assign other_turn_next = engine_free ? other_ready && (command_turn || (other_turn && !take_any))
                                       : other_turn;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      apply_valid <= 1'b0;
      other_turn  <= 1'b0;
      other_first <= 1'b0;
    end else begin
      apply_valid <= take_any;
      other_turn  <= other_turn_next;
      other_first <= other_turn_next && !near_step;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_any) begin
      apply_flow       <= engine_flow;
      apply_send       <= command_send;
      apply_group      <= take_command && command_group && !command_send;
      apply_other_last <= take_flush ? queue_read[34:25] : front_read[19:10];
      apply_start      <= start_now;
      apply_share_ok   <= share_ok_now;
      apply_hold       <= hold;
      apply_count      <= set_now ? queue_read[9:0] : 10'd0;
      apply_bytes      <= set_now ? queue_read[24:10] : 15'd0;
      apply_tail       <= queue_read[34:25];
      apply_groups     <= set_now ? queue_read[44:35] : 10'd0;
      apply_last_first <= queue_read[54:45];
      apply_first      <= front_read[9:0];
      apply_last       <= front_read[19:10];
      apply_length     <= front_read[30:20];
      if (take_command)
        apply_op <= OP_COMMAND;
      else if (take_commit)
        apply_op <= OP_COMMIT;
      else if (take_refresh)
        apply_op <= OP_REFRESH;
      else
        apply_op <= OP_FLUSH;
    end
  end

  assign apply_has = apply_count != 10'd0;

  // join test
  // A frame never joins the head group. Of one tag, a frame joins an ordered
  // last group when it is not shorter than the group's last frame and joins an
  // unordered one whatever its length. A fall below an ordered last group opens
  // an unordered group, head group or not. The test runs on the flow's own copy
  // of the last group, a cycle ahead of the write stage that uses it.
  logic [19:0] last_group;
  logic [7:0]  last_tag;
  logic [10:0] last_length;
  logic        last_unordered;
  logic        same_tag;
  logic        shorter;
  logic        joins;
  logic [19:0] next_last_group;

  assign last_group = last_group_table[apply_flow];
  assign {last_tag, last_length, last_unordered} = last_group;

  assign same_tag = apply_groups != 10'd0 && last_tag == commit_tag;
  assign shorter  = commit_length < last_length;
  assign joins    = |apply_groups[9:1] && same_tag && (last_unordered || !shorter);

  assign next_last_group = {commit_tag,
                            joins && last_unordered && !shorter ? last_length : commit_length,
                            same_tag && (last_unordered ? |apply_groups[9:1] : shorter)};

  // record read at the issue
  logic [RECORD_WIDTH-1:0] record;
  logic [8:0]              record_count;
  logic [9:0]              record_last;

  assign record       = group_read_data;
  assign record_count = record[33:25];
  assign record_last  = record[9:0];

  // The record carried by a refresh loses the frame that its command took and
  // keeps its length.
  logic [RECORD_WIDTH-1:0] carried_record;
  logic [10:0]             head_record_length;
  logic                    head_record_unordered;
  logic [8:0]              head_record_count;
  logic [10:0]             head_record_shortest;

  assign carried_record = {refresh_record[53:34], refresh_record[33:25] - 9'd1,
                           refresh_record[24:10] - 15'(refresh_taken), refresh_record[9:0]};
  assign head_record_length    = refresh_carry ? carried_record[45:35] : record[45:35];
  assign head_record_unordered = refresh_carry ? carried_record[34] : record[34];
  assign head_record_count     = refresh_carry ? carried_record[33:25] : record_count;
  assign head_record_shortest  = head_record_unordered ? head_record_length : refresh_length;

  // engine update
  // The group table's output arrives late in the cycle, so the apply only
  // registers the record, and the sums and the join test that depend on it
  // are worked out in the write stage.
  logic        update_valid;
  logic        update_present;
  logic [10:0] update_length;
  logic [7:0]  update_tag;
  logic [10:0] update_shortest;
  logic [9:0]  update_count;
  logic        release_post;
  logic [9:0]  release_first;
  logic [9:0]  release_last;
  logic        refresh_post;
  logic [9:0]  refresh_last_post;

  // A group drop ends at the record's last cell, a flush at the tail, and
  // anything else at the head frame's last cell.
  assign release_last      = apply_group ? record_last : apply_other_last;
  assign refresh_last_post = apply_group ? record_last : apply_last;
  logic        patch_post;
  logic        commit_drop;
  logic        event_post;
  logic [9:0]  event_amount_post;
  logic        discard_post;
  logic        send_cancel;

  always_comb begin
    queue_write       = 1'b0;
    front_write       = 1'b0;
    front_write_data  = {commit_length, commit_last, commit_first};
    record_write      = 1'b0;
    update_valid      = 1'b0;
    update_present    = 1'b0;
    update_length     = commit_length;
    update_tag        = commit_tag;
    update_shortest   = commit_length;
    update_count      = 10'd1;
    release_post      = 1'b0;
    release_first     = apply_first;
    refresh_post      = 1'b0;
    patch_post        = 1'b0;
    event_post        = 1'b0;
    event_amount_post = 10'd1;
    discard_post      = 1'b0;
    send_cancel       = 1'b0;
    commit_done       = 1'b0;
    commit_drop       = 1'b0;

    if (apply_valid) begin
      case (apply_op)
        OP_COMMAND: begin
          front_write_data[30:20] = apply_length;
          update_valid = 1'b1;
          if (!apply_has) begin
            send_cancel = apply_start;
          end else if (apply_group) begin
            queue_write  = 1'b1;
            release_post = 1'b1;
            if (apply_groups != 10'd1) begin
              update_valid = 1'b0;
              refresh_post = 1'b1;
            end
          end else begin
            queue_write = 1'b1;
            if (!apply_start) begin
              release_post = 1'b1;
              discard_post = apply_send;
            end
            if (apply_count != 10'd1) begin
              update_valid = 1'b0;
              refresh_post = 1'b1;
            end
          end
        end

        OP_COMMIT: begin
          commit_done = 1'b1;
          if (apply_hold || !apply_share_ok) begin
            commit_drop = 1'b1;
          end else begin
            queue_write  = 1'b1;
            record_write = 1'b1;
            if (!apply_has) begin
              front_write    = 1'b1;
              update_valid   = 1'b1;
              update_present = 1'b1;
            end else begin
              patch_post = 1'b1;
            end
          end
        end

        OP_REFRESH: begin
          front_write      = 1'b1;
          front_write_data = {refresh_length, refresh_last, refresh_first};
          record_write     = refresh_carry;
          update_valid     = 1'b1;
          update_present   = 1'b1;
          update_length    = refresh_length;
          update_tag       = refresh_tag;
          update_shortest  = head_record_shortest;
          update_count     = {1'b0, head_record_count};
        end

        default: begin
          if (apply_has) begin
            queue_write       = 1'b1;
            release_post      = 1'b1;
            event_post        = 1'b1;
            event_amount_post = apply_count;
            update_valid      = 1'b1;
          end
        end
      endcase
    end
  end

  // write stage registers
  // A command's front data carries its head length, which it does not write.
  // A refresh needs no copies, because its own registers hold still until the
  // cycle after its write stage.
  logic [1:0]              stage_op;
  logic                    stage_group;
  logic                    stage_has;
  logic [9:0]              stage_count;
  logic [14:0]             stage_bytes;
  logic [9:0]              stage_tail;
  logic [9:0]              stage_groups;
  logic [9:0]              stage_last_first;
  logic                    commit_joins;
  logic [33:10]            stage_record;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_valid            <= 1'b0;
      stage_queue_write      <= 1'b0;
      stage_front_write      <= 1'b0;
      stage_record_write     <= 1'b0;
      stage_last_group_write <= 1'b0;
    end else begin
      stage_valid            <= apply_valid;
      stage_queue_write      <= queue_write;
      stage_front_write      <= front_write;
      stage_record_write     <= record_write;
      stage_last_group_write <= queue_write && apply_op == OP_COMMIT;
    end
  end

  always_ff @(posedge core_clk) begin
    if (apply_valid) begin
      stage_flow          <= apply_flow;
      stage_op            <= apply_op;
      stage_group         <= apply_group;
      stage_has           <= apply_has;
      stage_count         <= apply_count;
      stage_bytes         <= apply_bytes;
      stage_tail          <= apply_tail;
      stage_groups        <= apply_groups;
      stage_last_first    <= apply_last_first;
      commit_joins        <= joins;
      stage_last_group    <= next_last_group;
      stage_front_data    <= front_write_data;
      stage_record        <= record[33:10];
    end
  end

  // write stage sums
  logic [8:0]  stage_record_count;
  logic [14:0] stage_record_bytes;
  logic [10:0] stage_length;
  logic [9:0]  stage_last;
  logic [9:0]  stage_first;
  logic        subtract;
  logic [9:0]  count_operand;
  logic [14:0] bytes_operand;
  logic [10:0] count_sum;
  logic [15:0] bytes_sum;
  logic        group_less;
  logic        group_more;
  logic [9:0]  next_groups;

  assign stage_record_count = stage_record[33:25];
  assign stage_record_bytes = stage_record[24:10];
  assign {stage_length, stage_last, stage_first} = stage_front_data;

  // count and bytes
  // The subtract flag also enters below the low bit as a carry, so that a send,
  // a group drop and a commit share one carry chain for each sum.
  assign subtract      = stage_op == OP_COMMAND;
  assign count_operand = stage_group ? {1'b0, stage_record_count} : 10'd1;
  assign bytes_operand = stage_group ? stage_record_bytes : 15'(stage_length);
  assign count_sum     = {stage_count, 1'b1} + {count_operand ^ {10{subtract}}, subtract};
  assign bytes_sum     = {stage_bytes, 1'b1} + {bytes_operand ^ {15{subtract}}, subtract};

  logic unused_bits;
  assign unused_bits = count_sum[0] ^ bytes_sum[0];

  // group count
  assign group_less  = subtract && (stage_group || stage_record_count == 9'd1);
  assign group_more  = !subtract && !commit_joins;
  assign next_groups = stage_groups + {{9{group_less}}, group_less || group_more};

  always_comb begin
    write_queue_data     = {stage_last_first, 10'd0, stage_tail, 15'd0, 10'd0};
    write_record_address = stage_first;
    write_record_data    = {stage_last_group, 9'd1, 15'(stage_length), stage_last};
    case (stage_op)
      OP_COMMAND: begin
        write_queue_data = {stage_last_first, !stage_group && stage_count == 10'd1 ? 10'd0 : next_groups,
                            stage_tail, bytes_sum[15:1], count_sum[10:1]};
      end

      OP_COMMIT: begin
        if (!stage_has) begin
          write_queue_data = {stage_first, 10'd1, stage_last, 15'(stage_length), 10'd1};
        end else begin
          write_queue_data = {commit_joins ? stage_last_first : stage_first, next_groups, stage_last,
                              bytes_sum[15:1], count_sum[10:1]};
          if (commit_joins) begin
            write_record_address = stage_last_first;
            write_record_data    = {stage_last_group, stage_record_count + 9'd1,
                                    stage_record_bytes + 15'(stage_length), stage_last};
          end
        end
      end

      OP_REFRESH: begin
        write_record_address = refresh_first;
        write_record_data    = carried_record;
      end

      default: ;
    endcase
  end

  // head updates to the shaper
  always_ff @(posedge core_clk) begin
    if (core_rst)
      head_valid <= 1'b0;
    else
      head_valid <= update_valid;
  end

  always_ff @(posedge core_clk) begin
    if (update_valid) begin
      head_flow     <= apply_flow;
      head_present  <= update_present;
      head_length   <= update_length;
      head_tag      <= update_tag;
      head_shortest <= update_shortest;
      head_count    <= update_count;
    end
  end

  // engine hand-offs
  logic        engine_release_take;
  logic [9:0]  engine_release_first;
  logic [9:0]  engine_release_last;
  logic        engine_event_take;
  logic [4:0]  engine_event_flow;
  logic [9:0]  engine_event_amount;
  logic        link_patch_take;

  logic        commit_release_take;
  logic [9:0]  commit_release_first;
  logic [9:0]  commit_release_last;
  logic        commit_event_take;
  logic [2:0]  commit_event_kind;
  logic [4:0]  commit_event_flow;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      commit_release_valid <= 1'b0;
      commit_event_valid   <= 1'b0;
    end else begin
      if (commit_drop)
        commit_release_valid <= 1'b1;
      else if (commit_release_take)
        commit_release_valid <= 1'b0;
      if (commit_drop)
        commit_event_valid <= 1'b1;
      else if (commit_event_take)
        commit_event_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit_drop) begin
      commit_release_first <= commit_first;
      commit_release_last  <= commit_last;
      commit_event_kind    <= apply_hold ? KIND_FLUSH : KIND_EARLY_SHARE;
      commit_event_flow    <= commit_flow;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      engine_release_valid <= 1'b0;
      engine_event_valid   <= 1'b0;
      link_patch_valid     <= 1'b0;
    end else begin
      if (release_post)
        engine_release_valid <= 1'b1;
      else if (engine_release_take)
        engine_release_valid <= 1'b0;
      if (event_post)
        engine_event_valid <= 1'b1;
      else if (engine_event_take)
        engine_event_valid <= 1'b0;
      if (patch_post)
        link_patch_valid <= 1'b1;
      else if (link_patch_take)
        link_patch_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (release_post) begin
      engine_release_first <= release_first;
      engine_release_last  <= release_last;
    end
    if (event_post) begin
      engine_event_flow   <= apply_flow;
      engine_event_amount <= event_amount_post;
    end
    if (patch_post) begin
      link_patch_cell <= apply_tail;
      link_patch_next <= commit_first;
    end
  end

  // holdover flush, one flow per engine step
  logic hold_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold_seen    <= 1'b0;
      flush_active <= 1'b0;
      flush_flow   <= '0;
    end else begin
      hold_seen <= hold;
      if (hold && !hold_seen) begin
        flush_active <= 1'b1;
        flush_flow   <= '0;
      end else if (apply_valid && apply_op == OP_FLUSH) begin
        flush_active <= apply_flow != 5'd31;
        flush_flow   <= apply_flow + 5'd1;
      end
    end
  end

  // head refresh
  logic refresh_wants;
  logic refresh_grant;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      refresh_queued  <= 1'b0;
      refresh_busy    <= 1'b0;
      refresh_issued  <= 1'b0;
      refresh_waiting <= 1'b0;
    end else begin
      if (refresh_post)
        refresh_queued <= 1'b1;
      else if (!refresh_busy)
        refresh_queued <= 1'b0;

      if (!refresh_busy)
        refresh_busy <= refresh_queued;
      else if (apply_valid && apply_op == OP_REFRESH)
        refresh_busy <= 1'b0;

      refresh_issued  <= refresh_grant;
      refresh_waiting <= refresh_issued;
    end
  end

  always_ff @(posedge core_clk) begin
    if (refresh_post) begin
      refresh_queued_flow   <= apply_flow;
      refresh_queued_last   <= refresh_last_post;
      refresh_queued_carry  <= !apply_group && record_count != 9'd1;
      refresh_queued_record <= record;
      refresh_queued_taken  <= apply_length;
    end

    if (!refresh_busy) begin
      refresh_flow    <= refresh_queued_flow;
      refresh_address <= refresh_queued_last;
      refresh_carry   <= refresh_queued_carry;
      refresh_record  <= refresh_queued_record;
      refresh_taken   <= refresh_queued_taken;
      refresh_step    <= STEP_NEXT;
    end else if (refresh_waiting) begin
      case (refresh_step)
        STEP_NEXT: begin
          refresh_first   <= link_read_data[9:0];
          refresh_address <= link_read_data[9:0];
          refresh_step    <= STEP_DESCRIPTOR;
        end
        STEP_DESCRIPTOR: begin
          refresh_length  <= link_read_data[20:10];
          refresh_tag     <= link_read_data[28:21];
          refresh_address <= link_read_data[9:0];
          refresh_step    <= STEP_LAST;
        end
        default: begin
          if (refresh_length <= 11'd32)
            refresh_last <= refresh_first;
          else if (refresh_length <= 11'd64)
            refresh_last <= refresh_address;
          else
            refresh_last <= link_read_data[19:10];
          refresh_step <= STEP_DONE;
        end
      endcase
    end
  end

  // The read of the old head's last link waits for a pending patch, which
  // may be writing that very link. The second cell is read even for a frame
  // of up to 64 bytes, whose last cell it is, to keep the length compare off
  // the read port. The first read is asked for while the refresh is still
  // queued, and each later one as the link before it arrives, with the
  // address taken from that link. A read that loses the port is asked for
  // again from refresh_address.
  assign refresh_wants = !link_patch_valid
                         && ((refresh_queued && !refresh_busy)
                             || (refresh_waiting && refresh_step != STEP_LAST)
                             || (refresh_busy && refresh_step != STEP_DONE && !refresh_issued
                                 && !refresh_waiting));

  // send
  logic        send_confirm;
  logic [9:0]  send_cell;
  logic [9:0]  send_last_cell;
  logic [1:0]  send_word;
  logic [10:0] send_left;
  logic        send_first_word;
  logic [9:0]  next_cell;
  logic        next_valid;
  logic        link_needed;
  logic        link_issued;
  logic        link_waiting;
  logic        last_word;
  logic        cell_end;
  logic        releasing;
  logic        issue;
  logic        send_discard;
  logic        send_wants;
  logic        send_grant;
  logic        send_release_valid;
  logic [9:0]  send_release_first;
  logic [9:0]  send_release_last;
  logic        send_release_take;
  logic [10:0] start_length;

  // Every frame has a second cell, so the first link is always fetched.
  assign start_length = front_read[30:20];
  assign send_confirm = apply_valid && apply_op == OP_COMMAND && apply_start;
  assign last_word    = send_left <= 11'd8;
  assign cell_end     = send_word == 2'd3 && !last_word;
  assign releasing    = last_word || cell_end;
  assign issue        = send_active && advance && !tx_port_reset && (!send_confirm || apply_has)
                        && (!cell_end || next_valid) && (!releasing || !send_release_valid);
  assign send_discard = send_active && tx_port_reset && !send_confirm && !send_release_valid;
  assign send_wants   = send_active && link_needed && !link_waiting;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      send_active        <= 1'b0;
      send_release_valid <= 1'b0;
      link_issued        <= 1'b0;
      link_waiting       <= 1'b0;
    end else begin
      if (start_now)
        send_active <= 1'b1;
      else if (send_cancel || send_discard || (issue && last_word))
        send_active <= 1'b0;

      if (send_discard || (issue && releasing))
        send_release_valid <= 1'b1;
      else if (send_release_take)
        send_release_valid <= 1'b0;

      // A link still in flight from a discarded send must not be taken as
      // the first link of the next one.
      link_issued  <= send_grant;
      link_waiting <= link_issued && !start_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_now) begin
      send_cell       <= front_read[9:0];
      send_last_cell  <= front_read[19:10];
      send_word       <= 2'd0;
      send_left       <= start_length;
      send_first_word <= 1'b1;
      next_valid      <= 1'b0;
      link_needed     <= 1'b1;
    end else begin
      if (send_grant)
        link_needed <= 1'b0;
      if (link_waiting) begin
        next_cell  <= link_read_data[9:0];
        next_valid <= 1'b1;
      end
      if (issue) begin
        send_first_word <= 1'b0;
        send_left       <= send_left - 11'd8;
        send_word       <= send_word + 2'd1;
        if (cell_end) begin
          send_cell   <= next_cell;
          next_valid  <= 1'b0;
          link_needed <= send_left > 11'd40;
        end
      end
    end

    if (send_discard) begin
      send_release_first <= send_cell;
      send_release_last  <= send_last_cell;
    end else if (issue && releasing) begin
      send_release_first <= send_cell;
      send_release_last  <= send_cell;
    end
  end

  assign buffer_read_address = {send_cell, send_word};

  // read pipeline: buffer, raw word, syndrome, corrected word
  logic       read_valid;
  logic       read_sop;
  logic       read_eop;
  logic [2:0] read_bytes;
  logic       raw_valid;
  logic       raw_sop;
  logic       raw_eop;
  logic [2:0] raw_bytes;
  logic [71:0] raw_word;
  logic       check_valid;
  logic       check_sop;
  logic       check_eop;
  logic [2:0] check_bytes;
  logic       word_corrected;

  assign advance = !tx_valid || tx_ready;

  // Once the port has taken the first word of a send, a port reset cuts the
  // frame on the port's side, and the port counts it, so we count a discard only
  // before that.
  logic send_handed;

  always_ff @(posedge core_clk) begin
    if (core_rst || start_now)
      send_handed <= 1'b0;
    else if (tx_valid && tx_ready && tx_sop)
      send_handed <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || tx_port_reset) begin
      read_valid  <= 1'b0;
      raw_valid   <= 1'b0;
      check_valid <= 1'b0;
      tx_valid    <= 1'b0;
    end else if (advance) begin
      read_valid  <= issue;
      raw_valid   <= read_valid;
      check_valid <= raw_valid;
      tx_valid    <= check_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      read_sop    <= send_first_word;
      read_eop    <= last_word;
      read_bytes  <= last_word ? send_left[2:0] : 3'd0;
      raw_sop     <= read_sop;
      raw_eop     <= read_eop;
      raw_bytes   <= read_bytes;
      raw_word    <= buffer_read_data;
      check_sop   <= raw_sop;
      check_eop   <= raw_eop;
      check_bytes <= raw_bytes;
      tx_sop      <= check_sop;
      tx_eop      <= check_eop;
      tx_bytes    <= check_bytes;
    end
  end

  secded_decoder u_decoder (
    .core_clk      (core_clk),
    .enable        (advance),
    .codeword      (raw_word),
    .data          (tx_data),
    .corrected     (word_corrected),
    .uncorrectable (tx_error)
  );

  // link table ports
  logic                  first_entry;
  logic                  second_entry;
  logic                  port_taken;
  logic                  next_link_write;
  logic [9:0]            next_link_write_address;
  logic [LINK_WIDTH-1:0] next_link_write_data;

  // store_reserved is high whenever the next word of a kept frame would take a
  // new cell, whether or not that word arrives, so it holds in every cycle of
  // store_link. It is built from registers only: appends and link patches yield
  // to it rather than to store_link, which would put the distribution tree's
  // word strobe, hold and the spare count in front of every release register.
  logic                  store_reserved;

  assign first_entry    = finish_valid && finish_candidate;
  assign second_entry   = done_valid && done_commit && done_length > 11'd64;
  assign store_reserved = store_active && store_keep && store_word == 2'd0;
  assign port_taken     = store_reserved || first_entry || second_entry;

  assign link_patch_take = link_patch_valid && !port_taken;

  // The store side never waits, so its writes come first. The frame-end
  // entries of one frame and the first link of the next cannot meet because
  // every frame has at least eight words.
  always_comb begin
    next_link_write         = 1'b1;
    next_link_write_address = chain_tail;
    next_link_write_data    = {19'd0, append_first};
    if (store_link) begin
      next_link_write_address = store_cell;
      next_link_write_data    = {19'd0, next_spare};
    end else if (first_entry) begin
      next_link_write_address = finish_first;
      next_link_write_data    = {finish_tag, finish_length, finish_second};
    end else if (second_entry) begin
      next_link_write_address = done_second;
      next_link_write_data    = {8'd0, 1'b0, done_last, done_third};
    end else if (link_patch_valid) begin
      next_link_write_address = link_patch_cell;
      next_link_write_data    = {19'd0, link_patch_next};
    end else begin
      next_link_write = append && chain_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      link_write <= 1'b0;
    else
      link_write <= next_link_write;
  end

  always_ff @(posedge core_clk) begin
    link_write_address <= next_link_write_address;
    link_write_data    <= next_link_write_data;
  end

  // Reads: the walker first when the spare queue runs low, then the head
  // refresh, then the send, then the walker.
  logic walk_urgent;
  logic read_follows;

  assign walk_urgent   = spare_count < 3'd2;
  assign walk_grant    = walk_wants && (walk_urgent || (!refresh_wants && !send_wants));
  assign refresh_grant = refresh_wants && !(walk_wants && walk_urgent);
  assign send_grant    = send_wants && !refresh_wants && !(walk_wants && walk_urgent);
  assign read_follows  = (walk_grant && walk_pending) || (refresh_grant && refresh_waiting);

  always_ff @(posedge core_clk) begin
    if (read_follows)
      link_read_address <= link_read_data[9:0];
    else if (walk_grant)
      link_read_address <= chain_head;
    else if (refresh_grant)
      link_read_address <= refresh_busy ? refresh_address : refresh_queued_last;
    else
      link_read_address <= send_cell;
  end

  // Returns to the free chain, one per cycle. A dropped or sent head frame
  // keeps the link to the next frame in its last cell, and the next append
  // overwrites that link, so returns from the engine and the send wait until
  // the refresh has read it.
  logic refresh_link_pending;
  logic engine_release_ready;
  logic send_release_ready;

  assign refresh_link_pending = refresh_queued || (refresh_busy && refresh_step == STEP_NEXT);
  assign engine_release_ready = engine_release_valid && !refresh_link_pending;
  assign send_release_ready   = send_release_valid && !refresh_link_pending;

  assign append_request = finish_release_valid || commit_release_valid || engine_release_ready
                          || send_release_ready;
  assign append         = append_request && (!chain_valid || (!port_taken && !link_patch_valid));

  assign finish_release_take = append && finish_release_valid;
  assign commit_release_take = append && !finish_release_valid && commit_release_valid;
  assign engine_release_take = append && !finish_release_valid && !commit_release_valid
                               && engine_release_ready;
  assign send_release_take   = append && !finish_release_valid && !commit_release_valid
                               && !engine_release_ready;

  always_comb begin
    if (finish_release_valid) begin
      append_first = finish_release_first;
      append_last  = finish_release_last;
    end else if (commit_release_valid) begin
      append_first = commit_release_first;
      append_last  = commit_release_last;
    end else if (engine_release_ready) begin
      append_first = engine_release_first;
      append_last  = engine_release_last;
    end else begin
      append_first = send_release_first;
      append_last  = send_release_last;
    end
  end

  // counter events
  logic [17:0] event_fifo [0:15];
  logic [3:0]  event_read;
  logic [3:0]  event_write;
  logic        event_push;
  logic [17:0] event_entry;
  logic        event_pop;

  assign finish_event_take = finish_event_valid && event_count != 5'd16;
  assign commit_event_take = commit_event_valid && !finish_event_valid && event_count != 5'd16;
  assign engine_event_take = engine_event_valid && !finish_event_valid && !commit_event_valid
                             && event_count != 5'd16;
  assign event_push        = finish_event_take || commit_event_take || engine_event_take;

  always_comb begin
    if (finish_event_valid)
      event_entry = {finish_event_kind, finish_event_flow, 10'd1};
    else if (commit_event_valid)
      event_entry = {commit_event_kind, commit_event_flow, 10'd1};
    else
      event_entry = {KIND_FLUSH, engine_event_flow, engine_event_amount};
  end
  assign event_pop         = ev_valid && ev_ready;

  always_ff @(posedge core_clk) begin
    if (event_push)
      event_fifo[event_write] <= event_entry;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_read  <= '0;
      event_write <= '0;
      event_count <= '0;
    end else begin
      if (event_push)
        event_write <= event_write + 4'd1;
      if (event_pop)
        event_read <= event_read + 4'd1;
      event_count <= event_count + 5'(event_push) - 5'(event_pop);
    end
  end

  assign ev_valid  = event_count != 5'd0;
  assign ev_kind   = event_fifo[event_read][17:15];
  assign ev_flow   = {3'(PORT), event_fifo[event_read][14:10]};
  assign ev_amount = event_fifo[event_read][9:0];

  // error counts
  // A frame is counted as uncorrectable once, at its first uncorrectable word.
  logic frame_errored;
  logic first_error;

  assign first_error = tx_valid && tx_ready && tx_error && (tx_sop || !frame_errored);

  always_ff @(posedge core_clk) begin
    if (core_rst)
      frame_errored <= 1'b0;
    else if (tx_valid && tx_ready)
      frame_errored <= tx_error || (frame_errored && !tx_sop);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count_corrected     <= '0;
      count_uncorrectable <= '0;
    end else begin
      count_corrected     <= {3'd0, tx_valid && tx_ready && word_corrected};
      count_uncorrectable <= 4'(first_error) + 4'(send_discard && !send_handed) + 4'(discard_post);
    end
  end

  // host reads
  // The tables are read in the strobe cycle and the answer is picked in the next,
  // so the flow address and the table outputs stay in separate cycles.
  logic        read_pending;
  logic        read_share;
  logic        read_queue;
  logic        read_share_set;
  logic        read_queue_set;
  logic [15:0] read_share_value;
  logic [24:0] read_queue_value;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      read_pending <= 1'b0;
    else
      read_pending <= cfg_read;
  end

  always_ff @(posedge core_clk) begin
    if (cfg_read) begin
      read_share       <= config_hit && config_field == FIELD_SHARE;
      read_queue       <= config_hit && config_field == FIELD_QUEUE;
      read_share_set   <= share_set[config_flow];
      read_queue_set   <= flow_set[config_flow];
      read_share_value <= share_host_table[config_flow];
      read_queue_value <= queue_host_table[config_flow];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      read_data <= '0;
    else if (read_pending) begin
      if (read_share && read_share_set)
        read_data <= {16'd0, read_share_value};
      else if (read_queue && read_queue_set)
        read_data <= {1'b0, read_queue_value[24:10], 6'd0, read_queue_value[9:0]};
      else
        read_data <= '0;
    end
  end

endmodule
