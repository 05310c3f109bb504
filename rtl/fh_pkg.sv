// Shared sizes and helpers of the shaper card
package fh_pkg;

  // Not every unit uses every constant, so unused ones are expected here.
  /* verilator lint_off UNUSEDPARAM */

  // card sizes
  localparam int NUM_PORTS      = 8;
  localparam int FLOWS_PER_PORT = 32;
  localparam int NUM_FLOWS      = NUM_PORTS * FLOWS_PER_PORT;

  // frames
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 1518;
  localparam int MAX_FRAME_WORDS = (MAX_FRAME_BYTES + 7) / 8;

  // port buffer
  localparam int CELL_BYTES   = 32;
  localparam int CELL_WORDS   = 4;
  localparam int NUM_CELLS    = 768;
  localparam int BUFFER_WORDS = NUM_CELLS * CELL_WORDS;

  // shaper timing, core cycles
  localparam int GRANT_LATENCY     = 24;
  localparam int DECISION_INTERVAL = 8;
  localparam int GAP_CYCLES        = 9;

  // flow counter kinds
  localparam logic [2:0] KIND_SENT          = 3'd0;
  localparam logic [2:0] KIND_LATE          = 3'd1;
  localparam logic [2:0] KIND_EARLY_HORIZON = 3'd2;
  localparam logic [2:0] KIND_EARLY_CELLS   = 3'd3;
  localparam logic [2:0] KIND_EARLY_SHARE   = 3'd4;
  localparam logic [2:0] KIND_OVER_BUDGET   = 3'd5;
  localparam logic [2:0] KIND_FLUSH         = 3'd6;
  localparam logic [2:0] KIND_CRC           = 3'd7;

  // register map bases
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0001;
  localparam logic [15:0] ADDR_STATUS       = 16'h0002;
  localparam logic [15:0] ADDR_PPS_POSITION = 16'h0003;
  localparam logic [15:0] ADDR_FRAME_LOAD   = 16'h0004;
  localparam logic [15:0] ADDR_RESET_CTRL   = 16'h0005;
  localparam logic [15:0] ADDR_ECC_INJECT   = 16'h0006;
  localparam logic [15:0] ADDR_TIMEBASE     = 16'h0007;
  localparam logic [15:0] ADDR_PHY_CONTROL  = 16'h0008;
  localparam logic [15:0] ADDR_MDIO_COMMAND = 16'h0009;
  localparam logic [15:0] ADDR_MDIO_DATA    = 16'h000A;
  localparam logic [15:0] ADDR_CONFIG_ERROR = 16'h000B;
  localparam logic [15:0] ADDR_GLOBAL_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_FLOW_CONFIG  = 16'h1000;
  localparam logic [15:0] ADDR_CLASSIFIER   = 16'h2000;
  localparam logic [15:0] ADDR_FLOW_COUNT   = 16'h4000;
  localparam logic [31:0] CARD_ID           = 32'h4648_0600;

  // flow configuration fields
  localparam logic [2:0] FIELD_TIMING     = 3'd0;
  localparam logic [2:0] FIELD_WINDOW     = 3'd1;
  localparam logic [2:0] FIELD_CREDIT     = 3'd2;
  localparam logic [2:0] FIELD_SHARE      = 3'd3;
  localparam logic [2:0] FIELD_CREDIT_NOW = 3'd4;
  localparam logic [2:0] FIELD_QUEUE      = 3'd5;
  localparam logic [2:0] FIELD_CLASS      = 3'd6;

  // Wire time of preamble, SFD and frame: 0.75 core cycles a byte, rounded up
  function automatic logic [11:0] wire_cycles(input logic [10:0] length);
    logic [11:0] bytes;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    bytes  = {1'b0, length} + 12'd8;
    scaled = {bytes, 2'b00} - {2'b00, bytes} + 14'd3;
    return scaled[13:2];
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
