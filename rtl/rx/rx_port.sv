// RGMII receive port: input delays and DDR cells on the PHY's own clock, two flop
// stages, the receive MAC and the receive FIFO, whose read side runs in up_clk,
// and the clock watchdog. The rx_clk domain is held in reset while its clock is
// absent or its soft reset is set. Frame outcomes leave as 4-bit Gray counts in
// their own clocks.
module rx_port #(
  parameter int DELAY_TAPS = 59
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rx_soft_reset,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  input  logic        up_clk,
  input  logic        up_rst,
  output logic        up_frame_ready,
  output logic        up_word_valid,
  output logic [31:0] up_data,
  output logic        up_last,
  output logic [1:0]  up_bytes,
  input  logic        up_read,

  output logic [31:0] count_gray,
  output logic        rx_clock_present
);

  logic rx_clk;

  assign rx_clk = rgmii_rxc;

  // input cells
  logic [4:0] pins;
  logic [4:0] delayed;
  logic [4:0] rising_bits;
  logic [4:0] falling_bits;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  // The data delay matches the insertion delay of RXC from its PCLK pin to the
  // IDDRX1F, so the 2 ns centring given by the PHY holds at the flops. 59 taps of
  // about 25 ps is what nextpnr sets for DEL_MODE "SCLK_ZEROHOLD", the mode that
  // Lattice characterizes for this match, and a port whose RXC takes a longer path
  // to the clock network gets more.
  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (DELAY_TAPS)
    ) u_delay (
      .A (pins[lane]),
      .Z (delayed[lane])
    );

    IDDRX1F u_sample (
      .D    (delayed[lane]),
      .SCLK (rx_clk),
      .RST  (1'b0),
      .Q0   (rising_bits[lane]),
      .Q1   (falling_bits[lane])
    );
  end

  // base reset of the watchdog divider, the FIFO write side and the counts,
  // power-on only
  logic base_run;
  logic base_rst;

  sync_bit u_base_release (.clk(rx_clk), .rst(core_rst), .d(1'b1), .q(base_run));

  assign base_rst = !base_run;

  // rx_clk / 8 for the watchdog
  logic [2:0] divider;

  always_ff @(posedge rx_clk or posedge base_rst) begin
    if (base_rst) divider <= '0;
    else          divider <= divider + 1'b1;
  end

  // watchdog in core_clk
  localparam int QUIET_LIMIT = 64;
  localparam int START_EDGES = 4;

  logic       toggle_sync;
  logic       toggle_last;
  logic       toggle_edge;
  logic [5:0] quiet;
  logic [2:0] edges;

  sync_bit u_toggle (.clk(core_clk), .rst(core_rst), .d(divider[2]), .q(toggle_sync));

  assign toggle_edge = toggle_sync ^ toggle_last;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      toggle_last      <= 1'b0;
      quiet            <= '0;
      edges            <= '0;
      rx_clock_present <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_edge) begin
        quiet <= '0;
        if (edges != 3'(START_EDGES)) edges <= edges + 1'b1;
        if (edges == 3'(START_EDGES - 1)) rx_clock_present <= 1'b1;
      end else if (quiet == 6'(QUIET_LIMIT - 1)) begin
        edges            <= '0;
        rx_clock_present <= 1'b0;
      end else begin
        quiet <= quiet + 1'b1;
      end
    end
  end

  // rx_clk domain reset, also the gate of the MAC's output strobes
  logic rx_request;
  logic rx_run;
  /* verilator lint_off SYNCASYNCNET */ logic rx_rst; /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) rx_request <= 1'b1;
    else          rx_request <= rx_soft_reset || !rx_clock_present;
  end

  sync_bit u_rx_release (.clk(rx_clk), .rst(rx_request), .d(1'b1), .q(rx_run));

  assign rx_rst = !rx_run;

  // input pipeline
  // The MAC tends to be placed far from the pads, near the uplink merge, so the
  // sampled bits cross that distance through two plain flops. The MAC sees the
  // pins two cycles later, and its RX_DV history is kept through the domain reset,
  // so a frame that begins in the first cycle after the reset is still received.
  logic [4:0] rising_near;
  logic [4:0] falling_near;
  logic [4:0] rising_far;
  logic [4:0] falling_far;

  always_ff @(posedge rx_clk) begin
    rising_near  <= rising_bits;
    falling_near <= falling_bits;
    rising_far   <= rising_near;
    falling_far  <= falling_near;
  end

  // front end: RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;

  assign rx_byte = {falling_far[3:0], rising_far[3:0]};
  assign rx_dv   = rising_far[4];
  assign rx_er   = rising_far[4] ^ falling_far[4];

  // receive MAC
  logic        mac_running;
  logic        frame_start;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic [1:0]  word_bytes;
  logic        frame_pass;
  logic        frame_drop;
  logic [7:0]  events;

  rx_mac u_mac (
    .clk           (rx_clk),
    .rst           (rx_rst),
    .base_rst      (base_rst),
    .rx_byte       (rx_byte),
    .rx_dv         (rx_dv),
    .rx_er         (rx_er),
    .running       (mac_running),
    .frame_start   (frame_start),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_bytes    (word_bytes),
    .frame_pass    (frame_pass),
    .frame_drop    (frame_drop),
    .count_error   (events[1]),
    .count_runt    (events[2]),
    .count_giant   (events[3]),
    .count_bad_fcs (events[4])
  );

  // power-on reset in up_clk
  logic up_base_run;
  logic up_base_rst;

  sync_bit u_up_base_release (.clk(up_clk), .rst(core_rst), .d(1'b1), .q(up_base_run));

  assign up_base_rst = !up_base_run;

  // receive FIFO
  rx_frame_fifo u_fifo (
    .wr_clk          (rx_clk),
    .wr_base_rst     (base_rst),
    .wr_running      (mac_running),
    .frame_start     (frame_start),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_bytes      (word_bytes),
    .frame_pass      (frame_pass),
    .frame_drop      (frame_drop),
    .count_overflow  (events[5]),
    .count_reset     (events[6]),
    .rd_clk          (up_clk),
    .rd_base_rst     (up_base_rst),
    .rd_domain_rst   (up_rst),
    .up_frame_ready  (up_frame_ready),
    .up_word_valid   (up_word_valid),
    .up_data         (up_data),
    .up_last         (up_last),
    .up_bytes        (up_bytes),
    .up_read         (up_read),
    .count_forwarded (events[0]),
    .count_cut       (events[7])
  );

  // Gray counts
  // Events 0 and 7 are counted in up_clk, the others in rx_clk. Every count has
  // the power-on reset of its clock, so a domain reset never moves it backwards.
  for (genvar event_index = 0; event_index < 8; event_index++) begin : g_count
    logic [3:0] count;
    logic [3:0] count_next;
    logic [3:0] gray;

    assign count_next = count + 1'b1;
    assign count_gray[4*event_index +: 4] = gray;

    if (event_index == 0 || event_index == 7) begin : g_up
      always_ff @(posedge up_clk or posedge up_base_rst) begin
        if (up_base_rst) begin
          count <= '0;
          gray  <= '0;
        end else if (events[event_index]) begin
          count <= count_next;
          gray  <= count_next ^ (count_next >> 1);
        end
      end
    end else begin : g_rx
      always_ff @(posedge rx_clk or posedge base_rst) begin
        if (base_rst) begin
          count <= '0;
          gray  <= '0;
        end else if (events[event_index]) begin
          count <= count_next;
          gray  <= count_next ^ (count_next >> 1);
        end
      end
    end
  end

endmodule
