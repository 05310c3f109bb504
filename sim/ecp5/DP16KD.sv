`timescale 1ps/1ps

// Behavioural model of the ECP5 DP16KD block RAM for simulation only
//
// The array is 1,024 rows of 18 bits, in the layout of the INITVAL strings (each
// holds 16 rows of 20 bits, the top two of each unused). A 9-bit word is one half
// of a row, and words of 1, 2 and 4 bits take the low eight bits of each half in
// order, so the ninth bit is not reachable in those modes. In 18-bit mode AD1 and
// AD0 enable the upper and lower half of a write. A width of 36 on both ports is the
// pseudo dual-port mode that yosys places for 36-bit memories: port A writes
// {DIB, DIA} with AD3 to AD0 as the four byte enables, and port B reads onto
// {DOB, DOA}, a word taking two neighbouring rows. Only what synthesis places is
// modelled, so the output register and other width pairs stop the simulation
// instead of giving wrong data.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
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
    input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  logic ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  logic CEA, OCEA, CLKA, WEA, RSTA,
    input  logic CSA2, CSA1, CSA0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  logic ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  logic CEB, OCEB, CLKB, WEB, RSTB,
    input  logic CSB2, CSB1, CSB0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    /* verilator lint_on UNUSEDPARAM */

    // INITVAL string of one block of 16 rows
    function automatic logic [319:0] initial_block(input int index);
        case (index)
            0: return INITVAL_00;
            1: return INITVAL_01;
            2: return INITVAL_02;
            3: return INITVAL_03;
            4: return INITVAL_04;
            5: return INITVAL_05;
            6: return INITVAL_06;
            7: return INITVAL_07;
            8: return INITVAL_08;
            9: return INITVAL_09;
            10: return INITVAL_0A;
            11: return INITVAL_0B;
            12: return INITVAL_0C;
            13: return INITVAL_0D;
            14: return INITVAL_0E;
            15: return INITVAL_0F;
            16: return INITVAL_10;
            17: return INITVAL_11;
            18: return INITVAL_12;
            19: return INITVAL_13;
            20: return INITVAL_14;
            21: return INITVAL_15;
            22: return INITVAL_16;
            23: return INITVAL_17;
            24: return INITVAL_18;
            25: return INITVAL_19;
            26: return INITVAL_1A;
            27: return INITVAL_1B;
            28: return INITVAL_1C;
            29: return INITVAL_1D;
            30: return INITVAL_1E;
            31: return INITVAL_1F;
            32: return INITVAL_20;
            33: return INITVAL_21;
            34: return INITVAL_22;
            35: return INITVAL_23;
            36: return INITVAL_24;
            37: return INITVAL_25;
            38: return INITVAL_26;
            39: return INITVAL_27;
            40: return INITVAL_28;
            41: return INITVAL_29;
            42: return INITVAL_2A;
            43: return INITVAL_2B;
            44: return INITVAL_2C;
            45: return INITVAL_2D;
            46: return INITVAL_2E;
            47: return INITVAL_2F;
            48: return INITVAL_30;
            49: return INITVAL_31;
            50: return INITVAL_32;
            51: return INITVAL_33;
            52: return INITVAL_34;
            53: return INITVAL_35;
            54: return INITVAL_36;
            55: return INITVAL_37;
            56: return INITVAL_38;
            57: return INITVAL_39;
            58: return INITVAL_3A;
            59: return INITVAL_3B;
            60: return INITVAL_3C;
            61: return INITVAL_3D;
            62: return INITVAL_3E;
            63: return INITVAL_3F;
            default: return '0;
        endcase
    endfunction

    // Chip select code from its "0bxyz" string, taken as five bytes
    function automatic logic [2:0] chip_select_code(input logic [39:0] text);
        logic [2:0] code;
        if (text[39:24] != "0b") return 3'bxxx;
        for (int i = 0; i < 3; i++) begin
            if (text[8 * i +: 8] == "1") code[i] = 1'b1;
            else if (text[8 * i +: 8] == "0") code[i] = 1'b0;
            else return 3'bxxx;
        end
        return code;
    endfunction

    function automatic bit width_supported(input int width);
        return width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
    endfunction

    // Settings check
    initial begin
        if (!(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) &&
            (!width_supported(DATA_WIDTH_A) || !width_supported(DATA_WIDTH_B)))
            $fatal(1, "%m: DP16KD data width %0d/%0d is not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (DATA_WIDTH_A != DATA_WIDTH_B && (DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9))
            $fatal(1, "%m: DP16KD mixed widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "%m: DP16KD output register is not modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "%m: DP16KD RESETMODE %s is not modelled", RESETMODE);
        if ((^chip_select_code(CSDECODE_A)) === 1'bx || (^chip_select_code(CSDECODE_B)) === 1'bx)
            $fatal(1, "%m: DP16KD chip select code %s/%s is not understood", CSDECODE_A, CSDECODE_B);
        if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
            (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE"))
            $fatal(1, "%m: DP16KD write mode %s/%s is not modelled", WRITEMODE_A, WRITEMODE_B);
        if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
            $fatal(1, "%m: DP16KD clock selection %s/%s is not modelled", CLKAMUX, CLKBMUX);
    end

    // Array, kept as 2,048 halves of nine bits and written by both ports
    /* verilator lint_off MULTIDRIVEN */
    logic [8:0] halves [2048];
    /* verilator lint_on MULTIDRIVEN */

    initial begin
        logic [319:0] block;
        for (int half = 0; half < 2048; half++) begin
            block = initial_block(half / 32);
            halves[half] = block[20 * ((half / 2) % 16) + 9 * (half % 2) +: 9];
        end
    end

    // A word of 1, 2 or 4 bits lies in one half, at this half and bit offset.
    function automatic int narrow_half(input int width, input logic [13:0] address);
        return (int'(address) >> $clog2(width)) * width / 8;
    endfunction

    function automatic int narrow_offset(input int width, input logic [13:0] address);
        return (int'(address) >> $clog2(width)) * width % 8;
    endfunction

    function automatic logic [17:0] read_word(input int width, input logic [13:0] address);
        logic [8:0] half;
        case (width)
            18: return {halves[2 * int'(address[13:4]) + 1], halves[2 * int'(address[13:4])]};
            9:  return {9'd0, halves[int'(address[13:3])]};
            default: begin
                half = halves[narrow_half(width, address)];
                return {9'd0, (half >> narrow_offset(width, address)) & 9'((18'd1 << width) - 18'd1)};
            end
        endcase
    endfunction

    // The data a read of the written address gives after the write
    function automatic logic [17:0] written_word(input int width, input logic [13:0] address,
                                                 input logic [17:0] data, input logic [17:0] old_word);
        case (width)
            18: return {address[1] ? data[17:9] : old_word[17:9], address[0] ? data[8:0] : old_word[8:0]};
            9:  return {9'd0, data[8:0]};
            default: return data & ((18'd1 << width) - 18'd1);
        endcase
    endfunction

    // Port A
    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                             ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire        clock_a   = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire        select_a  = {CSA2, CSA1, CSA0} == chip_select_code(CSDECODE_A);
    wire        reset_a   = RSTA && RESETMODE == "ASYNC";
    logic [17:0] data_out_a;

    initial data_out_a = '0;

    // Port B
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                             ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        clock_b   = (CLKBMUX == "INV") ? !CLKB : CLKB;
    wire        select_b  = {CSB2, CSB1, CSB0} == chip_select_code(CSDECODE_B);
    wire        reset_b   = RSTB && RESETMODE == "ASYNC";
    logic [17:0] data_out_b;

    initial data_out_b = '0;

    // Read data of the 36-bit mode
    logic [35:0] data_out_wide;

    initial data_out_wide = '0;

    // The halves are written with nonblocking assignments, so a read by the other
    // port in the same time step gets the old data, as a collision does on the
    // device. A synchronous reset clears the output and blocks the port's write.
    always @(posedge clock_a or posedge reset_a) begin
        if (DATA_WIDTH_A == 36) begin
            if (!reset_a && !RSTA && CEA && select_a && WEA)
                for (int group = 0; group < 4; group++)
                    if (address_a[group])
                        halves[4 * int'(address_a[13:5]) + group] <=
                            (group < 2) ? data_in_a[9 * group +: 9] : data_in_b[9 * (group - 2) +: 9];
        end else if (reset_a || RSTA) begin
            data_out_a <= '0;
        end else if (CEA && select_a) begin
            logic [17:0] old_word;
            logic [17:0] new_word;
            old_word = read_word(DATA_WIDTH_A, address_a);
            new_word = written_word(DATA_WIDTH_A, address_a, data_in_a, old_word);
            if (WEA) begin
                case (DATA_WIDTH_A)
                    18: begin
                        if (address_a[0]) halves[2 * int'(address_a[13:4])] <= data_in_a[8:0];
                        if (address_a[1]) halves[2 * int'(address_a[13:4]) + 1] <= data_in_a[17:9];
                    end
                    9: halves[int'(address_a[13:3])] <= data_in_a[8:0];
                    default: begin
                        logic [8:0] mask;
                        mask = 9'(((18'd1 << DATA_WIDTH_A) - 18'd1) << narrow_offset(DATA_WIDTH_A, address_a));
                        halves[narrow_half(DATA_WIDTH_A, address_a)] <=
                            (halves[narrow_half(DATA_WIDTH_A, address_a)] & ~mask) |
                            (9'(data_in_a << narrow_offset(DATA_WIDTH_A, address_a)) & mask);
                    end
                endcase
                if (WRITEMODE_A == "WRITETHROUGH") data_out_a <= new_word;
                else if (WRITEMODE_A == "READBEFOREWRITE") data_out_a <= old_word;
            end else begin
                data_out_a <= old_word;
            end
        end
    end

    always @(posedge clock_b or posedge reset_b) begin
        if (DATA_WIDTH_B == 36) begin
            if (reset_b || RSTB) begin
                data_out_wide <= '0;
            end else if (CEB && select_b) begin
                if (WEB) $fatal(1, "%m: DP16KD write on the read port of the 36-bit mode");
                data_out_wide <= {halves[4 * int'(address_b[13:5]) + 3], halves[4 * int'(address_b[13:5]) + 2],
                                  halves[4 * int'(address_b[13:5]) + 1], halves[4 * int'(address_b[13:5])]};
            end
        end else if (reset_b || RSTB) begin
            data_out_b <= '0;
        end else if (CEB && select_b) begin
            logic [17:0] old_word;
            logic [17:0] new_word;
            old_word = read_word(DATA_WIDTH_B, address_b);
            new_word = written_word(DATA_WIDTH_B, address_b, data_in_b, old_word);
            if (WEB) begin
                case (DATA_WIDTH_B)
                    18: begin
                        if (address_b[0]) halves[2 * int'(address_b[13:4])] <= data_in_b[8:0];
                        if (address_b[1]) halves[2 * int'(address_b[13:4]) + 1] <= data_in_b[17:9];
                    end
                    9: halves[int'(address_b[13:3])] <= data_in_b[8:0];
                    default: begin
                        logic [8:0] mask;
                        mask = 9'(((18'd1 << DATA_WIDTH_B) - 18'd1) << narrow_offset(DATA_WIDTH_B, address_b));
                        halves[narrow_half(DATA_WIDTH_B, address_b)] <=
                            (halves[narrow_half(DATA_WIDTH_B, address_b)] & ~mask) |
                            (9'(data_in_b << narrow_offset(DATA_WIDTH_B, address_b)) & mask);
                    end
                endcase
                if (WRITEMODE_B == "WRITETHROUGH") data_out_b <= new_word;
                else if (WRITEMODE_B == "READBEFOREWRITE") data_out_b <= old_word;
            end else begin
                data_out_b <= old_word;
            end
        end
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
        (DATA_WIDTH_B == 36) ? data_out_wide[17:0] : data_out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
        (DATA_WIDTH_B == 36) ? data_out_wide[35:18] : data_out_b;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_on WIDTHEXPAND */

endmodule
