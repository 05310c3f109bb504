// Uplink LVDS receiver: training blocks and frames decoded from the pins
`timescale 1ps/1ps
module lvds_sink #(
  parameter int TRAINING_CYCLES = 30000
) (
  input logic       clk_in,
  input logic       frame_in,
  input logic [7:0] data_in
);
  import tb_env_pkg::*;
  import uplink_model_pkg::*;

  localparam logic [15:0] TRAINING_PATTERN = 16'h530F;
  localparam realtime SAMPLE_DELAY_PS = 833.0;
  localparam realtime UP_CYCLE_PS = 1.0e6 / 150.0;
  localparam int BLOCK_INTERVAL_WORDS = 512;
  localparam int MAX_FRAME_BYTES = 1518;

  bit      running;
  bit      strict = 1;
  bit      locked;
  int      good_blocks;
  int      lock_count;
  int      frames_seen;
  realtime last_edge_time;

  // up_clk domain reset, from the harness
  bit      in_reset = 1;
  realtime release_time = -1.0;

  // history for the lock
  logic [15:0] flag_history;
  logic [15:0] data_ok_history;
  realtime     time_history[16];

  // word assembly and the item in progress
  logic [7:0]  word_data[4];
  logic [3:0]  word_flags;
  realtime     word_start;
  int          byte_in_word;
  longint      word_index;
  longint      block_start_word;

  typedef enum {ITEM_START, ITEM_DECIDE, ITEM_BLOCK, ITEM_FRAME} item_state_t;
  item_state_t state;
  uplink_item  item;
  int          block_words;

  function automatic void reset_seen(bit value);
    if (value && !in_reset) abandon("up_clk reset", 1);
    if (!value && in_reset) release_time = $realtime;
    in_reset = value;
  endfunction

  // A frame in progress when the lock ends is reported as cut, and the model
  // decides whether a reset explains it.
  function automatic void abandon(string reason, bit quiet);
    if (locked && state == ITEM_FRAME && item != null) report_frame(1);
    if (locked && !quiet && strict && !in_reset)
      fail($sformatf("uplink: %s", reason));
    else if (locked)
      note($sformatf("uplink: lock lost, %s", reason));
    locked = 0;
    item = null;
  endfunction

  function automatic void report_frame(bit cut);
    item.cut = cut;
    frames_seen++;
    if (receive_model != null) receive_model.uplink_seen(item);
    item = null;
  endfunction

  function automatic void start_item(bit block);
    item = new();
    item.block = block;
    item.first_word = word_index;
    item.block_word = block_start_word;
    item.lock_number = lock_count;
  endfunction

  function automatic void add_word();
    item.word_time.push_back(word_start);
  endfunction

  function automatic bit block_word(int index);
    logic [3:0] flags = TRAINING_PATTERN[4 * index +: 4];
    if (word_flags !== flags) return 0;
    for (int b = 0; b < 4; b++) if (word_data[b] !== {8{flags[b]}}) return 0;
    return 1;
  endfunction

  // the link format rules at the start of a frame, which leave the decoding alone
  function automatic void frame_rules();
    realtime training_end = release_time + real'(TRAINING_CYCLES) * UP_CYCLE_PS;
    string   problem = "";
    if (release_time < 0 || word_start < training_end)
      problem = $sformatf("frame at %0.3f us, inside the training time that ends at %0.3f us",
                          word_start / 1.0e6, training_end / 1.0e6);
    else if (word_index - block_start_word > BLOCK_INTERVAL_WORDS)
      problem = $sformatf("frame starts %0d words after the last training block, more than %0d",
                          word_index - block_start_word, BLOCK_INTERVAL_WORDS);
    if (problem != "" && strict) fail({"uplink: ", problem});
  endfunction

  function automatic void take_word();
    case (state)
      ITEM_START: begin
        if (word_flags === 4'hF && block_word(0)) begin
          start_item(1);
          add_word();
          item.bytes = '{word_data[0], word_data[1], word_data[2], word_data[3]};
          state = ITEM_DECIDE;
        end else if (word_flags === 4'hF) begin
          start_item(0);
          add_word();
          for (int b = 0; b < 4; b++) item.bytes.push_back(word_data[b]);
          state = ITEM_FRAME;
          frame_rules();
        end else begin
          abandon($sformatf("word %0d starts neither a frame nor a training block (flags %04b)",
                            word_index, word_flags), 0);
        end
      end

      // a first word of four 0xFF bytes is a block or a broadcast frame
      ITEM_DECIDE: begin
        if (block_word(1)) begin
          add_word();
          block_words = 2;
          state = ITEM_BLOCK;
        end else if (word_flags === 4'hF) begin
          item.block = 0;
          add_word();
          for (int b = 0; b < 4; b++) item.bytes.push_back(word_data[b]);
          state = ITEM_FRAME;
          frame_rules();
        end else begin
          abandon("malformed word after a first word of 0xFF bytes", 0);
        end
      end

      ITEM_BLOCK: begin
        if (!block_word(block_words)) begin
          abandon($sformatf("bad training block, word %0d flags %04b", block_words, word_flags), 0);
        end else begin
          add_word();
          block_words++;
          if (block_words == 4) begin
            good_blocks++;
            item.bytes.delete();
            if (receive_model != null) receive_model.uplink_seen(item);
            block_start_word = item.first_word;
            item = null;
            state = ITEM_START;
          end
        end
      end

      // Full words carry frame bytes. The last word has its frame bytes first and
      // gap bytes (flag low, 0x00) after them, or is all gap after a frame whose
      // length is a multiple of four.
      ITEM_FRAME: begin
        if (word_flags === 4'hF) begin
          add_word();
          for (int b = 0; b < 4; b++) item.bytes.push_back(word_data[b]);
          if (item.bytes.size() > MAX_FRAME_BYTES)
            abandon($sformatf("frame longer than %0d bytes", MAX_FRAME_BYTES), 0);
        end else begin
          int count = 0;
          bit good = 1;
          while (count < 4 && word_flags[count] === 1'b1) count++;
          for (int b = count; b < 4; b++)
            if (word_flags[b] !== 1'b0 || word_data[b] !== 8'h00) good = 0;
          if (!good) begin
            abandon($sformatf("bad end of frame, flags %04b", word_flags), 0);
          end else begin
            add_word();
            for (int b = 0; b < count; b++) item.bytes.push_back(word_data[b]);
            report_frame(0);
            state = ITEM_START;
          end
        end
      end
    endcase
  endfunction

  // The clock is edge-aligned, so each bit is sampled half a bit time after the
  // edge that starts it.
  initial begin
    flag_history = '0;
    data_ok_history = '0;
    forever begin
      logic flag;
      logic [7:0] data;

      @(clk_in);
      last_edge_time = $realtime;
      #(SAMPLE_DELAY_PS);
      flag = frame_in;
      data = data_in;
      running = 1;

      flag_history = {flag, flag_history[15:1]};
      data_ok_history = {(data === {8{flag}}), data_ok_history[15:1]};
      for (int i = 0; i < 15; i++) time_history[i] = time_history[i + 1];
      time_history[15] = last_edge_time;

      if (in_reset) continue;

      if (!locked) begin
        // a whole block ends on a word boundary
        if (flag_history === TRAINING_PATTERN && (&data_ok_history)) begin
          locked = 1;
          lock_count++;
          good_blocks++;
          byte_in_word = 0;
          word_index = 4;
          block_start_word = 0;
          state = ITEM_START;
          item = new();
          item.block = 1;
          item.first_word = 0;
          item.block_word = 0;
          item.lock_number = lock_count;
          for (int w = 0; w < 4; w++) item.word_time.push_back(time_history[4 * w]);
          if (receive_model != null) receive_model.uplink_seen(item);
          item = null;
        end
        continue;
      end

      if (byte_in_word == 0) word_start = last_edge_time;
      word_data[byte_in_word] = data;
      word_flags[byte_in_word] = flag;
      byte_in_word++;
      if (byte_in_word == 4) begin
        byte_in_word = 0;
        take_word();
        word_index++;
      end
    end
  end

  // A stopped uplink clock ends the lock.
  initial forever begin
    #100000;
    if (locked && $realtime - last_edge_time > 50000.0) begin
      abandon("clock stopped", 1);
      note("uplink: clock stopped");
    end
  end

endmodule
