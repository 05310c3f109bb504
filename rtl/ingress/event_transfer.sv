// Carries the in_clk drop counts into core_clk as snapshots of running totals.
// The in_clk side captures its four 8-bit totals and toggles a request, and the
// core side takes the stable snapshot when the toggle arrives and acknowledges.
// The core side then releases the difference to its outputs, at most 15 a cycle.
// Both sides are cleared by power-on reset only, so an in_clk reset loses no count.
module event_transfer (
  input  logic       in_clk,
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic [1:0] runt_events,
  input  logic       giant_event,
  input  logic       overflow_event,
  input  logic       bad_block,
  input  logic       link_up_in,
  output logic [3:0] count_runt,
  output logic [3:0] count_giant,
  output logic [3:0] count_overflow,
  output logic [3:0] count_bad_block
);

  localparam int KINDS = 4;

  // events taken
  // The inputs are flops that the in_clk reset clears asynchronously, so they can
  // clear just before an edge. Each is sampled by one flop of its own on power-on
  // reset, which may lose the event that the reset cuts, and the totals add the
  // sampled copies a cycle later. Adding the inputs straight away could load some
  // bits of a total with the event and others without, and tear it by up to 255.
  // The bad block term is an AND of two flops that both reset to 0, so a reset can
  // only clear it, and runt_events can only fall as its bits clear.
  logic [1:0] runts_taken;
  logic       giant_taken;
  logic       overflow_taken;
  logic       bad_block_taken;

  always_ff @(posedge in_clk or posedge core_rst) begin
    if (core_rst) begin
      runts_taken     <= '0;
      giant_taken     <= 1'b0;
      overflow_taken  <= 1'b0;
      bad_block_taken <= 1'b0;
    end else begin
      runts_taken     <= runt_events;
      giant_taken     <= giant_event;
      overflow_taken  <= overflow_event;
      bad_block_taken <= bad_block && link_up_in;
    end
  end

  // in_clk totals and snapshot
  logic [7:0] total    [KINDS];
  logic [7:0] snapshot [KINDS];
  logic       request;
  logic       ack_in;
  logic       ack;

  sync_bit u_ack (.clk(in_clk), .rst(core_rst), .d(ack), .q(ack_in));

  always_ff @(posedge in_clk or posedge core_rst) begin
    if (core_rst) begin
      request <= 1'b0;
      for (int kind = 0; kind < KINDS; kind++) begin
        total[kind]    <= '0;
        snapshot[kind] <= '0;
      end
    end else begin
      total[0] <= total[0] + {6'd0, runts_taken};
      total[1] <= total[1] + {7'd0, giant_taken};
      total[2] <= total[2] + {7'd0, overflow_taken};
      total[3] <= total[3] + {7'd0, bad_block_taken};
      if (ack_in == request) begin
        for (int kind = 0; kind < KINDS; kind++) snapshot[kind] <= total[kind];
        request <= !request;
      end
    end
  end

  // core side
  logic       request_core;
  logic [7:0] received [KINDS];
  logic [7:0] released [KINDS];
  logic [7:0] pending  [KINDS];
  logic [3:0] step     [KINDS];

  sync_bit u_request (.clk(core_clk), .rst(core_rst), .d(request), .q(request_core));

  always_comb begin
    for (int kind = 0; kind < KINDS; kind++) begin
      pending[kind] = received[kind] - released[kind];
      step[kind]    = (pending[kind] > 8'd15) ? 4'd15 : pending[kind][3:0];
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      ack             <= 1'b0;
      count_runt      <= '0;
      count_giant     <= '0;
      count_overflow  <= '0;
      count_bad_block <= '0;
      for (int kind = 0; kind < KINDS; kind++) begin
        received[kind] <= '0;
        released[kind] <= '0;
      end
    end else begin
      if (request_core != ack) begin
        for (int kind = 0; kind < KINDS; kind++) received[kind] <= snapshot[kind];
        ack <= request_core;
      end
      for (int kind = 0; kind < KINDS; kind++) released[kind] <= released[kind] + {4'd0, step[kind]};
      count_runt      <= step[0];
      count_giant     <= step[1];
      count_overflow  <= step[2];
      count_bad_block <= step[3];
    end
  end

endmodule
