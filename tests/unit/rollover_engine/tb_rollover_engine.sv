`timescale 1ns/1ps

// Unit testbench of rollover_engine: entries from A, O and C, and the power-on clear

// verilator coverage_off
module tb_rollover_engine;
  import fh_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;

  initial forever begin
    #5 core_clk = 1'b1;
    #5 core_clk = 1'b0;
  end

  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic next_cycle();
    @(posedge core_clk);
    #1;
  endtask

  // design under test
  logic            memory_clear = 1'b0;
  logic [11:0]     memory_clear_address = '0;
  logic            cfg_write = 1'b0;
  logic            cfg_read = 1'b0;
  logic [15:0]     cfg_address = '0;
  logic [31:0]     cfg_data = '0;
  logic [31:0]     read_data;
  logic [7:0]      port_cfg_write;
  logic [8*16-1:0] port_cfg_address;
  logic [8*32-1:0] port_cfg_data;
  logic [7:0]      port_boundary = '0;
  logic [18:0]     symbol = '0;
  logic [15:0]     boundary_time = '0;
  logic            hold = 1'b0;
  logic [1:0]      numerology = '0;
  logic [7:0]      entry_write;
  logic [8*5-1:0]  entry_flow;
  logic [8*8-1:0]  entry_tag;
  logic [8*16-1:0] entry_open;
  logic [8*16-1:0] entry_close;
  logic [7:0]      jump_clear;
  logic            config_error;

  // the ports' copies of the bus, a cycle late and with zero data in reset, as in fh_top
  always_ff @(posedge core_clk) begin
    port_cfg_write   <= core_rst ? 8'd0 : {8{cfg_write}};
    port_cfg_address <= {8{cfg_address}};
    port_cfg_data    <= core_rst ? '0 : {8{cfg_data}};
  end

  rollover_engine u_rollover (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .memory_clear         (memory_clear),
    .memory_clear_address (memory_clear_address),
    .cfg_write            (cfg_write),
    .cfg_read             (cfg_read),
    .cfg_address          (cfg_address),
    .cfg_data             (cfg_data),
    .read_data            (read_data),
    .port_cfg_write       (port_cfg_write),
    .port_cfg_address     (port_cfg_address),
    .port_cfg_data        (port_cfg_data),
    .port_boundary        (port_boundary),
    .symbol               (symbol),
    .boundary_time        (boundary_time),
    .hold                 (hold),
    .numerology           (numerology),
    .entry_write          (entry_write),
    .entry_flow           (entry_flow),
    .entry_tag            (entry_tag),
    .entry_open           (entry_open),
    .entry_close          (entry_close),
    .jump_clear           (jump_clear),
    .config_error         (config_error)
  );

  int    errors = 0;
  string first_failure = "";

  function automatic void fail(input string text);
    if (errors == 0)
      first_failure = $sformatf("cycle %0d: %s", cycle, text);
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // configuration of every flow, as the host wrote it
  logic [3:0]  advance [NUM_FLOWS];
  logic [15:0] open_offset [NUM_FLOWS];
  logic [15:0] close_offset [NUM_FLOWS];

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
    repeat (2) next_cycle();
    data = read_data;
  endtask

  // power-on reset with the clear sweep of clock_reset, released two cycles after it
  task automatic power_on_reset();
    core_rst  = 1'b1;
    cfg_write = 1'b0;
    cfg_read  = 1'b0;
    cfg_data  = '0;
    repeat (3) next_cycle();
    for (int index = 0; index < 4096; index++) begin
      memory_clear         = 1'b1;
      memory_clear_address = 12'(index);
      next_cycle();
    end
    memory_clear = 1'b0;
    repeat (2) next_cycle();
    core_rst = 1'b0;
    repeat (3) next_cycle();
  endtask

  // One boundary on every port: each port writes every flow once, from the
  // symbol and time set in the cycle before its strobe.
  task automatic check_boundary(input string where);
    int          seen [NUM_PORTS][FLOWS_PER_PORT];
    logic [18:0] base_symbol = 19'($urandom_range(300000));
    logic [15:0] base_time = 16'($urandom());

    foreach (seen[port, flow]) seen[port][flow] = 0;
    symbol        = base_symbol;
    boundary_time = base_time;
    next_cycle();
    port_boundary = '1;
    next_cycle();
    port_boundary = '0;

    repeat (40) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (entry_write[port]) begin
          int          flow = int'(entry_flow[5*port +: 5]);
          int          global = FLOWS_PER_PORT * port + flow;
          logic [7:0]  tag = base_symbol[7:0] + 8'(advance[global]);
          logic [15:0] open = base_time + open_offset[global];
          logic [15:0] close = (close_offset[global] > open_offset[global]) ? base_time + close_offset[global] : open;
          seen[port][flow]++;
          if (entry_tag[8*port +: 8] !== tag || entry_open[16*port +: 16] !== open
              || entry_close[16*port +: 16] !== close)
            fail($sformatf("%s: flow %0d entry tag %0d open %0d close %0d, expected %0d %0d %0d", where, global,
                           entry_tag[8*port +: 8], entry_open[16*port +: 16], entry_close[16*port +: 16],
                           tag, open, close));
        end
      end
      next_cycle();
    end

    foreach (seen[port, flow])
      if (seen[port][flow] != 1)
        fail($sformatf("%s: flow %0d written %0d times", where, FLOWS_PER_PORT * port + flow, seen[port][flow]));
    if (config_error !== 1'b0)
      fail($sformatf("%s: configuration error raised", where));
  endtask

  task automatic check_host_copy(input string where);
    logic [31:0] value;
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      host_read(ADDR_FLOW_CONFIG + 16'(8 * flow) + 16'(FIELD_TIMING), value);
      if (value !== {28'd0, advance[flow]})
        fail($sformatf("%s: TIMING of flow %0d reads %h, expected A %0d", where, flow, value, advance[flow]));
      host_read(ADDR_FLOW_CONFIG + 16'(8 * flow) + 16'(FIELD_WINDOW), value);
      if (value !== {close_offset[flow], open_offset[flow]})
        fail($sformatf("%s: WINDOW of flow %0d reads %h, expected %h", where, flow, value,
                       {close_offset[flow], open_offset[flow]}));
    end
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 5;
    void'($urandom(seed));
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      advance[flow]      = '0;
      open_offset[flow]  = '0;
      close_offset[flow] = '0;
    end

    power_on_reset();
    check_boundary("first power-on");

    // every flow configured, windows in range at numerology 0
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      advance[flow]      = 4'($urandom_range(15));
      open_offset[flow]  = 16'($urandom_range(6000));
      close_offset[flow] = open_offset[flow] + 16'($urandom_range(5000, 1));
      host_write(ADDR_FLOW_CONFIG + 16'(8 * flow) + 16'(FIELD_TIMING), {18'd0, 6'($urandom()), 4'd0, advance[flow]});
      host_write(ADDR_FLOW_CONFIG + 16'(8 * flow) + 16'(FIELD_WINDOW), {close_offset[flow], open_offset[flow]});
    end
    next_cycle();
    check_host_copy("configured");
    check_boundary("configured");

    // a power-on reset clears A, O and C in every port and in the host copy
    power_on_reset();
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      advance[flow]      = '0;
      open_offset[flow]  = '0;
      close_offset[flow] = '0;
    end
    check_host_copy("after the power-on clear");
    check_boundary("after the power-on clear");

    if (errors == 0) begin
      $display("TEST unit_rollover_engine PASS");
      $finish;
    end else begin
      $display("TEST unit_rollover_engine FAIL %0d errors, first at %s", errors, first_failure);
      $fatal(1);
    end
  end

endmodule
