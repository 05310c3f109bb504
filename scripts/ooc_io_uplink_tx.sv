// Fabric stand-ins for the uplink transmitter's clock and output cells, read ahead
// of the RTL for out-of-context runs only. nextpnr packs an ODDRX2F only next to a
// top-level pad and routes the edge clock cells only on their dedicated wires, which
// a unit placed alone does not have. The edge clock and up_clk are therefore one
// net here, constrained a third above up_clk's 150 MHz, and each serializer is one
// flop on up_clk. The 300 MHz edge clock itself is timed in neither run.

module ECLKBRIDGECS (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL,
  output logic ECSOUT
);
  assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  assign ECLKO = ECLKI;
endmodule

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
  assign CDIVX = CLKI;
endmodule

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  input  logic D2,
  input  logic D3,
  output logic Q
);
  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) Q <= 1'b0;
    else     Q <= D0 ^ D1 ^ D2 ^ D3;
  end
endmodule
