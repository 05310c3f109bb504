// Reset of a clock domain that the host can hold
module domain_reset (
  input  logic clk,
  input  logic base_rst,
  input  logic request,
  output logic rst
);

  // The request is synchronized, so the reset asserts just after an edge of the
  // domain's own clock and every flop it clears sees the clear between the same
  // two edges. A word or count that crosses to another clock is then never
  // cleared in part. base_rst asserts it at once, since the clock may not run yet.
  sync_bit #(.RESET_VALUE(1'b1)) u_sync (.clk(clk), .rst(base_rst), .d(request), .q(rst));

endmodule
