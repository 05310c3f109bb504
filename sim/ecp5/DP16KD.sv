`timescale 1ps/1ps

// Behavioural model of the ECP5 DP16KD for simulation only
//
// Two organisations are modelled: 1,024 x 18 on both ports, and 512 x 36 with
// port A writing and port B reading (DATA_WIDTH_A = DATA_WIDTH_B = 36, the mode that
// PDPW16KD maps to). At a clock edge with CE high and the chip selects equal to
// CSDECODE, a port writes when WE is high and otherwise reads into its output latch.
// In 18-bit mode AD1:AD0 are the byte enables and AD13:AD4 the address, in 36-bit
// mode ADA3:ADA0 are the byte enables and AD13:AD5 the address. With REGMODE
// OUTREG the output register takes the latch at every edge with OCE high, so read
// data appears two edges after its address. RST clears the latch and the output
// register, at the edge (RESETMODE SYNC) or at once (ASYNC), and blocks a write on
// its port. Other widths, and 36-bit mode with REGMODE_A and REGMODE_B unequal,
// stop the simulation. Initial contents are zero.
/* verilator lint_off UNUSEDPARAM */
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter GSR = "ENABLED"
) (
    input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  logic ADA4, ADA3, ADA2, ADA1, ADA0,
    input  logic CEA, OCEA, CLKA, WEA, RSTA,
    input  logic CSA2, CSA1, CSA0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  logic ADB4, ADB3, ADB2, ADB1, ADB0,
    input  logic CEB, OCEB, CLKB, WEB, RSTB,
    input  logic CSB2, CSB1, CSB0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    /* verilator lint_on UNUSEDPARAM */

    /* verilator lint_off WIDTHEXPAND */
    /* verilator lint_off WIDTHTRUNC */
    function automatic logic [2:0] chip_select(input logic [39:0] decode);
        for (int value = 0; value < 8; value++)
            if (decode == {"0b", value[2] ? "1" : "0", value[1] ? "1" : "0", value[0] ? "1" : "0"})
                return 3'(value);
        return 3'd0;
    endfunction

    // Settings as constant signals. Synthesis reads this file for the ports and
    // parameters only, and would pass a localparam on as a cell parameter.
    logic       wide;
    logic [2:0] select_a;
    logic [2:0] select_b;
    logic       register_a;
    logic       register_b;
    logic       async_reset;
    logic [1:0] through_a;
    logic [1:0] through_b;

    assign wide        = DATA_WIDTH_A == 36;
    assign select_a    = chip_select(CSDECODE_A);
    assign select_b    = chip_select(CSDECODE_B);
    assign register_a  = REGMODE_A == "OUTREG";
    assign register_b  = REGMODE_B == "OUTREG";
    assign async_reset = RESETMODE == "ASYNC";
    assign through_a   = WRITEMODE_A == "WRITETHROUGH" ? 2'd1 : WRITEMODE_A == "READBEFOREWRITE" ? 2'd2 : 2'd0;
    assign through_b   = WRITEMODE_B == "WRITETHROUGH" ? 2'd1 : WRITEMODE_B == "READBEFOREWRITE" ? 2'd2 : 2'd0;

    initial begin
        if (!((DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)))
            $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (DATA_WIDTH_A == 36 && (REGMODE_A == "OUTREG") != (REGMODE_B == "OUTREG"))
            $fatal(1, "DP16KD model: 36-bit mode needs REGMODE_A equal to REGMODE_B");
    end
    /* verilator lint_on WIDTHTRUNC */
    /* verilator lint_on WIDTHEXPAND */

    // Pins as buses
    // Address bits 3:2 only matter for the 9-bit and narrower widths.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] data_a;
    logic [17:0] data_b;
    logic [13:0] address_a;
    logic [13:0] address_b;

    assign data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    assign data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                        ADA4, ADA3, ADA2, ADA1, ADA0};
    assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                        ADB4, ADB3, ADB2, ADB1, ADB0};
    /* verilator lint_on UNUSEDSIGNAL */

    // Storage
    // A 36-bit word i is held as the 18-bit words 2i (DIA) and 2i + 1 (DIB).
    logic [17:0] memory [1024];

    initial
        for (int index = 0; index < 1024; index++)
            memory[index] = '0;

    // Port A
    logic        enable_a;
    logic        reset_now_a;
    logic [17:0] latch_a;
    logic [17:0] output_a;
    logic [17:0] merged_a;
    logic [9:0]  row_a;

    assign enable_a    = CEA && {CSA2, CSA1, CSA0} == select_a;
    assign reset_now_a = async_reset && RSTA;
    assign row_a       = address_a[13:4];

    always_comb begin
        merged_a = memory[row_a];
        if (address_a[0]) merged_a[8:0]  = data_a[8:0];
        if (address_a[1]) merged_a[17:9] = data_a[17:9];
    end

    initial begin
        latch_a = '0;
        output_a = '0;
    end

    /* verilator lint_off MULTIDRIVEN */
    always @(posedge CLKA or posedge reset_now_a) begin
        if (RSTA) begin
            latch_a    <= '0;
            output_a <= '0;
        end else begin
            if (register_a && OCEA)
                output_a <= latch_a;
            if (enable_a && WEA) begin
                if (wide) begin
                    for (int lane = 0; lane < 4; lane++)
                        if (address_a[lane]) begin
                            if (lane < 2)
                                memory[{address_a[13:5], 1'b0}][9 * (lane % 2) +: 9] <= data_a[9 * (lane % 2) +: 9];
                            else
                                memory[{address_a[13:5], 1'b1}][9 * (lane % 2) +: 9] <= data_b[9 * (lane % 2) +: 9];
                        end
                end else begin
                    memory[row_a] <= merged_a;
                    if (through_a == 2'd1)
                        latch_a <= merged_a;
                    else if (through_a == 2'd2)
                        latch_a <= memory[row_a];
                end
            end else if (enable_a && !wide) begin
                latch_a <= memory[row_a];
            end
        end
    end

    // Port B
    // In 36-bit mode port B reads both halves, and its latch and register drive DOA and DOB.
    logic        enable_b;
    logic        reset_now_b;
    logic [35:0] latch_b;
    logic [35:0] output_b;
    logic [17:0] merged_b;
    logic [9:0]  row_b;

    assign enable_b    = CEB && {CSB2, CSB1, CSB0} == select_b;
    assign reset_now_b = async_reset && RSTB;
    assign row_b       = address_b[13:4];

    always_comb begin
        merged_b = memory[row_b];
        if (address_b[0]) merged_b[8:0]  = data_b[8:0];
        if (address_b[1]) merged_b[17:9] = data_b[17:9];
    end

    initial begin
        latch_b = '0;
        output_b = '0;
    end

    always @(posedge CLKB or posedge reset_now_b) begin
        if (RSTB) begin
            latch_b    <= '0;
            output_b <= '0;
        end else begin
            if (register_b && OCEB)
                output_b <= latch_b;
            if (wide) begin
                if (enable_b)
                    latch_b <= {memory[{address_b[13:5], 1'b1}], memory[{address_b[13:5], 1'b0}]};
            end else if (enable_b && WEB) begin
                memory[row_b] <= merged_b;
                if (through_b == 2'd1)
                    latch_b[17:0] <= merged_b;
                else if (through_b == 2'd2)
                    latch_b[17:0] <= memory[row_b];
            end else if (enable_b) begin
                latch_b[17:0] <= memory[row_b];
            end
        end
    end
    /* verilator lint_on MULTIDRIVEN */

    // Outputs
    logic [17:0] out_a;
    logic [17:0] out_b;

    always_comb begin
        if (wide) begin
            out_a = register_b ? output_b[17:0] : latch_b[17:0];
            out_b = register_b ? output_b[35:18] : latch_b[35:18];
        end else begin
            out_a = register_a ? output_a : latch_a;
            out_b = register_b ? output_b[17:0] : latch_b[17:0];
        end
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
