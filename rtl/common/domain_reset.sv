// Reset of a clock domain that the host can hold, released two edges after the request falls
module domain_reset (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic base_rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic request,
  output logic rst
);

  logic run;

  sync_bit u_release (.clk(clk), .rst(request), .d(1'b1), .q(run));

  assign rst = !run;

endmodule
