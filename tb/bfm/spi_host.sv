// SPI host, mode 0 at 12.5 MHz
`timescale 1ps/1ps
module spi_host (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);
  import tb_env_pkg::*;

  localparam realtime HALF_PERIOD_PS = 40000.0;
  localparam realtime CS_GAP_PS      = 120000.0;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  // The card sees an SCK edge three core cycles after the pin and applies a
  // write in the cycle after that.
  localparam int WRITE_EFFECT_CYCLES = 3;

  // An SCK rise at the same time as a core edge may be taken at that edge or at
  // the next, so its write is given the later cycle and marked unsure.
  localparam real EDGE_TOLERANCE = 0.001;

  function automatic longint effect_cycle(realtime rise_time, output bit unsure);
    real    cycle = to_cycle(rise_time);
    longint nearest = longint'($floor(cycle + 0.5));
    unsure = (cycle - real'(nearest) < EDGE_TOLERANCE) && (real'(nearest) - cycle < EDGE_TOLERANCE);
    return (unsure ? nearest + 1 : longint'($ceil(cycle))) + WRITE_EFFECT_CYCLES;
  endfunction

  bit busy;

  initial begin
    sck = 0;
    cs_n = 1;
    mosi = 0;
  end

  task automatic acquire();
    while (busy) wait (!busy);
    busy = 1;
  endtask

  task automatic release_bus();
    mosi = 0;
    cs_n = 1;
    #(CS_GAP_PS);
    busy = 0;
  endtask

  // one bit: MOSI set while SCK is low, MISO taken at the rising edge
  task automatic shift_bit(input logic out_bit, output logic in_bit, output realtime rise_time);
    mosi = out_bit;
    #(HALF_PERIOD_PS);
    sck = 1;
    rise_time = $realtime;
    in_bit = miso;
    #(HALF_PERIOD_PS);
    sck = 0;
  endtask

  task automatic shift_header(logic [7:0] command, logic [15:0] address);
    logic    unused;
    realtime rise_time;
    cs_n = 0;
    for (int i = 7; i >= 0; i--) shift_bit(command[i], unused, rise_time);
    for (int i = 15; i >= 0; i--) shift_bit(address[i], unused, rise_time);
  endtask

  task automatic write_burst(logic [15:0] address, logic [31:0] data[$]);
    acquire();
    shift_header(COMMAND_WRITE, address);
    foreach (data[word]) begin
      logic    unused;
      realtime rise_time;
      bit      unsure;
      for (int i = 31; i >= 0; i--) shift_bit(data[word][i], unused, rise_time);
      if (model != null && cycle_zero_known)
        model.host_write(32'(address + 16'(word)), data[word], effect_cycle(rise_time, unsure), unsure);
      if (receive_model != null)
        receive_model.host_write(32'(address + 16'(word)), data[word],
                                 rise_time + real'(WRITE_EFFECT_CYCLES + 1) * CORE_PERIOD_PS);
    end
    release_bus();
  endtask

  // A burst whose last word is cut short by chip select after a few bits.
  task automatic write_burst_cut(logic [15:0] address, logic [31:0] data[$], int bits);
    logic    unused;
    realtime rise_time;
    bit      unsure;
    acquire();
    shift_header(COMMAND_WRITE, address);
    foreach (data[word]) begin
      int last_bit = (word == data.size() - 1) ? 32 - bits : 0;
      for (int i = 31; i >= last_bit; i--) shift_bit(data[word][i], unused, rise_time);
      if (word < data.size() - 1 && model != null && cycle_zero_known)
        model.host_write(32'(address + 16'(word)), data[word], effect_cycle(rise_time, unsure), unsure);
      if (word < data.size() - 1 && receive_model != null)
        receive_model.host_write(32'(address + 16'(word)), data[word],
                                 rise_time + real'(WRITE_EFFECT_CYCLES + 1) * CORE_PERIOD_PS);
    end
    release_bus();
  endtask

  task automatic read_burst(logic [15:0] address, int count, output logic [31:0] data[$]);
    logic    in_bit;
    realtime rise_time;
    acquire();
    data.delete();
    shift_header(COMMAND_READ, address);
    for (int i = 0; i < 8; i++) shift_bit(1'b0, in_bit, rise_time);
    for (int word = 0; word < count; word++) begin
      logic [31:0] value;
      for (int i = 31; i >= 0; i--) begin
        shift_bit(1'b0, in_bit, rise_time);
        value[i] = in_bit;
      end
      data.push_back(value);
    end
    release_bus();
  endtask

endmodule
