`timescale 1ps/1ps

// Behavioural model of the ECP5 DP16KD block RAM for simulation only
//
// The array is 1,024 rows of 18 bits, laid out as in the INITVAL strings (16 rows of
// 20 bits each, the top two unused). A port of 18 bits reads a row and uses AD1:AD0
// as byte enables, a port of 9 bits reads one half of a row (AD3 picks it), and a
// port of 1, 2 or 4 bits reads the low eight bits of each half in order. With both
// widths 36 the block is the pseudo dual-port of the FIFOs and of yosys's PDPW16KD:
// port A writes {DIB, DIA} to two neighbouring rows with ADA3:ADA0 as byte enables,
// and port B reads them onto {DOB, DOA}. With REGMODE OUTREG a port's output
// register takes its latch at every edge with OCE high, so read data appears one
// edge later. RST clears the latch and the output register and blocks the port's
// write. Other settings, such as an inverted clock or a write on port B in 36-bit
// mode, stop the simulation rather than give wrong data.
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
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter [319:0] INITVAL_00 = '0, parameter [319:0] INITVAL_01 = '0,
    parameter [319:0] INITVAL_02 = '0, parameter [319:0] INITVAL_03 = '0,
    parameter [319:0] INITVAL_04 = '0, parameter [319:0] INITVAL_05 = '0,
    parameter [319:0] INITVAL_06 = '0, parameter [319:0] INITVAL_07 = '0,
    parameter [319:0] INITVAL_08 = '0, parameter [319:0] INITVAL_09 = '0,
    parameter [319:0] INITVAL_0A = '0, parameter [319:0] INITVAL_0B = '0,
    parameter [319:0] INITVAL_0C = '0, parameter [319:0] INITVAL_0D = '0,
    parameter [319:0] INITVAL_0E = '0, parameter [319:0] INITVAL_0F = '0,
    parameter [319:0] INITVAL_10 = '0, parameter [319:0] INITVAL_11 = '0,
    parameter [319:0] INITVAL_12 = '0, parameter [319:0] INITVAL_13 = '0,
    parameter [319:0] INITVAL_14 = '0, parameter [319:0] INITVAL_15 = '0,
    parameter [319:0] INITVAL_16 = '0, parameter [319:0] INITVAL_17 = '0,
    parameter [319:0] INITVAL_18 = '0, parameter [319:0] INITVAL_19 = '0,
    parameter [319:0] INITVAL_1A = '0, parameter [319:0] INITVAL_1B = '0,
    parameter [319:0] INITVAL_1C = '0, parameter [319:0] INITVAL_1D = '0,
    parameter [319:0] INITVAL_1E = '0, parameter [319:0] INITVAL_1F = '0,
    parameter [319:0] INITVAL_20 = '0, parameter [319:0] INITVAL_21 = '0,
    parameter [319:0] INITVAL_22 = '0, parameter [319:0] INITVAL_23 = '0,
    parameter [319:0] INITVAL_24 = '0, parameter [319:0] INITVAL_25 = '0,
    parameter [319:0] INITVAL_26 = '0, parameter [319:0] INITVAL_27 = '0,
    parameter [319:0] INITVAL_28 = '0, parameter [319:0] INITVAL_29 = '0,
    parameter [319:0] INITVAL_2A = '0, parameter [319:0] INITVAL_2B = '0,
    parameter [319:0] INITVAL_2C = '0, parameter [319:0] INITVAL_2D = '0,
    parameter [319:0] INITVAL_2E = '0, parameter [319:0] INITVAL_2F = '0,
    parameter [319:0] INITVAL_30 = '0, parameter [319:0] INITVAL_31 = '0,
    parameter [319:0] INITVAL_32 = '0, parameter [319:0] INITVAL_33 = '0,
    parameter [319:0] INITVAL_34 = '0, parameter [319:0] INITVAL_35 = '0,
    parameter [319:0] INITVAL_36 = '0, parameter [319:0] INITVAL_37 = '0,
    parameter [319:0] INITVAL_38 = '0, parameter [319:0] INITVAL_39 = '0,
    parameter [319:0] INITVAL_3A = '0, parameter [319:0] INITVAL_3B = '0,
    parameter [319:0] INITVAL_3C = '0, parameter [319:0] INITVAL_3D = '0,
    parameter [319:0] INITVAL_3E = '0, parameter [319:0] INITVAL_3F = '0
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

    function automatic logic [1:0] write_mode(input logic [119:0] mode);
        return mode == "WRITETHROUGH" ? 2'd1 : mode == "READBEFOREWRITE" ? 2'd2 : 2'd0;
    endfunction

    function automatic logic [319:0] initial_block(input int index);
        case (index)
            'h00: return INITVAL_00;  'h01: return INITVAL_01;  'h02: return INITVAL_02;  'h03: return INITVAL_03;
            'h04: return INITVAL_04;  'h05: return INITVAL_05;  'h06: return INITVAL_06;  'h07: return INITVAL_07;
            'h08: return INITVAL_08;  'h09: return INITVAL_09;  'h0A: return INITVAL_0A;  'h0B: return INITVAL_0B;
            'h0C: return INITVAL_0C;  'h0D: return INITVAL_0D;  'h0E: return INITVAL_0E;  'h0F: return INITVAL_0F;
            'h10: return INITVAL_10;  'h11: return INITVAL_11;  'h12: return INITVAL_12;  'h13: return INITVAL_13;
            'h14: return INITVAL_14;  'h15: return INITVAL_15;  'h16: return INITVAL_16;  'h17: return INITVAL_17;
            'h18: return INITVAL_18;  'h19: return INITVAL_19;  'h1A: return INITVAL_1A;  'h1B: return INITVAL_1B;
            'h1C: return INITVAL_1C;  'h1D: return INITVAL_1D;  'h1E: return INITVAL_1E;  'h1F: return INITVAL_1F;
            'h20: return INITVAL_20;  'h21: return INITVAL_21;  'h22: return INITVAL_22;  'h23: return INITVAL_23;
            'h24: return INITVAL_24;  'h25: return INITVAL_25;  'h26: return INITVAL_26;  'h27: return INITVAL_27;
            'h28: return INITVAL_28;  'h29: return INITVAL_29;  'h2A: return INITVAL_2A;  'h2B: return INITVAL_2B;
            'h2C: return INITVAL_2C;  'h2D: return INITVAL_2D;  'h2E: return INITVAL_2E;  'h2F: return INITVAL_2F;
            'h30: return INITVAL_30;  'h31: return INITVAL_31;  'h32: return INITVAL_32;  'h33: return INITVAL_33;
            'h34: return INITVAL_34;  'h35: return INITVAL_35;  'h36: return INITVAL_36;  'h37: return INITVAL_37;
            'h38: return INITVAL_38;  'h39: return INITVAL_39;  'h3A: return INITVAL_3A;  'h3B: return INITVAL_3B;
            'h3C: return INITVAL_3C;  'h3D: return INITVAL_3D;  'h3E: return INITVAL_3E;  default: return INITVAL_3F;
        endcase
    endfunction

    // Settings as constant signals. Synthesis reads this file for the ports and
    // parameters only, and would pass a localparam on as a cell parameter.
    logic       wide;
    logic [2:0] select_a;
    logic [2:0] select_b;
    logic       register_a;
    logic       register_b;
    logic       async_reset;
    logic [1:0] mode_a;
    logic [1:0] mode_b;

    assign wide        = DATA_WIDTH_A == 36;
    assign select_a    = chip_select(CSDECODE_A);
    assign select_b    = chip_select(CSDECODE_B);
    assign register_a  = REGMODE_A == "OUTREG";
    assign register_b  = REGMODE_B == "OUTREG";
    assign async_reset = RESETMODE == "ASYNC";
    assign mode_a      = write_mode(WRITEMODE_A);
    assign mode_b      = write_mode(WRITEMODE_B);

    // Settings outside the model
    function automatic bit width_known(input int width);
        return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
    endfunction

    function automatic bit mode_known(input logic [119:0] mode);
        return mode == "NORMAL" || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
    endfunction

    initial begin
        if (!width_known(DATA_WIDTH_A) || !width_known(DATA_WIDTH_B))
            $fatal(1, "DP16KD model: width %0d or %0d is not a DP16KD width", DATA_WIDTH_A, DATA_WIDTH_B);
        if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
            $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if ((DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9) && DATA_WIDTH_A != DATA_WIDTH_B)
            $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (DATA_WIDTH_A == 36 && REGMODE_A != REGMODE_B)
            $fatal(1, "DP16KD model: 36-bit mode needs REGMODE_A equal to REGMODE_B");
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD model: REGMODE %s or %s is not modelled", REGMODE_A, REGMODE_B);
        if (!mode_known(WRITEMODE_A) || !mode_known(WRITEMODE_B))
            $fatal(1, "DP16KD model: WRITEMODE %s or %s is not modelled", WRITEMODE_A, WRITEMODE_B);
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD model: RESETMODE %s is not modelled", RESETMODE);
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD model: clock mux %s or %s is not modelled", CLKAMUX, CLKBMUX);
        if (INIT_DATA != "STATIC")
            $fatal(1, "DP16KD model: INIT_DATA %s is not modelled", INIT_DATA);
    end

    // Pins as buses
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

    // Storage
    /* verilator lint_off MULTIDRIVEN */
    logic [17:0] memory [1024];
    /* verilator lint_on MULTIDRIVEN */

    initial
        for (int row = 0; row < 1024; row++)
            memory[row] = 18'(initial_block(row / 16) >> (20 * (row % 16)));

    // Word placement
    // Every word of 18 bits or less lies in row AD13:AD4. These give the offset of
    // its lowest bit in the row and the bits that a write changes.
    function automatic int word_offset(input int width, input logic [3:0] address);
        case (width)
            1:       return 9 * address[3] + address[2:0];
            2:       return 9 * address[3] + 2 * address[2:1];
            4:       return 9 * address[3] + 4 * address[2];
            9:       return 9 * address[3];
            default: return 0;
        endcase
    endfunction

    function automatic logic [17:0] word_mask(input int width, input logic [3:0] address);
        if (width >= 18)
            return {address[1] ? 9'h1FF : 9'h000, address[0] ? 9'h1FF : 9'h000};
        return 18'(((18'd1 << width) - 18'd1) << word_offset(width, address));
    endfunction

    function automatic logic [17:0] read_field(input int width, input logic [3:0] address,
                                               input logic [17:0] row);
        if (width >= 18)
            return row;
        return (row >> word_offset(width, address)) & 18'((18'd1 << width) - 18'd1);
    endfunction

    function automatic logic [17:0] merge_field(input int width, input logic [3:0] address,
                                                input logic [17:0] row, input logic [17:0] data);
        logic [17:0] mask;
        mask = word_mask(width, address);
        return (row & ~mask) | (18'(data << word_offset(width, address)) & mask);
    endfunction

    // Asynchronous resets
    logic reset_now_a;
    logic reset_now_b;

    assign reset_now_a = async_reset && RSTA;
    assign reset_now_b = async_reset && RSTB;

    // Port A
    // Writes are nonblocking, so a read by the other port at the same edge gets
    // the old word, as a collision does on the device.
    logic        enable_a;
    logic [9:0]  row_a;
    logic [17:0] old_a;
    logic [17:0] merged_a;
    logic [17:0] latch_a;
    logic [17:0] output_a;

    assign enable_a = CEA && {CSA2, CSA1, CSA0} == select_a;
    assign row_a    = address_a[13:4];
    assign old_a    = memory[row_a];
    assign merged_a = merge_field(DATA_WIDTH_A, address_a[3:0], old_a, data_a);

    initial begin
        latch_a  = '0;
        output_a = '0;
    end

    /* verilator lint_off MULTIDRIVEN */
    always @(posedge CLKA or posedge reset_now_a) begin
        if (RSTA) begin
            latch_a  <= '0;
            output_a <= '0;
        end else begin
            if (register_a && OCEA)
                output_a <= latch_a;
            if (enable_a && WEA) begin
                if (wide) begin
                    for (int lane = 0; lane < 4; lane++)
                        if (address_a[lane]) begin
                            if (lane < 2)
                                memory[{address_a[13:5], 1'b0}][9 * lane +: 9] <= data_a[9 * lane +: 9];
                            else
                                memory[{address_a[13:5], 1'b1}][9 * (lane - 2) +: 9] <= data_b[9 * (lane - 2) +: 9];
                        end
                end else begin
                    memory[row_a] <= merged_a;
                    if (mode_a == 2'd1)
                        latch_a <= read_field(DATA_WIDTH_A, address_a[3:0], merged_a);
                    else if (mode_a == 2'd2)
                        latch_a <= read_field(DATA_WIDTH_A, address_a[3:0], old_a);
                end
            end else if (enable_a && !wide) begin
                latch_a <= read_field(DATA_WIDTH_A, address_a[3:0], old_a);
            end
        end
    end

    // Port B
    // In 36-bit mode DIB belongs to port A, so port B only reads. A 36-bit read
    // takes both rows onto {DOB, DOA}.
    logic        enable_b;
    logic [9:0]  row_b;
    logic [17:0] old_b;
    logic [17:0] merged_b;
    logic [35:0] latch_b;
    logic [35:0] output_b;

    assign enable_b = CEB && {CSB2, CSB1, CSB0} == select_b;
    assign row_b    = address_b[13:4];
    assign old_b    = memory[row_b];
    assign merged_b = merge_field(DATA_WIDTH_B, address_b[3:0], old_b, data_b);

    initial begin
        latch_b  = '0;
        output_b = '0;
    end

    always @(posedge CLKB or posedge reset_now_b) begin
        if (RSTB) begin
            latch_b  <= '0;
            output_b <= '0;
        end else begin
            if (register_b && OCEB)
                output_b <= latch_b;
            if (enable_b && WEB && wide) begin
                $fatal(1, "DP16KD model: write on port B in 36-bit mode at %0t", $time);
            end else if (enable_b && WEB) begin
                memory[row_b] <= merged_b;
                if (mode_b == 2'd1)
                    latch_b <= 36'(read_field(DATA_WIDTH_B, address_b[3:0], merged_b));
                else if (mode_b == 2'd2)
                    latch_b <= 36'(read_field(DATA_WIDTH_B, address_b[3:0], old_b));
            end else if (enable_b && wide) begin
                latch_b <= {memory[{address_b[13:5], 1'b1}], memory[{address_b[13:5], 1'b0}]};
            end else if (enable_b) begin
                latch_b <= 36'(read_field(DATA_WIDTH_B, address_b[3:0], old_b));
            end
        end
    end
    /* verilator lint_on MULTIDRIVEN */
    /* verilator lint_on WIDTHTRUNC */
    /* verilator lint_on WIDTHEXPAND */

    // Outputs
    // A 36-bit read puts its low half on DOA.
    logic [17:0] out_a;
    logic [17:0] out_b;
    logic [35:0] shown_b;

    assign shown_b = register_b ? output_b : latch_b;

    assign out_a = wide ? shown_b[17:0] : register_a ? output_a : latch_a;
    assign out_b = wide ? shown_b[35:18] : shown_b[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
