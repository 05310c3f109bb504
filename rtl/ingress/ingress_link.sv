// Ingress LVDS link: edge clock, input delays and x2 gearing around ingress_logic
module ingress_link (
  input  logic        pin_clk,
  input  logic        pin_frame,
  input  logic [7:0]  pin_data,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        in_soft_reset,

  output logic        rx_valid,
  output logic [63:0] rx_data,
  output logic        rx_sop,
  output logic        rx_eop,
  output logic [2:0]  rx_bytes,
  output logic        rx_crc_ok,
  output logic        rx_abort,
  output logic        rx_cut,
  output logic        link_up,

  output logic [3:0]  count_runt,
  output logic [3:0]  count_giant,
  output logic [3:0]  count_overflow,
  output logic [3:0]  count_bad_block,
  output logic [3:0]  count_link_loss,

  output logic        in_clk_out,
  output logic [8:0][6:0] trace_lane_tap,
  output logic        trace_trained
);

  // edge clock and in_clk
  logic eclk;
  logic in_clk;
  logic eclk_stop;
  logic divider_reset;

  ECLKSYNCB u_eclk_sync (
    .ECLKI (pin_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) u_clock_divider (
    .CLKI    (eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (in_clk)
  );

  assign in_clk_out = in_clk;

  // lanes 0 to 7 carry data bits, lane 8 the frame flag
  logic [8:0]  lane_pins;
  logic [8:0]  lane_delayed;
  logic [35:0] lane_samples;
  logic [8:0]  delay_loadn;
  logic [8:0]  delay_move;
  logic        delay_direction;

  assign lane_pins = {pin_frame, pin_data};

  for (genvar lane = 0; lane < 9; lane++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A         (lane_pins[lane]),
      .LOADN     (delay_loadn[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction),
      .Z         (lane_delayed[lane]),
      /* verilator lint_off PINCONNECTEMPTY */
      .CFLAG     ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    // Q0 is the earliest of the four bits
    IDDRX2F u_gearing (
      .D       (lane_delayed[lane]),
      .SCLK    (in_clk),
      .ECLK    (eclk),
      .RST     (divider_reset),
      .ALIGNWD (1'b0),
      .Q0      (lane_samples[4*lane]),
      .Q1      (lane_samples[4*lane + 1]),
      .Q2      (lane_samples[4*lane + 2]),
      .Q3      (lane_samples[4*lane + 3])
    );
  end

  logic [62:0] lane_tap;

  ingress_logic u_logic (
    .in_clk          (in_clk),
    .lane_samples    (lane_samples),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .in_soft_reset   (in_soft_reset),
    .eclk_stop       (eclk_stop),
    .divider_reset   (divider_reset),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_sop          (rx_sop),
    .rx_eop          (rx_eop),
    .rx_bytes        (rx_bytes),
    .rx_crc_ok       (rx_crc_ok),
    .rx_abort        (rx_abort),
    .rx_cut          (rx_cut),
    .link_up         (link_up),
    .count_runt      (count_runt),
    .count_giant     (count_giant),
    .count_overflow  (count_overflow),
    .count_bad_block (count_bad_block),
    .count_link_loss (count_link_loss),
    .trace_lane_tap  (lane_tap),
    .trace_trained   (trace_trained)
  );

  assign trace_lane_tap = lane_tap;

endmodule
