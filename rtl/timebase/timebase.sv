// Symbol timebase disciplined by 1PPS, with holdover control.
//
// A rate accumulator adds K every cycle and advances the Ts position when it
// reaches M, and a symbol machine follows the position and strobes boundary as each
// symbol starts. A valid pulse either steps the position (first pulse after
// acquiring, or an armed frame load) or retunes K and M from the measured period
// and phase error. hold is raised while PPS or the link is missing and released at
// the first boundary after both are back.
module timebase
  import fh_pkg::*;
#(
  parameter int PPS_PERIOD_TS = 30_720_000
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        pps_in,

  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_data,
  output logic [31:0] read_data,

  input  logic [1:0]  numerology,
  input  logic        admit_enable,
  input  logic        link_up,

  output logic        boundary,
  output logic [18:0] symbol,
  output logic [1:0]  numerology_active,
  output logic [15:0] boundary_time,
  output logic        hold,
  output logic        admit,
  output logic        entry_clear,
  output logic        pps_locked,
  output logic [31:0] cycle_count,
  output logic [3:0]  count_pps_glitch,
  output logic [3:0]  count_holdover,

  output logic        trace_pps,
  output logic        trace_pps_valid,
  output logic        trace_step
);

  localparam int FRAME_TS      = 307_200;
  localparam int HALF_TS       = 15_360;
  localparam int HALVES        = 5_120;
  localparam int PERIOD_CYCLES = (PPS_PERIOD_TS / 1024) * 3125;
  localparam int WINDOW_CYCLES = PERIOD_CYCLES / 8192;
  localparam int WINDOW_LOW    = PERIOD_CYCLES - WINDOW_CYCLES;
  localparam int WINDOW_HIGH   = PERIOD_CYCLES + WINDOW_CYCLES;
  localparam int RATE_LIMIT    = PPS_PERIOD_TS / 8192;
  localparam int ALIGN_TS      = (PPS_PERIOD_TS % FRAME_TS == 0) ? FRAME_TS : PPS_PERIOD_TS;
  localparam int WIDTH         = $clog2(WINDOW_HIGH + 2) + 1;

  localparam logic [WIDTH-1:0] NOMINAL_K = WIDTH'(PPS_PERIOD_TS);

  // symbol lengths in Ts
  function automatic logic [11:0] symbol_length(input logic [1:0] mu);
    return 12'd2192 >> mu;
  endfunction

  function automatic logic [11:0] first_length(input logic [1:0] mu);
    return (12'd2192 >> mu) + 12'd16;
  endfunction

  function automatic logic [5:0] last_index(input logic [1:0] mu);
    return (6'd7 << mu) - 6'd1;
  endfunction

  // free-running cycle counter
  logic [31:0] cycle_next;

  assign cycle_next = cycle_count + 32'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) cycle_count <= '0;
    else          cycle_count <= cycle_next;
  end

  // host registers
  logic [18:0] pps_position;
  logic [7:0]  load_frame;
  logic        load_armed;
  logic        load_taken;
  logic        read_pending;
  logic [31:0] read_value;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pps_position <= '0;
      load_frame   <= '0;
      load_armed   <= 1'b0;
    end else begin
      if (load_taken) load_armed <= 1'b0;
      if (cfg_write && cfg_address == ADDR_PPS_POSITION) pps_position <= cfg_data[18:0];
      if (cfg_write && cfg_address == ADDR_FRAME_LOAD) begin
        load_frame <= cfg_data[7:0];
        load_armed <= cfg_data[8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_pending <= 1'b0;
      read_value   <= '0;
      read_data    <= '0;
    end else begin
      read_pending <= cfg_read;
      if (cfg_read) begin
        case (cfg_address)
          ADDR_PPS_POSITION: read_value <= {13'd0, pps_position};
          ADDR_FRAME_LOAD:   read_value <= {23'd0, load_armed, load_frame};
          ADDR_TIMEBASE:     read_value <= {13'd0, symbol};
          default:           read_value <= '0;
        endcase
      end
      if (read_pending) read_data <= read_value;
    end
  end

  // PPS synchronizer and edge detector
  logic pps_meta;
  logic pps_sync;
  logic pps_last;
  logic pulse;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pps_meta <= 1'b0;
      pps_sync <= 1'b0;
      pps_last <= 1'b0;
      pulse    <= 1'b0;
    end else begin
      pps_meta <= pps_in;
      pps_sync <= pps_meta;
      pps_last <= pps_sync;
      pulse    <= pps_sync && !pps_last;
    end
  end

  // PPS period measurement and lock state
  logic [WIDTH-1:0] since_reference;
  logic             in_window;
  logic             past_window;
  logic             locked;
  logic             lost_now;
  logic             acquiring;
  logic             valid_pulse;
  logic             reference;
  logic             measure_pulse;
  logic             step_pulse;
  logic             glitch;
  logic             rate_lost;

  // A pulse in the cycle the lock is lost is treated as an acquiring pulse.
  assign lost_now      = locked && past_window;
  assign acquiring     = !locked || lost_now;
  assign valid_pulse   = pulse && in_window;
  assign reference     = pulse && (in_window || acquiring);
  assign measure_pulse = valid_pulse && !acquiring;
  assign step_pulse    = valid_pulse && (acquiring || load_armed);
  assign glitch        = pulse && !in_window && !acquiring;
  assign load_taken    = valid_pulse && load_armed;

  // K returns to nominal one cycle before the lock drops, so that the add of the
  // first cycle after P_c + W already runs on it.
  assign rate_lost     = locked && !pulse && since_reference == WIDTH'(WINDOW_HIGH);

  // The counter starts saturated so that the first pulse only sets the reference.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      since_reference <= '1;
      in_window       <= 1'b0;
      past_window     <= 1'b1;
      locked          <= 1'b0;
    end else begin
      if (reference) begin
        since_reference <= WIDTH'(1);
        in_window       <= 1'b0;
        past_window     <= 1'b0;
      end else begin
        if (since_reference != '1) since_reference <= since_reference + WIDTH'(1);
        if (since_reference == WIDTH'(WINDOW_LOW - 1)) in_window <= 1'b1;
        if (since_reference == WIDTH'(WINDOW_HIGH)) begin
          in_window   <= 1'b0;
          past_window <= 1'b1;
        end
      end

      if (valid_pulse)   locked <= 1'b1;
      else if (lost_now) locked <= 1'b0;
    end
  end

  // phase error of the position after the pulse cycle's add
  logic [18:0]        ts_position;
  logic [7:0]         frame_number;
  logic signed [19:0] phase_difference;
  logic signed [19:0] phase_wrapped;
  logic [18:0]        phase_residue;
  logic [18:0]        residue_next;
  logic signed [19:0] step_offset;
  logic [WIDTH-1:0]   rate_corrected;

  assign phase_wrapped = phase_difference < 0 ? phase_difference + 20'sd307200 : phase_difference;

  generate
    if (ALIGN_TS == FRAME_TS) begin : g_frame_align
      assign residue_next = phase_wrapped[18:0];
    end else begin : g_short_align
      // ALIGN_TS is a multiple of 1024, so only the upper bits need the modulo.
      localparam int ALIGN_BLOCKS = ALIGN_TS / 1024;
      logic [8:0] blocks;
      assign blocks       = 9'(32'(phase_wrapped[18:10]) % ALIGN_BLOCKS);
      assign residue_next = {blocks, phase_wrapped[9:0]};
    end
  endgenerate

  always_ff @(posedge core_clk) begin
    phase_difference <= $signed({1'b0, ts_position}) - $signed({1'b0, pps_position});
    phase_residue    <= residue_next;

    // step by -e, plus the Ts of the add that applies it
    if (phase_residue >= 19'(ALIGN_TS / 2))
      step_offset <= $signed(20'(ALIGN_TS + 1)) - $signed({1'b0, phase_residue});
    else
      step_offset <= 20'sd1 - $signed({1'b0, phase_residue});


    if (phase_residue <= 19'(RATE_LIMIT))
      rate_corrected <= NOMINAL_K - WIDTH'(phase_residue);
    else if (phase_residue < 19'(ALIGN_TS / 2))
      rate_corrected <= NOMINAL_K - WIDTH'(RATE_LIMIT);
    else if (phase_residue >= 19'(ALIGN_TS - RATE_LIMIT))
      rate_corrected <= NOMINAL_K + WIDTH'(ALIGN_TS) - WIDTH'(phase_residue);
    else
      rate_corrected <= NOMINAL_K + WIDTH'(RATE_LIMIT);
  end

  // rate accumulator
  logic [WIDTH-1:0] rate_k;
  logic [WIDTH-1:0] rate_m;
  logic [WIDTH-1:0] rate_gap;
  logic [WIDTH-1:0] accumulator;
  logic [WIDTH-1:0] accumulator_sum;
  logic [WIDTH-1:0] accumulator_over;
  logic [WIDTH-1:0] k_new;
  logic [WIDTH-1:0] k_next;
  logic [WIDTH-1:0] m_next;
  logic [3:0]       restart;
  logic             restart_step;
  logic             restart_load;
  logic [18:0]      restart_position;
  logic [7:0]       restart_frame;
  logic             tick;

  // The add of the pulse cycle runs as usual and the accumulator is cleared after
  // it. The next three adds would give K, 2K and 3K, below M, so they are held and
  // the fourth loads 4K - M with its Ts. This is exact and gives the phase pipeline
  // until then to produce the new K.
  assign accumulator_sum  = accumulator + rate_k;
  assign accumulator_over = accumulator - rate_gap;
  assign tick             = restart[2:0] == 3'b000 && (restart[3] || !accumulator_over[WIDTH-1]);

  assign k_new  = restart_step ? NOMINAL_K : rate_corrected;
  assign k_next = restart[3] ? k_new : rate_lost ? NOMINAL_K : rate_k;
  assign m_next = measure_pulse ? since_reference : rate_m;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rate_k           <= NOMINAL_K;
      rate_m           <= WIDTH'(PERIOD_CYCLES);
      rate_gap         <= WIDTH'(PERIOD_CYCLES - PPS_PERIOD_TS);
      accumulator      <= '0;
      restart          <= 4'b0000;
      restart_step     <= 1'b0;
      restart_load     <= 1'b0;
      restart_position <= '0;
      restart_frame    <= '0;
    end else begin
      restart  <= {restart[2:0], valid_pulse};
      rate_k   <= k_next;
      rate_m   <= m_next;
      rate_gap <= m_next - k_next;

      if (valid_pulse) begin
        restart_step <= step_pulse;
        restart_load <= load_armed;
      end

      // loaded position one Ts on, for the Ts of the fourth add
      if (restart[0]) begin
        if (pps_position == 19'(FRAME_TS - 1)) begin
          restart_position <= '0;
          restart_frame    <= load_frame + 8'd1;
        end else begin
          restart_position <= pps_position + 19'd1;
          restart_frame    <= load_frame;
        end
      end

      if (valid_pulse)                 accumulator <= '0;
      else if (restart[3])             accumulator <= (k_new << 2) - rate_m;
      else if (restart[2:0] == 3'b000) accumulator <= tick ? accumulator_over : accumulator_sum;
    end
  end

  // Ts position
  logic signed [20:0] stepped;
  logic               step_apply;

  assign stepped    = $signed({2'b00, ts_position}) + 21'(step_offset);
  assign step_apply = restart[3] && restart_step;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ts_position  <= '0;
      frame_number <= '0;
    end else if (step_apply) begin
      if (restart_load) begin
        ts_position  <= restart_position;
        frame_number <= restart_frame;
      end else if (stepped < 0) begin
        ts_position  <= 19'(stepped + 21'sd307200);
        frame_number <= frame_number - 8'd1;
      end else if (stepped >= 21'sd307200) begin
        ts_position  <= 19'(stepped - 21'sd307200);
        frame_number <= frame_number + 8'd1;
      end else begin
        ts_position  <= 19'(stepped);
      end
    end else if (tick) begin
      if (ts_position == 19'(FRAME_TS - 1)) begin
        ts_position  <= '0;
        frame_number <= frame_number + 8'd1;
      end else begin
        ts_position  <= ts_position + 19'd1;
      end
    end
  end

  // settling after a step
  logic [6:0] settle_count;
  logic       suppress;
  logic       recompute_start;

  assign suppress = step_pulse || settle_count != 7'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle_count    <= '0;
      recompute_start <= 1'b0;
    end else begin
      if (step_pulse)                settle_count <= 7'd64;
      else if (settle_count != 7'd0) settle_count <= settle_count - 7'd1;
      recompute_start <= step_apply;
    end
  end

  // Symbol counters are rebuilt from the new position by restoring division. Ts
  // that pass meanwhile are queued in pending and replayed one a cycle.
  localparam logic [2:0] REBUILD_IDLE   = 3'd0;
  localparam logic [2:0] REBUILD_HALF   = 3'd1;
  localparam logic [2:0] REBUILD_SPLIT  = 3'd2;
  localparam logic [2:0] REBUILD_SYMBOL = 3'd3;
  localparam logic [2:0] REBUILD_INDEX  = 3'd4;
  localparam logic [2:0] REBUILD_BASE   = 3'd5;
  localparam logic [2:0] REBUILD_SUM    = 3'd6;
  localparam logic [2:0] REBUILD_LOAD   = 3'd7;

  logic [2:0]  rebuild_state;
  logic [18:0] remainder;
  logic [19:0] divisor;
  logic [5:0]  quotient;
  logic [2:0]  rebuild_step;
  logic [7:0]  rebuild_frame;
  logic [4:0]  rebuild_half;
  logic [5:0]  rebuild_index;
  logic [11:0] rebuild_left;
  logic        rebuild_divided;
  logic [12:0] rebuild_count;
  logic [15:0] rebuild_base;
  logic [18:0] rebuild_symbol;
  logic        rebuild_wait;
  logic [4:0]  pending;
  logic        frozen;
  logic        tick_symbol;

  logic [11:0] symbol_left;
  logic [5:0]  symbol_index;
  logic [12:0] half_count;
  logic [15:0] next_half_base;
  logic [1:0]  mu_active;
  logic        boundary_next;

  logic [20:0] difference;
  logic [11:0] active_length;
  logic [11:0] active_first;

  assign difference  = {2'b00, remainder} - {1'b0, divisor};
  assign frozen      = rebuild_state != REBUILD_IDLE || recompute_start || rebuild_wait;
  assign tick_symbol = !frozen && (tick || pending != 5'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rebuild_state   <= REBUILD_IDLE;
      remainder       <= '0;
      divisor         <= '0;
      quotient        <= '0;
      rebuild_step    <= '0;
      rebuild_frame   <= '0;
      rebuild_half    <= '0;
      rebuild_index   <= '0;
      rebuild_left    <= '0;
      rebuild_divided <= 1'b0;
      rebuild_count   <= '0;
      rebuild_base    <= '0;
      rebuild_symbol  <= '0;
      rebuild_wait    <= 1'b0;
      pending         <= '0;
      active_length   <= symbol_length(2'd0);
      active_first    <= first_length(2'd0);
    end else begin
      rebuild_wait  <= rebuild_state == REBUILD_LOAD;
      active_length <= symbol_length(mu_active);
      active_first  <= first_length(mu_active);

      if (recompute_start)  pending <= {4'd0, tick};
      else if (tick && !tick_symbol) pending <= pending + 5'd1;
      else if (!tick && tick_symbol) pending <= pending - 5'd1;

      case (rebuild_state)
        REBUILD_IDLE: begin
          if (recompute_start) begin
            remainder     <= ts_position;
            rebuild_frame <= frame_number;
            divisor       <= 20'(HALF_TS) << 4;
            quotient      <= '0;
            rebuild_step  <= 3'd4;
            rebuild_state <= REBUILD_HALF;
          end
        end

        REBUILD_HALF, REBUILD_SYMBOL: begin
          if (!difference[20]) remainder <= difference[18:0];
          quotient     <= {quotient[4:0], !difference[20]};
          divisor      <= rebuild_state == REBUILD_HALF && rebuild_step == 3'd0 ? 20'(active_first)
                        : divisor >> 1;
          rebuild_step <= rebuild_step - 3'd1;
          if (rebuild_step == 3'd0) begin
            rebuild_state <= rebuild_state == REBUILD_HALF ? REBUILD_SPLIT : REBUILD_INDEX;
          end
        end

        // the first symbol of the half is split off before dividing by the others
        REBUILD_SPLIT: begin
          rebuild_half    <= quotient[4:0];
          quotient        <= '0;
          rebuild_divided <= !difference[20];
          if (difference[20]) begin
            rebuild_state <= REBUILD_INDEX;
          end else begin
            remainder     <= difference[18:0];
            divisor       <= 20'(active_length) << 5;
            rebuild_step  <= 3'd5;
            rebuild_state <= REBUILD_SYMBOL;
          end
        end

        REBUILD_INDEX: begin
          rebuild_index <= rebuild_divided ? quotient + 6'd1 : 6'd0;
          rebuild_left  <= (rebuild_divided ? active_length : active_first) - remainder[11:0];
          rebuild_count <= 13'({rebuild_frame, 4'd0}) + 13'({rebuild_frame, 2'd0})
                         + 13'(rebuild_half);
          rebuild_state <= REBUILD_BASE;
        end

        REBUILD_BASE: begin
          rebuild_base  <= 16'({rebuild_count, 3'd0}) - 16'(rebuild_count);
          rebuild_state <= REBUILD_SUM;
        end

        REBUILD_SUM: begin
          rebuild_symbol <= (19'(rebuild_base) << mu_active) + 19'(rebuild_index);
          rebuild_state  <= REBUILD_LOAD;
        end

        default: rebuild_state <= REBUILD_IDLE;
      endcase
    end
  end

  // symbol machine
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      symbol_left    <= first_length(2'd0);
      symbol_index   <= '0;
      half_count     <= '0;
      symbol         <= '0;
      mu_active      <= 2'd0;
      next_half_base <= 16'd7;
    end else begin
      next_half_base <= half_count == 13'(HALVES - 1) ? 16'd0
                      : 16'({half_count + 13'd1, 3'd0}) - 16'(half_count + 13'd1);

      if (rebuild_state == REBUILD_LOAD) begin
        symbol_left  <= rebuild_left;
        symbol_index <= rebuild_index;
        half_count   <= rebuild_count;
        symbol       <= rebuild_symbol;
      end else if (tick_symbol) begin
        if (symbol_left == 12'd1) begin
          if (symbol_index == last_index(mu_active)) begin
            mu_active    <= numerology;
            symbol_index <= '0;
            symbol_left  <= first_length(numerology);
            half_count   <= half_count == 13'(HALVES - 1) ? 13'd0 : half_count + 13'd1;
            symbol       <= 19'(next_half_base) << numerology;
          end else begin
            symbol_index <= symbol_index + 6'd1;
            symbol_left  <= symbol_length(mu_active);
            symbol       <= symbol + 19'd1;
          end
        end else begin
          symbol_left <= symbol_left - 12'd1;
        end
      end
    end
  end

  assign numerology_active = mu_active;

  // boundary strobe
  assign boundary_next = tick_symbol && symbol_left == 12'd1 && !suppress;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      boundary      <= 1'b0;
      boundary_time <= '0;
    end else begin
      boundary <= boundary_next;
      if (boundary_next) boundary_time <= cycle_next[15:0];
    end
  end

  // holdover control
  logic locked_next;
  logic synchronized;
  logic synchronized_next;
  logic hold_next;
  logic holdover_entry;

  // A loss before the resume boundary is a new entry even though hold never fell.
  assign locked_next       = valid_pulse ? 1'b1 : lost_now ? 1'b0 : locked;
  assign synchronized_next = locked_next && link_up;
  assign hold_next         = !synchronized_next || (hold && !boundary_next);
  assign holdover_entry    = synchronized && !synchronized_next;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      synchronized     <= 1'b0;
      hold             <= 1'b1;
      entry_clear      <= 1'b0;
      admit            <= 1'b0;
      count_holdover   <= '0;
      count_pps_glitch <= '0;
    end else begin
      synchronized     <= synchronized_next;
      hold             <= hold_next;
      entry_clear      <= holdover_entry;
      admit            <= admit_enable && !hold_next;
      count_holdover   <= {3'd0, holdover_entry};
      count_pps_glitch <= {3'd0, glitch};
    end
  end

  // bits that no register keeps
  logic unused_bits;
  assign unused_bits = ^{cfg_data[31:19], phase_wrapped[19], difference[19]};

  // The pulse is reported one cycle after it acts, in the cycle that matches its
  // Ts adds: the add of the reported cycle is the last one on the old K.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      trace_pps       <= 1'b0;
      trace_pps_valid <= 1'b0;
      trace_step      <= 1'b0;
    end else begin
      trace_pps       <= pulse;
      trace_pps_valid <= valid_pulse;
      trace_step      <= step_pulse;
    end
  end

  assign pps_locked = locked;

endmodule
