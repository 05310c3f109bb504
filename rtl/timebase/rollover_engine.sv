// Window rollover: rewrites one window entry of every flow after each boundary.
//
// Each port has its own copy of the walk, started by that port's registered copy
// of the boundary strobe, so flow f is written in cycle f + 2 after the timebase's
// strobe with tag = s + A, open = t_B + O and close = t_B + C. A port keeps A, O and
// C in its own small LUT memory, written from its own copy of the configuration bus
// and read one flow ahead, and a block RAM copy of all 256 flows answers host reads.
// A port also keeps the newest target it has written for each flow and skips a
// write whose target is not newer, so that lowering A never moves a written window.
module rollover_engine
  import fh_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             memory_clear,
  input  logic [11:0]      memory_clear_address,

  input  logic             cfg_write,
  input  logic             cfg_read,
  input  logic [15:0]      cfg_address,
  input  logic [31:0]      cfg_data,
  output logic [31:0]      read_data,

  input  logic [7:0]       port_cfg_write,
  input  logic [8*16-1:0]  port_cfg_address,
  input  logic [8*32-1:0]  port_cfg_data,

  input  logic [7:0]       port_boundary,
  input  logic [18:0]      symbol,
  input  logic [15:0]      boundary_time,
  input  logic             hold,
  input  logic [1:0]       numerology,

  output logic [7:0]       entry_write,
  output logic [8*5-1:0]   entry_flow,
  output logic [8*8-1:0]   entry_tag,
  output logic [8*16-1:0]  entry_open,
  output logic [8*16-1:0]  entry_close,
  output logic [7:0]       jump_clear,

  output logic             config_error
);

  // window limits of each numerology
  logic [15:0] open_limit;
  logic [15:0] close_limit;

  always_ff @(posedge core_clk) begin
    case (numerology)
      2'd0:    begin open_limit <= 16'd6687; close_limit <= 16'd13375; end
      2'd1:    begin open_limit <= 16'd3343; close_limit <= 16'd6687;  end
      2'd2:    begin open_limit <= 16'd1671; close_limit <= 16'd3343;  end
      default: begin open_limit <= 16'd835;  close_limit <= 16'd1671;  end
    endcase
  end

  // host access decode
  logic       flow_config;
  logic [7:0] global_flow;
  logic       timing_write;
  logic       window_write;

  assign flow_config  = cfg_address[15:11] == ADDR_FLOW_CONFIG[15:11];
  assign global_flow  = cfg_address[10:3];
  assign timing_write = cfg_write && flow_config && cfg_address[2:0] == FIELD_TIMING;
  assign window_write = cfg_write && flow_config && cfg_address[2:0] == FIELD_WINDOW;

  logic [7:0]   pass_bad;
  logic [4:0]   pass_first [0:NUM_PORTS-1];

  generate
    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
      logic [15:0] address;
      logic        selected;
      logic        advance_write;
      logic        offset_write;

      assign address       = port_cfg_address[16*port +: 16];
      assign selected      = address[15:11] == ADDR_FLOW_CONFIG[15:11] && address[10:8] == 3'(port);
      assign advance_write = port_cfg_write[port] && selected && address[2:0] == FIELD_TIMING;
      assign offset_write  = port_cfg_write[port] && selected && address[2:0] == FIELD_WINDOW;

      // walk over the flows
      // The walk does not look at hold, so it always runs all 32 flows and comes
      // back to flow 0. Hold only gates the writes, and it cannot fall during a
      // walk because it falls in a boundary cycle.
      logic        active;
      logic        walking;
      logic        walk_last;
      logic [4:0]  walk_flow;
      logic [4:0]  read_flow;
      logic [7:0]  symbol_base;
      logic [7:0]  previous_base;
      logic        base_follows;
      logic [15:0] time_base;
      logic        write_pending;
      logic        write_taken;

      assign walking   = port_boundary[port] || active;
      assign walk_last = walking && walk_flow == 5'd31;
      assign read_flow = walk_flow + 5'(walking);

      always_ff @(posedge core_clk) begin
        if (core_rst) begin
          active        <= 1'b0;
          walk_flow     <= '0;
          write_pending <= 1'b0;
        end else begin
          active        <= walking && !walk_last;
          write_pending <= write_taken;
          if (walking) walk_flow <= walk_flow + 5'd1;
        end
      end

      // Symbol and boundary time are copied here while the port is idle and then
      // held through the walk, since they are stable from the boundary cycle on.
      always_ff @(posedge core_clk) begin
        if (!walking) begin
          symbol_base  <= symbol[7:0];
          time_base    <= boundary_time;
          base_follows <= symbol[7:0] == previous_base + 8'd1;
        end
        if (walk_last) previous_base <= symbol_base;
      end

      // configuration memories
      // Each port registers the power-on sweep on its own, so that no one flop
      // drives the write ports of all eight ports across the die. The port's copy
      // of the write data is zero while core_rst is asserted, so the sweep needs
      // only the address mux.
      (* keep *) logic       clearing;
      (* keep *) logic [4:0] clear_flow;

      always_ff @(posedge core_clk) begin
        clearing   <= memory_clear;
        clear_flow <= memory_clear_address[4:0];
      end

      logic [3:0]  advance_memory [0:FLOWS_PER_PORT-1];
      logic [31:0] window_memory [0:FLOWS_PER_PORT-1];
      logic [31:0] data;
      logic [4:0]  write_flow;
      logic [3:0]  advance;
      logic [31:0] window;

      // zeros at configuration
      initial begin
        for (int flow = 0; flow < FLOWS_PER_PORT; flow++) begin
          advance_memory[flow] = '0;
          window_memory[flow]  = '0;
        end
      end

      assign data       = port_cfg_data[32*port +: 32];
      assign write_flow = clearing ? clear_flow : address[7:3];

      always_ff @(posedge core_clk) begin
        if (advance_write || clearing) advance_memory[write_flow] <= data[3:0];
      end

      always_ff @(posedge core_clk) begin
        if (offset_write || clearing) window_memory[write_flow] <= data;
      end

      always_ff @(posedge core_clk) begin
        advance <= advance_memory[read_flow];
        window  <= window_memory[read_flow];
      end

      // range check
      // A window outside the limits gets close equal to open, so every frame of
      // the flow is dropped late and none can leave outside a window.
      logic       out_of_range;
      logic       seen_bad;
      logic [4:0] first_bad;

      assign out_of_range = window[15:0] >= open_limit || window[31:16] <= window[15:0] ||
                            window[31:16] > close_limit;

      // The power-on value O = C = 0 means no window and is not reported. The
      // report is kept a cycle behind the walk, which keeps the range compare off
      // the enables of first_bad.
      logic       reported;
      logic       checking;
      logic [4:0] checked_flow;

      always_ff @(posedge core_clk) begin
        if (core_rst) checking <= 1'b0;
        else          checking <= walking;
        reported     <= out_of_range && window != '0;
        checked_flow <= walk_flow;
      end

      always_ff @(posedge core_clk) begin
        if (core_rst) begin
          seen_bad             <= 1'b0;
          first_bad            <= '0;
          pass_bad[port]       <= 1'b0;
          pass_first[port]     <= '0;
        end else if (checking) begin
          if (checked_flow == 5'd0) begin
            seen_bad  <= reported;
            first_bad <= '0;
          end else if (reported && !seen_bad) begin
            seen_bad  <= 1'b1;
            first_bad <= checked_flow;
          end
          if (checked_flow == 5'd31) begin
            pass_bad[port]   <= seen_bad || reported;
            pass_first[port] <= seen_bad ? first_bad : 5'd31;
          end
        end
      end

      // newest target written
      // A write whose target is not newer than the newest one written for the flow
      // is skipped, so a TIMING write that lowers A never moves a window that is
      // already written. The memory keeps how far the newest target lies ahead of
      // the boundary, 0 to 15 symbols, which turns the tag comparison into a 4-bit
      // one. It is trusted only after a whole walk with hold low and while each
      // boundary's tag follows the last one, because holdover clears the shaper's
      // entries and a numerology change or a timebase step makes the tags jump.
      logic [3:0] lead_memory [0:FLOWS_PER_PORT-1];
      logic [3:0] lead;
      logic [3:0] lead_next;
      logic       trusted;

      initial begin
        for (int flow = 0; flow < FLOWS_PER_PORT; flow++) lead_memory[flow] = '0;
      end

      always_ff @(posedge core_clk) begin
        lead <= lead_memory[read_flow];
      end

      assign write_taken = walking && !(trusted && base_follows && lead > advance);
      assign lead_next   = write_taken ? advance : lead - 4'd1;

      always_ff @(posedge core_clk) begin
        if (walking) lead_memory[walk_flow] <= lead_next;
      end

      always_ff @(posedge core_clk) begin
        if (core_rst || hold) trusted <= 1'b0;
        else if (walk_last)   trusted <= 1'b1;
      end

      // entry outputs
      always_ff @(posedge core_clk) begin
        entry_flow[port*5 +: 5]    <= walk_flow;
        entry_tag[port*8 +: 8]     <= symbol_base + 8'(advance);
        entry_open[port*16 +: 16]  <= time_base + window[15:0];
        entry_close[port*16 +: 16] <= out_of_range ? time_base + window[15:0] : time_base + window[31:16];
      end

      // A write still in flight when hold rises is dropped, so that no entry
      // becomes valid again after entry_clear.
      assign entry_write[port] = write_pending && !hold;

      // After a jump of the tags the port's entries are cleared in the cycle
      // before the walk's first write reaches the shaper, because the entry of
      // the other parity would keep a tag of the old numbering.
      assign jump_clear[port] = port_boundary[port] && !base_follows;
    end
  endgenerate

  // lowest flow out of range in the last pass
  logic [8:0] error_value;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_value <= '0;
    end else begin
      error_value <= '0;
      for (int port = NUM_PORTS - 1; port >= 0; port--) begin
        if (pass_bad[port]) error_value <= {1'b1, 3'(port), pass_first[port]};
      end
    end
  end

  assign config_error = error_value[8];

  // host reads from a copy of all flows, TIMING at 0 to 255 and WINDOW at 256 to 511
  // The power-on sweep takes over the copy's one port while core_rst holds the
  // host off and cfg_data at zero, as in each port's memories.
  logic [31:0] shadow_memory [0:511];
  logic [31:0] shadow;
  logic [8:0]  shadow_index;
  logic        read_pending;
  logic        read_hit;
  logic        error_read;
  logic        shadow_clearing;
  logic [8:0]  shadow_clear_index;

  always_ff @(posedge core_clk) begin
    shadow_clearing    <= memory_clear;
    shadow_clear_index <= memory_clear_address[8:0];
  end

  initial begin
    for (int index = 0; index < 512; index++) shadow_memory[index] = '0;
  end

  assign shadow_index = shadow_clearing ? shadow_clear_index : {cfg_address[0], global_flow};

  always_ff @(posedge core_clk) begin
    if (timing_write)                         shadow_memory[shadow_index] <= {28'd0, cfg_data[3:0]};
    else if (window_write || shadow_clearing) shadow_memory[shadow_index] <= cfg_data;
  end

  // The block RAM output goes through one more register before the answer mux,
  // because its clock-to-out took most of the cycle. The answer then comes three
  // cycles after cfg_read, as the port units' do, which host_spi still takes.
  logic [31:0] shadow_held;
  logic        read_settled;

  always_ff @(posedge core_clk) begin
    shadow      <= shadow_memory[shadow_index];
    shadow_held <= shadow;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_pending <= 1'b0;
      read_settled <= 1'b0;
      read_hit     <= 1'b0;
      error_read   <= 1'b0;
      read_data    <= '0;
    end else begin
      read_pending <= cfg_read;
      read_settled <= read_pending;
      if (cfg_read) begin
        read_hit   <= flow_config && cfg_address[2:1] == 2'b00;
        error_read <= cfg_address == ADDR_CONFIG_ERROR;
      end
      if (read_settled) read_data <= read_hit ? shadow_held : error_read ? {23'd0, error_value} : '0;
    end
  end

  // The tag needs no wrap at N_mu because N_mu is a multiple of 256.
  logic unused_bits;
  assign unused_bits = ^{symbol[18:8], memory_clear_address[11:9]};

endmodule
