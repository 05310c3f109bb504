// Uplink LVDS transmitter. PLL B's 300 MHz output drives the edge clocks of banks
// 2 and 3 through ECLKBRIDGECS and one ECLKSYNCB, and CLKDIVF makes up_clk from it.
// The edge clock is started with its divider and serializers released while it is
// stopped, so all ten ODDRX2F begin on the same edge. The lanes carry the words of
// the uplink merge, bit time 0 on D0.
module uplink_tx (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        up_eclk,
  input  logic        up_rst,

  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_flag,

  output logic        up_clk,
  output logic        up_clock_ready,

  output logic        lvds_out_clk,
  output logic        lvds_out_frame,
  output logic [7:0]  lvds_out_data
);

  // edge clock
  logic bridge_clk;
  logic eclk;
  logic eclk_stop;
  logic divider_reset;

  // CLK1 stays unconnected because nextpnr cannot route a constant to it.
  /* verilator lint_off PINCONNECTEMPTY */
  ECLKBRIDGECS u_bridge (
    .CLK0   (up_eclk),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (bridge_clk)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ECLKSYNCB u_eclk_sync (
    .ECLKI (bridge_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) u_clock_divider (
    .CLKI    (eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (up_clk)
  );

  // up_clk / 8 for the start-up check
  logic       divider_run;
  logic [2:0] divider;

  sync_bit u_divider_release (.clk(up_clk), .rst(divider_reset), .d(1'b1), .q(divider_run));

  always_ff @(posedge up_clk or negedge divider_run) begin
    if (!divider_run) divider <= '0;
    else              divider <= divider + 1'b1;
  end

  // start-up sequence in core_clk
  localparam int STOP_CYCLES    = 16;
  localparam int RELEASE_CYCLES = 8;
  localparam int START_LIMIT    = 64;
  localparam int START_EDGES    = 4;

  typedef enum logic [1:0] {
    START_STOPPED,
    START_RELEASED,
    START_WAITING,
    START_RUNNING
  } start_state_t;

  start_state_t state;
  logic [5:0]   timer;
  logic [2:0]   edges;
  logic         toggle_sync;
  logic         toggle_last;
  logic         toggle_edge;

  sync_bit u_toggle (.clk(core_clk), .rst(core_rst), .d(divider[2]), .q(toggle_sync));

  assign toggle_edge = toggle_sync ^ toggle_last;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      state          <= START_STOPPED;
      timer          <= '0;
      edges          <= '0;
      toggle_last    <= 1'b0;
      eclk_stop      <= 1'b1;
      divider_reset  <= 1'b1;
      up_clock_ready <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      timer       <= timer + 1'b1;

      case (state)
        START_STOPPED: begin
          if (timer == 6'(STOP_CYCLES - 1)) begin
            state         <= START_RELEASED;
            timer         <= '0;
            divider_reset <= 1'b0;
          end
        end

        START_RELEASED: begin
          if (timer == 6'(RELEASE_CYCLES - 1)) begin
            state     <= START_WAITING;
            timer     <= '0;
            edges     <= '0;
            eclk_stop <= 1'b0;
          end
        end

        START_WAITING: begin
          if (toggle_edge) edges <= edges + 1'b1;
          if (edges == 3'(START_EDGES)) begin
            state          <= START_RUNNING;
            up_clock_ready <= 1'b1;
          end else if (timer == 6'(START_LIMIT - 1)) begin
            state         <= START_STOPPED;
            timer         <= '0;
            eclk_stop     <= 1'b1;
            divider_reset <= 1'b1;
          end
        end

        default: ;
      endcase
    end
  end

  // lane words, one register next to the serializers
  logic [31:0] data_word;
  logic [3:0]  flag_word;

  always_ff @(posedge up_clk or posedge up_rst) begin
    if (up_rst) begin
      data_word <= '0;
      flag_word <= '0;
    end else begin
      data_word <= lane_data;
      flag_word <= lane_flag;
    end
  end

  // serializers, data lanes 0 to 7 then the frame lane, and the forwarded clock
  logic [9:0] lane_pins;

  for (genvar lane = 0; lane < 10; lane++) begin : g_lane
    logic [3:0] word;

    if (lane == 9) begin : g_clock
      assign word = 4'b0101;
    end else if (lane == 8) begin : g_frame
      assign word = flag_word;
    end else begin : g_data
      assign word = {data_word[24 + lane], data_word[16 + lane], data_word[8 + lane], data_word[lane]};
    end

    ODDRX2F u_serializer (
      .SCLK (up_clk),
      .ECLK (eclk),
      .RST  (divider_reset),
      .D0   (word[0]),
      .D1   (word[1]),
      .D2   (word[2]),
      .D3   (word[3]),
      .Q    (lane_pins[lane])
    );
  end

  assign lvds_out_data  = lane_pins[7:0];
  assign lvds_out_frame = lane_pins[8];
  assign lvds_out_clk   = lane_pins[9];

endmodule
