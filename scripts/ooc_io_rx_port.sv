// Fabric stand-ins for the receive port's input cells, read ahead of the RTL for
// out-of-context runs only. nextpnr packs a DELAYG or IDDRX1F only next to a top-level
// pad, which a unit placed alone does not have. The paths behind the cells are timed
// from one flop per output, the cells themselves only in the full design.

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  assign Z = A;
endmodule

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= D;
      Q1 <= !D;
    end
  end
endmodule
