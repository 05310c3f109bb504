// A register crossing from one input clock to another through a two-flop synchronizer
module crossing_pair (
    input  logic clk_a,
    input  logic clk_b,
    input  logic d,
    output logic q
);

    logic launch;
    logic [1:0] stages;

    always_ff @(posedge clk_a) launch <= d;

    always_ff @(posedge clk_b) stages <= {stages[0], launch};

    assign q = stages[1];

endmodule
