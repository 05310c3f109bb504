// Launch and capture flop pair whose clocks can each be taken through a chain of LUTs
module hold_pair #(
    parameter int LAUNCH_LUTS  = 0,
    parameter int CAPTURE_LUTS = 0
) (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic launch_clock;
    logic capture_clock;
    logic launch;
    logic capture;

    lut_chain #(.STAGES(LAUNCH_LUTS))  u_launch_delay  (.a(clk), .z(launch_clock));
    lut_chain #(.STAGES(CAPTURE_LUTS)) u_capture_delay (.a(clk), .z(capture_clock));

    always_ff @(posedge launch_clock) launch <= d;

    always_ff @(posedge capture_clock) capture <= launch;

    assign q = capture;

endmodule

// Clock delay line
// Each stage is an instantiated buffer LUT marked keep, so synthesis cannot fold the
// chain and the clock edge leaves it several LUT and routing delays late.
module lut_chain #(
    parameter int STAGES = 0
) (
    input  logic a,
    output logic z
);

    logic [STAGES:0] chain;

    assign chain[0] = a;

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buffer (
            .A(chain[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[stage + 1])
        );
    end

    assign z = chain[STAGES];

endmodule
