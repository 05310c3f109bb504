// Fabric stand-in for the transmit port's output cells, read ahead of the RTL for
// out-of-context runs only. nextpnr packs an ODDRX1F only next to a top-level pad,
// which a unit placed alone does not have. The paths into the cells are timed into
// one flop per output, the cells themselves only in the full design.

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) Q <= 1'b0;
    else     Q <= D0 ^ D1;
  end
endmodule
