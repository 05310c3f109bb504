`timescale 1ps/1ps

// Self-checking testbench for the ECP5 primitive models

// Edge k of a clock must lie within 1 ps of first_edge + k * PERIOD_NUM / PERIOD_DEN.
module clock_check #(
    parameter longint PERIOD_NUM = 8000,
    parameter longint PERIOD_DEN = 1
) (
    input  logic   clock,
    input  logic   enable,
    output longint edges,
    output longint first_edge,
    output longint errors
);

    longint offset;

    initial begin
        edges = 0;
        first_edge = 0;
        errors = 0;
    end

    always @(posedge clock) begin
        if (enable) begin
            if (edges == 0)
                first_edge = $time;
            offset = ($time - first_edge) * PERIOD_DEN - edges * PERIOD_NUM;
            if (offset > PERIOD_DEN || offset < -PERIOD_DEN) begin
                if (errors < 4)
                    $display("  %m: edge %0d at %0t is %0d/%0d ps off", edges, $time, offset, PERIOD_DEN);
                errors = errors + 1;
            end
            edges = edges + 1;
        end
    end

endmodule

// DP16KD with its pins as buses: DIA is data[17:0] and DIB data[35:18], DOA and DOB likewise
module ram_pins #(
    parameter integer WIDTH = 36,
    parameter REGMODE = "NOREG",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter RESETMODE = "SYNC"
) (
    input  logic        write_clock,
    input  logic        write_enable,
    input  logic [2:0]  write_select,
    input  logic [13:0] write_address,
    input  logic [35:0] write_data,
    input  logic        read_clock,
    input  logic        read_enable,
    input  logic        output_enable,
    input  logic        reset,
    input  logic [2:0]  read_select,
    input  logic [13:0] read_address,
    output logic [35:0] read_data
);

    logic [17:0] data_a;
    logic [17:0] data_b;
    logic [13:0] pins_a;
    logic [13:0] pins_b;

    assign data_a = write_data[17:0];
    assign data_b = WIDTH == 36 ? write_data[35:18] : 18'd0;
    assign pins_a = write_address;
    assign pins_b = read_address;

    DP16KD #(
        .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH),
        .REGMODE_A(WIDTH == 36 ? REGMODE : "NOREG"), .REGMODE_B(REGMODE),
        .CSDECODE_A(CSDECODE_A), .CSDECODE_B(CSDECODE_B),
        .WRITEMODE_A(WRITEMODE_A), .WRITEMODE_B(WRITEMODE_B), .RESETMODE(RESETMODE)
    ) ram (
        .CLKA(write_clock), .CEA(write_enable), .WEA(write_enable), .OCEA(1'b1), .RSTA(1'b0),
        .CSA2(write_select[2]), .CSA1(write_select[1]), .CSA0(write_select[0]),
        .ADA13(pins_a[13]), .ADA12(pins_a[12]), .ADA11(pins_a[11]), .ADA10(pins_a[10]), .ADA9(pins_a[9]),
        .ADA8(pins_a[8]), .ADA7(pins_a[7]), .ADA6(pins_a[6]), .ADA5(pins_a[5]), .ADA4(pins_a[4]),
        .ADA3(pins_a[3]), .ADA2(pins_a[2]), .ADA1(pins_a[1]), .ADA0(pins_a[0]),
        .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]), .DIA13(data_a[13]),
        .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]), .DIA9(data_a[9]), .DIA8(data_a[8]),
        .DIA7(data_a[7]), .DIA6(data_a[6]), .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]),
        .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
        .DOA17(read_data[17]), .DOA16(read_data[16]), .DOA15(read_data[15]), .DOA14(read_data[14]),
        .DOA13(read_data[13]), .DOA12(read_data[12]), .DOA11(read_data[11]), .DOA10(read_data[10]),
        .DOA9(read_data[9]), .DOA8(read_data[8]), .DOA7(read_data[7]), .DOA6(read_data[6]), .DOA5(read_data[5]),
        .DOA4(read_data[4]), .DOA3(read_data[3]), .DOA2(read_data[2]), .DOA1(read_data[1]), .DOA0(read_data[0]),
        .CLKB(read_clock), .CEB(read_enable), .WEB(1'b0), .OCEB(output_enable), .RSTB(reset),
        .CSB2(read_select[2]), .CSB1(read_select[1]), .CSB0(read_select[0]),
        .ADB13(pins_b[13]), .ADB12(pins_b[12]), .ADB11(pins_b[11]), .ADB10(pins_b[10]), .ADB9(pins_b[9]),
        .ADB8(pins_b[8]), .ADB7(pins_b[7]), .ADB6(pins_b[6]), .ADB5(pins_b[5]), .ADB4(pins_b[4]),
        .ADB3(pins_b[3]), .ADB2(pins_b[2]), .ADB1(pins_b[1]), .ADB0(pins_b[0]),
        .DIB17(data_b[17]), .DIB16(data_b[16]), .DIB15(data_b[15]), .DIB14(data_b[14]), .DIB13(data_b[13]),
        .DIB12(data_b[12]), .DIB11(data_b[11]), .DIB10(data_b[10]), .DIB9(data_b[9]), .DIB8(data_b[8]),
        .DIB7(data_b[7]), .DIB6(data_b[6]), .DIB5(data_b[5]), .DIB4(data_b[4]), .DIB3(data_b[3]),
        .DIB2(data_b[2]), .DIB1(data_b[1]), .DIB0(data_b[0]),
        .DOB17(read_data[35]), .DOB16(read_data[34]), .DOB15(read_data[33]), .DOB14(read_data[32]),
        .DOB13(read_data[31]), .DOB12(read_data[30]), .DOB11(read_data[29]), .DOB10(read_data[28]),
        .DOB9(read_data[27]), .DOB8(read_data[26]), .DOB7(read_data[25]), .DOB6(read_data[24]),
        .DOB5(read_data[23]), .DOB4(read_data[22]), .DOB3(read_data[21]), .DOB2(read_data[20]),
        .DOB1(read_data[19]), .DOB0(read_data[18]));

endmodule

module tb_prim;

    integer checks = 0;
    integer failures = 0;

    task automatic report(input string name, input bit ok, input string detail);
        checks = checks + 1;
        if (ok) begin
            $display("CHECK %s PASS %s", name, detail);
        end else begin
            $display("CHECK %s FAIL %s", name, detail);
            failures = failures + 1;
        end
    endtask

    localparam logic [63:0] PATTERN = 64'h9d3a_51c7_e028_b6f4;

    function automatic logic pattern_bit(input integer index);
        return PATTERN[index % 64];
    endfunction

    function automatic logic [3:0] pattern_word(input integer index);
        return {pattern_bit(4 * index + 3), pattern_bit(4 * index + 2),
                pattern_bit(4 * index + 1), pattern_bit(4 * index)};
    endfunction

    // Clocks from the PLL models

    // Reference, exactly 25 MHz
    logic reference = 1'b0;
    initial begin
        #1000;
        forever #20000 reference = ~reference;
    end

    // PLL A, VCO 750 MHz, with CLKOS3 shifted by three VCO periods
    logic tx_clock, core_clock, up_clock, tx_shifted, pll_a_lock;
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
        .CLKOS_DIV(8), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"),
        .CLKOS2_DIV(5), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0), .CLKOS2_ENABLE("ENABLED"),
        .CLKOS3_DIV(6), .CLKOS3_CPHASE(8), .CLKOS3_FPHASE(0), .CLKOS3_ENABLE("ENABLED")
    ) pll_a (
        .CLKI(reference), .CLKFB(tx_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_clock), .CLKOS(core_clock), .CLKOS2(up_clock), .CLKOS3(tx_shifted),
        .LOCK(pll_a_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // PLL B, VCO 600 MHz
    logic fast_clock, pll_b_lock;
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"), .CLKOP_DIV(2), .CLKOP_CPHASE(1)
    ) pll_b (
        .CLKI(reference), .CLKFB(fast_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(fast_clock), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_b_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    longint tx_edges, tx_first, tx_errors;
    longint core_edges, core_first, core_errors;
    longint up_edges, up_first, up_errors;
    longint shifted_edges, shifted_first, shifted_errors;
    longint fast_edges, fast_first, fast_errors;

    clock_check #(.PERIOD_NUM(8000), .PERIOD_DEN(1)) check_tx (
        .clock(tx_clock), .enable(pll_a_lock), .edges(tx_edges), .first_edge(tx_first), .errors(tx_errors));
    clock_check #(.PERIOD_NUM(32000), .PERIOD_DEN(3)) check_core (
        .clock(core_clock), .enable(pll_a_lock), .edges(core_edges), .first_edge(core_first), .errors(core_errors));
    clock_check #(.PERIOD_NUM(20000), .PERIOD_DEN(3)) check_up (
        .clock(up_clock), .enable(pll_a_lock), .edges(up_edges), .first_edge(up_first), .errors(up_errors));
    clock_check #(.PERIOD_NUM(8000), .PERIOD_DEN(1)) check_shifted (
        .clock(tx_shifted), .enable(pll_a_lock), .edges(shifted_edges), .first_edge(shifted_first),
        .errors(shifted_errors));
    clock_check #(.PERIOD_NUM(10000), .PERIOD_DEN(3)) check_fast (
        .clock(fast_clock), .enable(pll_b_lock), .edges(fast_edges), .first_edge(fast_first), .errors(fast_errors));

    // Every third core edge must fall exactly on a tx edge.
    longint tx_rise_time = -1;
    longint core_rise_time;
    longint core_index = 0;
    longint ratio_checked = 0;
    longint ratio_errors = 0;

    always @(posedge tx_clock) tx_rise_time = $time;

    always @(posedge core_clock) begin
        if (pll_a_lock) begin
            if (core_index % 3 == 0) begin
                core_rise_time = $time;
                #1;
                ratio_checked = ratio_checked + 1;
                if (tx_rise_time != core_rise_time)
                    ratio_errors = ratio_errors + 1;
            end
            core_index = core_index + 1;
        end
    end

    // Loopback ODDRX2F -> DELAYF -> IDDRX2F at 600 Mb/s

    logic eclk_stop = 1'b1;
    logic eclk;
    logic tx_divider_reset = 1'b1;
    logic rx_divider_reset = 1'b1;
    logic rx_divider_align = 1'b0;
    logic tx_sclk, rx_sclk;

    ECLKSYNCB edge_sync (.ECLKI(fast_clock), .STOP(eclk_stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(eclk), .RST(tx_divider_reset), .ALIGNWD(1'b0), .CDIVX(tx_sclk));
    CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(eclk), .RST(rx_divider_reset), .ALIGNWD(rx_divider_align),
                                       .CDIVX(rx_sclk));

    logic [15:0] lfsr = 16'hace1;
    logic [3:0]  tx_word = 4'd0;
    logic        serial, delayed;
    logic        loop_loadn = 1'b1;
    logic        loop_move = 1'b0;
    logic        loop_direction = 1'b0;
    logic        loop_flag;
    logic        rx_align = 1'b0;
    logic [3:0]  rx_word;

    ODDRX2F serializer (.SCLK(tx_sclk), .ECLK(eclk), .RST(1'b0),
                        .D3(tx_word[3]), .D2(tx_word[2]), .D1(tx_word[1]), .D0(tx_word[0]), .Q(serial));
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(29)) loop_delay (
        .A(serial), .LOADN(loop_loadn), .MOVE(loop_move), .DIRECTION(loop_direction),
        .Z(delayed), .CFLAG(loop_flag));
    IDDRX2F deserializer (.D(delayed), .SCLK(rx_sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(rx_align),
                          .Q3(rx_word[3]), .Q2(rx_word[2]), .Q1(rx_word[1]), .Q0(rx_word[0]));

    // Both streams are kept by sequence number, four bits per word, D0 and Q0 first.
    localparam integer STORE = 1024;
    logic   tx_store [STORE];
    logic   rx_store [STORE];
    integer tx_count = 0;
    integer rx_count = 0;

    always @(posedge tx_sclk) begin
        tx_store[(tx_count + 0) % STORE] = tx_word[0];
        tx_store[(tx_count + 1) % STORE] = tx_word[1];
        tx_store[(tx_count + 2) % STORE] = tx_word[2];
        tx_store[(tx_count + 3) % STORE] = tx_word[3];
        tx_count = tx_count + 4;
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        tx_word <= lfsr[3:0];
    end

    always @(posedge rx_sclk) begin
        rx_store[(rx_count + 0) % STORE] = rx_word[0];
        rx_store[(rx_count + 1) % STORE] = rx_word[1];
        rx_store[(rx_count + 2) % STORE] = rx_word[2];
        rx_store[(rx_count + 3) % STORE] = rx_word[3];
        rx_count = rx_count + 4;
    end

    // Received bit r is transmitted bit r + lag.
    localparam integer SPAN = 128;
    integer best_lag;
    integer best_count;
    integer lag_matches;

    function automatic integer mismatches(input integer lag);
        integer r;
        integer count;
        count = 0;
        for (r = rx_count - SPAN - 8; r < rx_count - 8; r = r + 1)
            if (rx_store[r % STORE] !== tx_store[(r + lag) % STORE])
                count = count + 1;
        return count;
    endfunction

    task automatic find_lag;
        integer lag;
        integer count;
        best_lag = 0;
        best_count = SPAN + 1;
        lag_matches = 0;
        for (lag = -100; lag <= 8; lag = lag + 1) begin
            count = mismatches(lag);
            if (count == 0)
                lag_matches = lag_matches + 1;
            if (count < best_count) begin
                best_count = count;
                best_lag = lag;
            end
        end
    endtask

    task automatic move_loop_tap;
        #2000 loop_move = 1'b1;
        #2000 loop_move = 1'b0;
        #2000;
    endtask

    integer tap;
    integer lag_before;
    integer bad_first;
    integer bad_last;
    integer bad_count;
    integer eclk_edges = 0;
    integer stopped_edges;
    longint eclk_rise = 0;
    longint narrowest_eclk = 1_000_000;

    always @(posedge eclk) begin
        eclk_edges = eclk_edges + 1;
        eclk_rise = $time;
    end
    always @(negedge eclk)
        if (eclk_rise > 0 && $time - eclk_rise < narrowest_eclk) narrowest_eclk = $time - eclk_rise;

    logic loop_done = 1'b0;

    initial begin
        wait (pll_a_lock && pll_b_lock);
        report("pll_lock_time", $time >= 2_000_000 && $time <= 10_000_000, $sformatf("LOCK at %0t ps", $time));

        // Centre of the eye
        #200_000 eclk_stop = 1'b0;
        #20_000;
        tx_divider_reset = 1'b0;
        rx_divider_reset = 1'b0;
        #2_000_000;
        find_lag();
        report("loopback_order", best_count == 0 && lag_matches == 1,
               $sformatf("lag %0d with %0d mismatches, %0d clean lags", best_lag, best_count, lag_matches));

        // CLKDIVF ALIGNWD drops two bits from the received stream
        lag_before = best_lag;
        rx_divider_align = 1'b1;
        #20_000 rx_divider_align = 1'b0;
        #2_000_000;
        find_lag();
        report("clkdivf_alignwd", best_count == 0 && best_lag == lag_before + 2,
               $sformatf("lag %0d before, %0d after, %0d mismatches", lag_before, best_lag, best_count));

        // IDDRX2F ALIGNWD takes the word one bit earlier
        lag_before = best_lag;
        rx_align = 1'b1;
        #20_000 rx_align = 1'b0;
        #2_000_000;
        find_lag();
        report("iddrx2f_alignwd", best_count == 0 && best_lag == lag_before - 1,
               $sformatf("lag %0d before, %0d after, %0d mismatches", lag_before, best_lag, best_count));

        // Eye scan over taps 40 to 90 of 25 ps after the 100 ps insertion delay.
        // A bit lasts 1666.7 ps and the window is 60 ps each side of the edge, so
        // taps 61 to 65 (1625 ps to 1725 ps) must see errors and no other tap may.
        loop_direction = 1'b0;
        for (tap = 29; tap < 40; tap = tap + 1)
            move_loop_tap();
        bad_first = -1;
        bad_last = -1;
        bad_count = 0;
        for (tap = 40; tap <= 90; tap = tap + 1) begin
            #1_000_000;
            find_lag();
            if (best_count != 0) begin
                if (bad_first < 0)
                    bad_first = tap;
                bad_last = tap;
                bad_count = bad_count + 1;
            end
            move_loop_tap();
        end
        report("iddrx2f_eye_scan", bad_first == 61 && bad_last == 65 && bad_count == 5,
               $sformatf("errors on taps %0d to %0d (%0d taps)", bad_first, bad_last, bad_count));

        // ECLKSYNCB stop and restart
        eclk_stop = 1'b1;
        #50_000 eclk_edges = 0;
        #50_000 stopped_edges = eclk_edges;
        eclk_stop = 1'b0;
        #50_000;
        report("eclksyncb_stop", stopped_edges == 0 && eclk_edges > 10 && narrowest_eclk >= 1666,
               $sformatf("%0d edges while stopped, %0d after, narrowest high phase %0d ps",
                         stopped_edges, eclk_edges, narrowest_eclk));

        // PLL frequencies, drift and ratio over the whole run
        #200_000_000;
        report("pll_clkop_125", tx_errors == 0 && tx_edges > 30000,
               $sformatf("%0d edges, %0d off grid", tx_edges, tx_errors));
        report("pll_clkos_93p75", core_errors == 0 && core_edges > 22500,
               $sformatf("%0d edges, %0d off grid", core_edges, core_errors));
        report("pll_clkos2_150", up_errors == 0 && up_edges > 35000,
               $sformatf("%0d edges, %0d off grid", up_edges, up_errors));
        report("pll_b_clkop_300", fast_errors == 0 && fast_edges > 70000,
               $sformatf("%0d edges, %0d off grid", fast_edges, fast_errors));
        report("pll_common_start", core_first == tx_first && up_first == tx_first,
               $sformatf("first edges %0d, %0d, %0d", tx_first, core_first, up_first));
        report("pll_ratio_3_to_4", ratio_errors == 0 && ratio_checked > 7500,
               $sformatf("%0d of %0d core edges off a tx edge", ratio_errors, ratio_checked));
        report("pll_cphase", shifted_errors == 0 && shifted_first == tx_first + 4000,
               $sformatf("CLKOS3 first edge %0d, CLKOP %0d", shifted_first, tx_first));
        loop_done = 1'b1;
    end

    // Direct checks on an exact 312.5 MHz edge clock

    logic test_eclk = 1'b0;
    logic test_sclk;
    logic test_reset = 1'b1;
    logic test_serial = 1'b0;
    logic [3:0] test_word;
    logic [3:0] send_word;
    integer send_index = 0;
    logic test_out;

    always #1600 test_eclk = ~test_eclk;
    CLKDIVF #(.DIV("2.0")) test_divider (.CLKI(test_eclk), .RST(test_reset), .ALIGNWD(1'b0), .CDIVX(test_sclk));
    IDDRX2F order_in (.D(test_serial), .SCLK(test_sclk), .ECLK(test_eclk), .RST(test_reset), .ALIGNWD(1'b0),
                      .Q3(test_word[3]), .Q2(test_word[2]), .Q1(test_word[1]), .Q0(test_word[0]));
    ODDRX2F order_out (.SCLK(test_sclk), .ECLK(test_eclk), .RST(test_reset),
                       .D3(send_word[3]), .D2(send_word[2]), .D1(send_word[1]), .D0(send_word[0]), .Q(test_out));

    initial send_word = pattern_word(0);
    always @(posedge test_sclk) begin
        send_index <= send_index + 1;
        send_word <= pattern_word(send_index + 1);
    end

    // X1 gearing loopback through a DELAYG of 60 taps (1.6 ns)
    logic [1:0] x1_send = 2'b00;
    logic       x1_serial, x1_delayed;
    logic [1:0] x1_word;
    integer     x1_index = 0;
    ODDRX1F x1_out (.SCLK(test_sclk), .RST(test_reset), .D0(x1_send[0]), .D1(x1_send[1]), .Q(x1_serial));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(60)) x1_delay (.A(x1_serial), .Z(x1_delayed));
    IDDRX1F x1_in (.D(x1_delayed), .SCLK(test_sclk), .RST(test_reset), .Q0(x1_word[0]), .Q1(x1_word[1]));

    always @(posedge test_sclk) begin
        x1_index <= x1_index + 1;
        x1_send <= {pattern_bit(2 * x1_index + 3), pattern_bit(2 * x1_index + 2)};
    end

    longint x1_rise = 0;
    longint x1_delay_seen = -1;
    always @(posedge x1_serial) x1_rise = $time;
    always @(posedge x1_delayed) x1_delay_seen = $time - x1_rise;

    // Bridge and clock gate
    logic bridge_select = 1'b0;
    logic bridge_out;
    ECLKBRIDGECS bridge (.CLK0(test_eclk), .CLK1(1'b1), .SEL(bridge_select), .ECSOUT(bridge_out));

    logic gate_enable = 1'b0;
    logic gated;
    DCCA gate (.CLKI(test_eclk), .CE(gate_enable), .CLKO(gated));

    integer gated_edges = 0;
    longint gated_rise = 0;
    longint narrowest_gated = 1_000_000;
    always @(posedge gated) begin
        gated_edges = gated_edges + 1;
        gated_rise = $time;
    end
    always @(negedge gated)
        if (gated_rise > 0 && $time - gated_rise < narrowest_gated) narrowest_gated = $time - gated_rise;

    // DELAYF probe
    logic probe_in = 1'b0;
    logic probe_out;
    logic probe_loadn = 1'b1;
    logic probe_move = 1'b0;
    logic probe_direction = 1'b0;
    logic probe_flag;
    longint probe_edges [16];
    integer probe_count = 0;
    longint probe_start;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) probe_line (
        .A(probe_in), .LOADN(probe_loadn), .MOVE(probe_move), .DIRECTION(probe_direction),
        .Z(probe_out), .CFLAG(probe_flag));

    always @(posedge probe_out or negedge probe_out) begin
        if (probe_count < 16)
            probe_edges[probe_count] = $time;
        probe_count = probe_count + 1;
    end

    // Delay of one isolated pulse, or -1 when the edges do not come out as sent
    function automatic longint probe_delay();
        return (probe_count == 2 && probe_edges[1] - probe_edges[0] == 5000) ? probe_edges[0] - probe_start : -1;
    endfunction

    task automatic send_probe;
        #1000 probe_count = 0;
        probe_in = 1'b1;
        probe_start = $time;
        #5000 probe_in = 1'b0;
        #5000;
    endtask

    task automatic step_probe(input logic direction, input integer steps);
        integer step;
        probe_direction = direction;
        for (step = 0; step < steps; step = step + 1) begin
            #500 probe_move = 1'b1;
            #500 probe_move = 1'b0;
        end
        #500;
    endtask

    integer bit_index;
    integer word_count;
    integer word_errors;
    integer latency;
    integer latency_matches;
    integer out_latency;
    integer out_errors;
    integer edge_index;
    logic   out_bits [128];
    longint start_edge;
    longint sclk_rises = 0;
    integer burst;
    bit     burst_ok;
    longint delay_start;
    longint delay_up;
    longint delay_top;
    longint delay_bottom;
    bit     flag_top;
    bit     flag_after_down;
    bit     flag_bottom;
    bit     flag_reload;
    longint delay_reload;
    integer x1_errors;
    integer x1_matches;
    integer x1_lag;
    integer x1_best;
    logic   x1_tx [256];
    logic   x1_rx [256];
    integer x1_tx_count = 0;
    integer x1_rx_count = 0;

    always @(posedge test_sclk) begin
        sclk_rises = sclk_rises + 1;
        x1_tx[x1_tx_count % 256] = x1_send[0];
        x1_tx[(x1_tx_count + 1) % 256] = x1_send[1];
        x1_tx_count = x1_tx_count + 2;
        x1_rx[x1_rx_count % 256] = x1_word[0];
        x1_rx[(x1_rx_count + 1) % 256] = x1_word[1];
        x1_rx_count = x1_rx_count + 2;
    end

    logic direct_done = 1'b0;

    initial begin
        // CLKDIVF holds CDIVX low in reset
        #100_000;
        report("clkdivf_reset", sclk_rises == 0 && test_sclk === 1'b0,
               $sformatf("%0d CDIVX edges during reset", sclk_rises));

        // Release on a falling edge so the first word starts on the next rising edge
        @(negedge test_eclk);
        test_reset = 1'b0;
        @(posedge test_sclk);
        start_edge = $time;

        // IDDRX2F: bit b is driven around edge start_edge + 1600 * b.
        fork
            begin
                #800;
                for (bit_index = 1; bit_index < 80; bit_index = bit_index + 1) begin
                    test_serial = pattern_bit(bit_index);
                    #1600;
                end
            end
            begin
                for (edge_index = 0; edge_index < 128; edge_index = edge_index + 1) begin
                    #800 out_bits[edge_index] = test_out;
                    #800;
                end
            end
        join_none

        // The word after the SCLK edge at start_edge + 6400 * w holds bits 4w - 4 to 4w - 1.
        word_errors = 0;
        word_count = 0;
        repeat (2) @(posedge test_sclk);
        for (word_count = 2; word_count < 18; word_count = word_count + 1) begin
            @(negedge test_sclk);
            if (test_word !== pattern_word(word_count - 1))
                word_errors = word_errors + 1;
            @(posedge test_sclk);
        end
        report("iddrx2f_bit_order", word_errors == 0,
               $sformatf("%0d of 16 words differ from Q0 = first bit", word_errors));
        report("clkdivf_period", $time - start_edge == 18 * 6400,
               $sformatf("18 periods took %0d ps", $time - start_edge));

        // ODDRX2F: the bit after edge k is D[k % 4] of one word, D0 after a rising edge.
        #300_000;
        latency_matches = 0;
        out_latency = -1;
        for (latency = 0; latency < 4; latency = latency + 1) begin
            out_errors = 0;
            for (edge_index = 16; edge_index < 128; edge_index = edge_index + 1)
                if (out_bits[edge_index] !== pattern_bit(4 * (edge_index / 4 - latency) + edge_index % 4))
                    out_errors = out_errors + 1;
            if (out_errors == 0) begin
                latency_matches = latency_matches + 1;
                out_latency = latency;
            end
        end
        report("oddrx2f_bit_order", latency_matches == 1,
               $sformatf("D0 first after a rising ECLK edge with a latency of %0d words", out_latency));

        // X1 gearing
        x1_best = 1000;
        x1_matches = 0;
        for (x1_lag = -8; x1_lag <= 0; x1_lag = x1_lag + 1) begin
            x1_errors = 0;
            for (bit_index = x1_rx_count - 100; bit_index < x1_rx_count - 4; bit_index = bit_index + 1)
                if (x1_rx[bit_index % 256] !== x1_tx[(bit_index + x1_lag) % 256])
                    x1_errors = x1_errors + 1;
            if (x1_errors == 0)
                x1_matches = x1_matches + 1;
            if (x1_errors < x1_best)
                x1_best = x1_errors;
        end
        report("x1_loopback_order", x1_best == 0 && x1_matches == 1,
               $sformatf("%0d clean lags", x1_matches));

        // DELAYF start tap, steps, limits, reload
        send_probe();
        delay_start = probe_delay();
        step_probe(1'b0, 5);
        send_probe();
        delay_up = probe_delay();
        step_probe(1'b0, 200);
        flag_top = probe_flag;
        send_probe();
        delay_top = probe_delay();
        step_probe(1'b1, 1);
        flag_after_down = probe_flag;
        step_probe(1'b1, 200);
        flag_bottom = probe_flag;
        send_probe();
        delay_bottom = probe_delay();
        probe_loadn = 1'b0;
        #1000 probe_loadn = 1'b1;
        flag_reload = probe_flag;
        send_probe();
        delay_reload = probe_delay();
        report("delayf_start_tap", delay_start == 350, $sformatf("%0d ps at DEL_VALUE 10", delay_start));
        report("delayf_move_up", delay_up == 475, $sformatf("%0d ps after five steps up", delay_up));
        report("delayf_top", delay_top == 3275 && flag_top && !flag_after_down,
               $sformatf("%0d ps at the top, CFLAG %0b, %0b after one step down", delay_top, flag_top,
                         flag_after_down));
        report("delayf_bottom", delay_bottom == 100 && flag_bottom,
               $sformatf("%0d ps at the bottom, CFLAG %0b", delay_bottom, flag_bottom));
        report("delayf_loadn", delay_reload == 350 && !flag_reload,
               $sformatf("%0d ps after LOADN, CFLAG %0b", delay_reload, flag_reload));

        // Transport delay: five 200 ps pulses through a 3275 ps line
        step_probe(1'b0, 127);
        #1000 probe_count = 0;
        probe_start = $time;
        for (burst = 0; burst < 5; burst = burst + 1) begin
            probe_in = 1'b1;
            #200 probe_in = 1'b0;
            #200;
        end
        #5000;
        burst_ok = probe_count == 10;
        for (burst = 0; burst < 10 && burst_ok; burst = burst + 1)
            if (probe_edges[burst] != probe_start + 3275 + 200 * burst)
                burst_ok = 1'b0;
        report("delayf_transport", burst_ok, $sformatf("%0d of 10 edges came out", probe_count));

        // DELAYG fixed delay
        report("delayg_fixed", x1_delay_seen == 1600, $sformatf("%0d ps at DEL_VALUE 60", x1_delay_seen));

        // Bridge select
        @(posedge test_eclk) #10;
        burst_ok = bridge_out === 1'b1;
        @(negedge test_eclk) #10;
        burst_ok = burst_ok && bridge_out === 1'b0;
        bridge_select = 1'b1;
        @(negedge test_eclk) #10;
        burst_ok = burst_ok && bridge_out === 1'b1;
        report("eclkbridgecs_select", burst_ok, "");

        // DCCA gating, with CE changed in the middle of a high phase
        #10_000;
        report("dcca_off", gated_edges == 0, $sformatf("%0d edges with CE low", gated_edges));
        @(posedge test_eclk) #800 gate_enable = 1'b1;
        #32_000;
        @(posedge test_eclk) #800 gate_enable = 1'b0;
        #10_000;
        report("dcca_gate", gated_edges >= 9 && gated_edges <= 11 && narrowest_gated == 1600,
               $sformatf("%0d edges, narrowest high phase %0d ps", gated_edges, narrowest_gated));

        direct_done = 1'b1;
    end

    // Block RAM
    // Three DP16KD share the pins: 512 x 36 with and without the output register,
    // and 1,024 x 18 with it and with chip selects. In 36-bit mode the address is
    // AD13:AD5 with byte enables on ADA3:ADA0, in 18-bit mode AD13:AD4 with byte
    // enables on ADA1:ADA0, so a row r written at {r, 5'b01111} is row 2r of the
    // narrow block. The narrow block reads on port B, so its data is on DOB.
    logic        ram_write_clock = 1'b0;
    logic        ram_read_clock = 1'b0;
    logic        ram_write = 1'b0;
    logic [2:0]  narrow_write_select = 3'b101;
    logic [13:0] ram_write_address = '0;
    logic [35:0] ram_write_data = '0;
    logic        ram_read = 1'b0;
    logic        ram_output_enable = 1'b1;
    logic        ram_reset = 1'b0;
    logic [2:0]  narrow_read_select = 3'b010;
    logic [13:0] ram_read_address = '0;
    logic [35:0] wide_registered;
    logic [35:0] wide_direct;
    logic [35:0] narrow_registered;
    logic        ram_done = 1'b0;

    initial forever #4000 ram_write_clock = ~ram_write_clock;
    initial forever #3000 ram_read_clock = ~ram_read_clock;

    ram_pins #(.WIDTH(36), .REGMODE("OUTREG")) wide_reg_ram (
        .write_clock(ram_write_clock), .write_enable(ram_write), .write_select(3'b000),
        .write_address(ram_write_address), .write_data(ram_write_data),
        .read_clock(ram_read_clock), .read_enable(ram_read), .output_enable(ram_output_enable),
        .reset(ram_reset), .read_select(3'b000), .read_address(ram_read_address), .read_data(wide_registered));
    ram_pins #(.WIDTH(36), .REGMODE("NOREG")) wide_direct_ram (
        .write_clock(ram_write_clock), .write_enable(ram_write), .write_select(3'b000),
        .write_address(ram_write_address), .write_data(ram_write_data),
        .read_clock(ram_read_clock), .read_enable(ram_read), .output_enable(ram_output_enable),
        .reset(ram_reset), .read_select(3'b000), .read_address(ram_read_address), .read_data(wide_direct));
    ram_pins #(.WIDTH(18), .REGMODE("OUTREG"), .CSDECODE_A("0b101"), .CSDECODE_B("0b010")) narrow_ram (
        .write_clock(ram_write_clock), .write_enable(ram_write), .write_select(narrow_write_select),
        .write_address(ram_write_address), .write_data(ram_write_data),
        .read_clock(ram_read_clock), .read_enable(ram_read), .output_enable(ram_output_enable),
        .reset(ram_reset), .read_select(narrow_read_select), .read_address(ram_read_address),
        .read_data(narrow_registered));

    function automatic logic [35:0] ram_word(input integer row);
        return {4'(row), PATTERN[31:0] ^ (32'(row) * 32'h0100_0193)};
    endfunction

    function automatic logic [17:0] ram_half(input integer row);
        logic [35:0] word;
        word = ram_word(row);
        return word[17:0];
    endfunction

    task automatic ram_write_row(input integer row, input logic [3:0] enables, input logic [35:0] data);
        @(posedge ram_write_clock) #1000;
        ram_write = 1'b1;
        ram_write_address = {9'(row), 1'b0, enables};
        ram_write_data = data;
        @(posedge ram_write_clock) #1000;
        ram_write = 1'b0;
    endtask

    // Outputs seen after each read-clock edge
    logic [35:0] seen_registered [8];
    logic [35:0] seen_direct [8];
    logic [17:0] seen_narrow [8];

    task automatic ram_read_edge(input integer index, input integer row, input logic enable,
                                 input logic output_enable, input logic reset);
        ram_read_address = {9'(row), 5'b00000};
        ram_read = enable;
        ram_output_enable = output_enable;
        ram_reset = reset;
        @(posedge ram_read_clock) #1000;
        seen_registered[index] = wide_registered;
        seen_direct[index] = wide_direct;
        seen_narrow[index] = narrow_registered[35:18];
    endtask

    initial begin
        integer      row;
        integer      errors;
        logic [35:0] expected;
        logic [35:0] held_registered;
        logic [35:0] held_direct;

        // Sixteen rows, then bytes 0 and 2 of row 3, then row 20 with the narrow
        // block's chip selects wrong
        for (row = 0; row < 16; row = row + 1)
            ram_write_row(row, 4'b1111, ram_word(row));
        ram_write_row(3, 4'b0101, ~ram_word(3));
        narrow_write_select = 3'b000;
        ram_write_row(20, 4'b1111, ram_word(20));
        narrow_write_select = 3'b101;

        // Reads on eight edges in a row: direct data after the edge of its address,
        // registered data one edge later
        @(posedge ram_read_clock) #1000;
        errors = 0;
        for (row = 0; row < 8; row = row + 1)
            ram_read_edge(row, row + 4, 1'b1, 1'b1, 1'b0);
        for (row = 0; row < 8; row = row + 1) begin
            if (seen_direct[row] !== ram_word(row + 4))
                errors = errors + 1;
            if (row > 0 && (seen_registered[row] !== ram_word(row + 3)
                            || seen_narrow[row] !== ram_half(row + 3)))
                errors = errors + 1;
        end
        report("dp16kd_noreg_latency", seen_direct[0] === ram_word(4) && errors == 0,
               $sformatf("%0d of 15 words wrong or late", errors));
        report("dp16kd_outreg_latency", seen_registered[0] === 36'd0 && seen_registered[1] === ram_word(4)
               && seen_narrow[0] === 18'd0 && seen_narrow[1] === ram_half(4) && errors == 0,
               $sformatf("after the edge of row 4: %h, one edge later %h", seen_registered[0], seen_registered[1]));

        // Byte enables: row 3 holds bytes 0 and 2 of the second write
        expected = ram_word(3);
        expected = {expected[35:27], ~expected[26:18], expected[17:9], ~expected[8:0]};
        ram_read_edge(0, 3, 1'b1, 1'b1, 1'b0);
        ram_read_edge(1, 3, 1'b0, 1'b1, 1'b0);
        report("dp16kd_byte_enable", seen_direct[0] === expected && seen_registered[1] === expected
               && seen_narrow[1] === expected[17:0],
               $sformatf("row 3 reads %h, expected %h", seen_direct[0], expected));

        // Chip selects: row 20 was not written in the narrow block, and a read
        // with the wrong selects leaves its output alone
        ram_read_edge(0, 20, 1'b1, 1'b1, 1'b0);
        ram_read_edge(1, 20, 1'b0, 1'b1, 1'b0);
        narrow_read_select = 3'b000;
        ram_read_edge(2, 5, 1'b1, 1'b1, 1'b0);
        ram_read_edge(3, 5, 1'b0, 1'b1, 1'b0);
        narrow_read_select = 3'b010;
        report("dp16kd_chip_select", seen_registered[1] === ram_word(20) && seen_narrow[1] === 18'd0
               && seen_registered[3] === ram_word(5) && seen_narrow[3] === 18'd0,
               $sformatf("narrow row 40 reads %h after a write and a read with wrong selects", seen_narrow[3]));

        // CE low: the addresses move, the outputs stay
        ram_read_edge(0, 6, 1'b1, 1'b1, 1'b0);
        ram_read_edge(1, 6, 1'b1, 1'b1, 1'b0);
        for (row = 2; row < 5; row = row + 1)
            ram_read_edge(row, row + 8, 1'b0, 1'b1, 1'b0);
        report("dp16kd_clock_enable", seen_direct[4] === ram_word(6) && seen_registered[4] === ram_word(6)
               && seen_narrow[4] === ram_half(6),
               $sformatf("after three edges with CE low: %h and %h", seen_direct[4], seen_registered[4]));

        // OCE low: the latch moves on, the output register holds
        ram_read_edge(0, 7, 1'b1, 1'b0, 1'b0);
        ram_read_edge(1, 7, 1'b0, 1'b0, 1'b0);
        held_registered = seen_registered[1];
        ram_read_edge(2, 7, 1'b0, 1'b1, 1'b0);
        report("dp16kd_output_enable", seen_direct[0] === ram_word(7) && held_registered === ram_word(6)
               && seen_registered[2] === ram_word(7),
               $sformatf("register %h with OCE low, %h one edge after OCE", held_registered, seen_registered[2]));

        // RST clears the latch and the output register at the edge, whatever CE is
        ram_read_edge(0, 8, 1'b1, 1'b1, 1'b0);
        ram_read_edge(1, 8, 1'b0, 1'b1, 1'b0);
        held_direct = seen_direct[1];
        held_registered = seen_registered[1];
        ram_read_edge(2, 9, 1'b0, 1'b1, 1'b1);
        ram_read_edge(3, 9, 1'b0, 1'b1, 1'b0);
        report("dp16kd_reset", held_direct === ram_word(8) && held_registered === ram_word(8)
               && seen_direct[2] === 36'd0 && seen_registered[2] === 36'd0 && seen_narrow[2] === 18'd0
               && seen_registered[3] === 36'd0,
               $sformatf("outputs %h and %h after RST", seen_direct[2], seen_registered[2]));

        ram_done = 1'b1;
    end

    // Inferred blocks
    // Port A is 18 bits wide in NORMAL mode and port B 9 bits wide in WRITETHROUGH
    // mode on one clock. Row 0 starts with an INITVAL value and row 1 holds 18'h1_2345.
    logic        ram_clock = 1'b0;
    logic [17:0] ram_data_a = '0, ram_data_b = '0;
    logic [13:0] ram_address_a = '0, ram_address_b = '0;
    logic        ram_enable_a = 1'b0, ram_enable_b = 1'b0;
    logic        ram_write_a = 1'b0, ram_write_b = 1'b0;
    logic        ram_reset_a = 1'b0;
    logic [17:0] ram_out_a, ram_out_b;
    logic [17:0] old_out;
    logic [3:0]  narrow_out;
    logic [3:0]  narrow_data = '0;
    logic [13:0] narrow_address = '0;
    logic        narrow_write = 1'b0;
    logic        mixed_done = 1'b0;

    always #4000 ram_clock = ~ram_clock;

    DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(9), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("WRITETHROUGH"),
        .INITVAL_00({280'd0, 2'b00, 18'h1_2345, 2'b00, 18'h2_A5C3})
    ) ram_mixed (
        .DIA17(ram_data_a[17]), .DIA16(ram_data_a[16]), .DIA15(ram_data_a[15]), .DIA14(ram_data_a[14]),
        .DIA13(ram_data_a[13]), .DIA12(ram_data_a[12]), .DIA11(ram_data_a[11]), .DIA10(ram_data_a[10]),
        .DIA9(ram_data_a[9]), .DIA8(ram_data_a[8]), .DIA7(ram_data_a[7]), .DIA6(ram_data_a[6]),
        .DIA5(ram_data_a[5]), .DIA4(ram_data_a[4]), .DIA3(ram_data_a[3]), .DIA2(ram_data_a[2]),
        .DIA1(ram_data_a[1]), .DIA0(ram_data_a[0]),
        .ADA13(ram_address_a[13]), .ADA12(ram_address_a[12]), .ADA11(ram_address_a[11]),
        .ADA10(ram_address_a[10]), .ADA9(ram_address_a[9]), .ADA8(ram_address_a[8]),
        .ADA7(ram_address_a[7]), .ADA6(ram_address_a[6]), .ADA5(ram_address_a[5]), .ADA4(ram_address_a[4]),
        .ADA3(ram_address_a[3]), .ADA2(ram_address_a[2]), .ADA1(ram_address_a[1]), .ADA0(ram_address_a[0]),
        .CEA(ram_enable_a), .OCEA(1'b1), .CLKA(ram_clock), .WEA(ram_write_a), .RSTA(ram_reset_a),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(ram_out_a[17]), .DOA16(ram_out_a[16]), .DOA15(ram_out_a[15]), .DOA14(ram_out_a[14]),
        .DOA13(ram_out_a[13]), .DOA12(ram_out_a[12]), .DOA11(ram_out_a[11]), .DOA10(ram_out_a[10]),
        .DOA9(ram_out_a[9]), .DOA8(ram_out_a[8]), .DOA7(ram_out_a[7]), .DOA6(ram_out_a[6]),
        .DOA5(ram_out_a[5]), .DOA4(ram_out_a[4]), .DOA3(ram_out_a[3]), .DOA2(ram_out_a[2]),
        .DOA1(ram_out_a[1]), .DOA0(ram_out_a[0]),
        .DIB17(ram_data_b[17]), .DIB16(ram_data_b[16]), .DIB15(ram_data_b[15]), .DIB14(ram_data_b[14]),
        .DIB13(ram_data_b[13]), .DIB12(ram_data_b[12]), .DIB11(ram_data_b[11]), .DIB10(ram_data_b[10]),
        .DIB9(ram_data_b[9]), .DIB8(ram_data_b[8]), .DIB7(ram_data_b[7]), .DIB6(ram_data_b[6]),
        .DIB5(ram_data_b[5]), .DIB4(ram_data_b[4]), .DIB3(ram_data_b[3]), .DIB2(ram_data_b[2]),
        .DIB1(ram_data_b[1]), .DIB0(ram_data_b[0]),
        .ADB13(ram_address_b[13]), .ADB12(ram_address_b[12]), .ADB11(ram_address_b[11]),
        .ADB10(ram_address_b[10]), .ADB9(ram_address_b[9]), .ADB8(ram_address_b[8]),
        .ADB7(ram_address_b[7]), .ADB6(ram_address_b[6]), .ADB5(ram_address_b[5]), .ADB4(ram_address_b[4]),
        .ADB3(ram_address_b[3]), .ADB2(ram_address_b[2]), .ADB1(ram_address_b[1]), .ADB0(ram_address_b[0]),
        .CEB(ram_enable_b), .OCEB(1'b1), .CLKB(ram_clock), .WEB(ram_write_b), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(ram_out_b[17]), .DOB16(ram_out_b[16]), .DOB15(ram_out_b[15]), .DOB14(ram_out_b[14]),
        .DOB13(ram_out_b[13]), .DOB12(ram_out_b[12]), .DOB11(ram_out_b[11]), .DOB10(ram_out_b[10]),
        .DOB9(ram_out_b[9]), .DOB8(ram_out_b[8]), .DOB7(ram_out_b[7]), .DOB6(ram_out_b[6]),
        .DOB5(ram_out_b[5]), .DOB4(ram_out_b[4]), .DOB3(ram_out_b[3]), .DOB2(ram_out_b[2]),
        .DOB1(ram_out_b[1]), .DOB0(ram_out_b[0])
    );

    // 4-bit words on both ports, port A in READBEFOREWRITE mode
    DP16KD #(
        .DATA_WIDTH_A(4), .DATA_WIDTH_B(4), .WRITEMODE_A("READBEFOREWRITE")
    ) ram_narrow (
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
        .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0), .DIA5(1'b0),
        .DIA4(1'b0), .DIA3(narrow_data[3]), .DIA2(narrow_data[2]), .DIA1(narrow_data[1]), .DIA0(narrow_data[0]),
        .ADA13(narrow_address[13]), .ADA12(narrow_address[12]), .ADA11(narrow_address[11]),
        .ADA10(narrow_address[10]), .ADA9(narrow_address[9]), .ADA8(narrow_address[8]),
        .ADA7(narrow_address[7]), .ADA6(narrow_address[6]), .ADA5(narrow_address[5]),
        .ADA4(narrow_address[4]), .ADA3(narrow_address[3]), .ADA2(narrow_address[2]),
        .ADA1(narrow_address[1]), .ADA0(narrow_address[0]),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(ram_clock), .WEA(narrow_write), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(narrow_out[3]), .DOA2(narrow_out[2]),
        .DOA1(narrow_out[1]), .DOA0(narrow_out[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0),
        .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .ADB13(1'b0), .ADB12(1'b0), .ADB11(1'b0), .ADB10(1'b0), .ADB9(1'b0), .ADB8(1'b0), .ADB7(1'b0),
        .ADB6(1'b0), .ADB5(1'b0), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .CEB(1'b0), .OCEB(1'b0), .CLKB(ram_clock), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
        .DOB8(), .DOB7(), .DOB6(), .DOB5(), .DOB4(), .DOB3(), .DOB2(), .DOB1(), .DOB0()
    );

    // 36-bit words, written on port A and read on port B
    logic [35:0] wide_data = '0, wide_out;
    logic [13:0] wide_write_address = '0, wide_read_address = '0;
    logic [3:0]  wide_enables = '0;

    DP16KD #(
        .DATA_WIDTH_A(36), .DATA_WIDTH_B(36)
    ) ram_wide (
        .DIA17(wide_data[17]), .DIA16(wide_data[16]), .DIA15(wide_data[15]), .DIA14(wide_data[14]),
        .DIA13(wide_data[13]), .DIA12(wide_data[12]), .DIA11(wide_data[11]), .DIA10(wide_data[10]),
        .DIA9(wide_data[9]), .DIA8(wide_data[8]), .DIA7(wide_data[7]), .DIA6(wide_data[6]),
        .DIA5(wide_data[5]), .DIA4(wide_data[4]), .DIA3(wide_data[3]), .DIA2(wide_data[2]),
        .DIA1(wide_data[1]), .DIA0(wide_data[0]),
        .ADA13(wide_write_address[13]), .ADA12(wide_write_address[12]), .ADA11(wide_write_address[11]),
        .ADA10(wide_write_address[10]), .ADA9(wide_write_address[9]), .ADA8(wide_write_address[8]),
        .ADA7(wide_write_address[7]), .ADA6(wide_write_address[6]), .ADA5(wide_write_address[5]),
        .ADA4(1'b0), .ADA3(wide_enables[3]), .ADA2(wide_enables[2]), .ADA1(wide_enables[1]),
        .ADA0(wide_enables[0]),
        .CEA(1'b1), .OCEA(1'b0), .CLKA(ram_clock), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(wide_out[17]), .DOA16(wide_out[16]), .DOA15(wide_out[15]), .DOA14(wide_out[14]),
        .DOA13(wide_out[13]), .DOA12(wide_out[12]), .DOA11(wide_out[11]), .DOA10(wide_out[10]),
        .DOA9(wide_out[9]), .DOA8(wide_out[8]), .DOA7(wide_out[7]), .DOA6(wide_out[6]),
        .DOA5(wide_out[5]), .DOA4(wide_out[4]), .DOA3(wide_out[3]), .DOA2(wide_out[2]),
        .DOA1(wide_out[1]), .DOA0(wide_out[0]),
        .DIB17(wide_data[35]), .DIB16(wide_data[34]), .DIB15(wide_data[33]), .DIB14(wide_data[32]),
        .DIB13(wide_data[31]), .DIB12(wide_data[30]), .DIB11(wide_data[29]), .DIB10(wide_data[28]),
        .DIB9(wide_data[27]), .DIB8(wide_data[26]), .DIB7(wide_data[25]), .DIB6(wide_data[24]),
        .DIB5(wide_data[23]), .DIB4(wide_data[22]), .DIB3(wide_data[21]), .DIB2(wide_data[20]),
        .DIB1(wide_data[19]), .DIB0(wide_data[18]),
        .ADB13(wide_read_address[13]), .ADB12(wide_read_address[12]), .ADB11(wide_read_address[11]),
        .ADB10(wide_read_address[10]), .ADB9(wide_read_address[9]), .ADB8(wide_read_address[8]),
        .ADB7(wide_read_address[7]), .ADB6(wide_read_address[6]), .ADB5(wide_read_address[5]),
        .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(ram_clock), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(wide_out[35]), .DOB16(wide_out[34]), .DOB15(wide_out[33]), .DOB14(wide_out[32]),
        .DOB13(wide_out[31]), .DOB12(wide_out[30]), .DOB11(wide_out[29]), .DOB10(wide_out[28]),
        .DOB9(wide_out[27]), .DOB8(wide_out[26]), .DOB7(wide_out[25]), .DOB6(wide_out[24]),
        .DOB5(wide_out[23]), .DOB4(wide_out[22]), .DOB3(wide_out[21]), .DOB2(wide_out[20]),
        .DOB1(wide_out[19]), .DOB0(wide_out[18])
    );

    // Inputs change 1 ns after a falling edge and outputs are read 1 ns after the
    // rising edge that follows.
    task automatic ram_cycle;
        @(posedge ram_clock) #1000;
    endtask

    task automatic ram_setup;
        @(negedge ram_clock) #1000;
    endtask

    initial begin
        bit ok;

        // INITVAL rows, read as an 18-bit row and as its two 9-bit halves
        ram_setup();
        ram_enable_a = 1'b1;
        ram_enable_b = 1'b1;
        ram_address_a = 14'd1 << 4;
        ram_address_b = 14'd1 << 3;
        ram_cycle();
        ok = ram_out_a == 18'h1_2345 && ram_out_b == {9'd0, 9'h152};
        ram_setup();
        ram_address_b = 14'd0;
        ram_cycle();
        ok = ok && ram_out_b == {9'd0, 9'h1C3};
        report("dp16kd_initval", ok, $sformatf("row 1 %h, half 0 %h", ram_out_a, ram_out_b));

        // Byte enables of an 18-bit write, and NORMAL mode keeps the output
        ram_setup();
        old_out = ram_out_a;
        ram_address_a = (14'd5 << 4) | 14'b01;
        ram_data_a = 18'h3_FFFF;
        ram_write_a = 1'b1;
        ram_cycle();
        ok = ram_out_a == old_out;
        ram_setup();
        ram_write_a = 1'b0;
        ram_address_b = 14'd11 << 3;
        ram_cycle();
        ok = ok && ram_out_a == 18'h0_01FF && ram_out_b == 18'd0;
        report("dp16kd_half_enable", ok, $sformatf("row 5 %h, upper half %h", ram_out_a, ram_out_b));

        // WRITETHROUGH shows the new word, and a read of it on the other port in
        // the same edge gets the old one
        ram_setup();
        ram_address_a = 14'd5 << 4;
        ram_address_b = 14'd11 << 3;
        ram_data_b = 18'h0_00AB;
        ram_write_b = 1'b1;
        ram_cycle();
        ok = ram_out_b == 18'h0_00AB && ram_out_a == 18'h0_01FF;
        ram_setup();
        ram_write_b = 1'b0;
        ram_cycle();
        ok = ok && ram_out_a == 18'h1_57FF;
        report("dp16kd_write_through", ok, $sformatf("port B %h, row 5 after %h", ram_out_b, ram_out_a));

        // Clock enable low holds the output and blocks the write
        ram_setup();
        ram_enable_a = 1'b0;
        ram_address_a = 14'd1 << 4 | 14'b11;
        ram_data_a = 18'd0;
        ram_write_a = 1'b1;
        ram_cycle();
        ok = ram_out_a == 18'h1_57FF;
        ram_setup();
        ram_enable_a = 1'b1;
        ram_write_a = 1'b0;
        ram_cycle();
        ok = ok && ram_out_a == 18'h1_2345;
        report("dp16kd_write_blocked", ok, $sformatf("row 1 %h", ram_out_a));

        // Synchronous reset clears the output and blocks the write
        ram_setup();
        ram_reset_a = 1'b1;
        ram_write_a = 1'b1;
        ram_cycle();
        ok = ram_out_a == 18'd0;
        ram_setup();
        ram_reset_a = 1'b0;
        ram_write_a = 1'b0;
        ram_cycle();
        ok = ok && ram_out_a == 18'h1_2345;
        report("dp16kd_reset_write", ok, $sformatf("row 1 %h after a write under reset", ram_out_a));

        // 4-bit words, each write showing the word it replaced
        ok = 1'b1;
        for (int word = 0; word < 8; word++) begin
            ram_setup();
            narrow_address = 14'(word) << 2;
            narrow_data = 4'(word + 3);
            narrow_write = 1'b1;
            ram_cycle();
            ok = ok && narrow_out == 4'd0;
        end
        for (int word = 0; word < 8; word++) begin
            ram_setup();
            narrow_address = 14'(word) << 2;
            narrow_write = 1'b0;
            ram_cycle();
            ok = ok && narrow_out == 4'(word + 3);
        end
        report("dp16kd_narrow", ok, "eight 4-bit words in READBEFOREWRITE mode");

        // 36-bit words with byte enables, and a read of the word being written
        // returning the old word
        ram_setup();
        wide_write_address = 14'd3 << 5;
        wide_read_address = 14'd3 << 5;
        wide_data = 36'h9_8765_4321;
        wide_enables = 4'b1111;
        ram_cycle();
        ok = wide_out == 36'd0;
        ram_setup();
        wide_data = 36'h0_0000_0000;
        wide_enables = 4'b0101;
        ram_cycle();
        ok = ok && wide_out == 36'h9_8765_4321;
        ram_setup();
        wide_enables = 4'b0000;
        ram_cycle();
        ok = ok && wide_out == {9'h130, 9'h000, 9'h0A1, 9'h000};
        report("dp16kd_36_bit_collision", ok, $sformatf("word 3 %h", wide_out));

        mixed_done = 1'b1;
    end

    // Settings of the inferred blocks
    // The netlist's inferred blocks are 18 and 9 bits wide in READBEFOREWRITE mode
    // and 36 bits wide in NORMAL mode, all with RESETMODE ASYNC. They share one clock
    // here, so that a write and a read of one row can meet at an edge. A WRITETHROUGH
    // block shows port A's other write mode. Port A's output is on read_data[17:0].
    logic        setting_clock = 1'b0;
    logic        setting_write = 1'b0;
    logic [9:0]  setting_write_row = '0;
    logic        setting_write_half = 1'b0;
    logic [3:0]  setting_enables = 4'b1111;
    logic [35:0] setting_data = '0;
    logic        setting_read = 1'b0;
    logic        setting_reset = 1'b0;
    logic [9:0]  setting_read_row = '0;
    logic        setting_read_half = 1'b0;
    logic [35:0] before_write_out;
    logic [35:0] half_out;
    logic [35:0] through_out;
    logic [35:0] pair_out;
    logic        setting_done = 1'b0;

    initial forever #4000 setting_clock = ~setting_clock;

    ram_pins #(.WIDTH(18), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"),
               .RESETMODE("ASYNC")) before_write_ram (
        .write_clock(setting_clock), .write_enable(setting_write), .write_select(3'b000),
        .write_address({setting_write_row, 2'b00, setting_enables[1:0]}), .write_data(setting_data),
        .read_clock(setting_clock), .read_enable(setting_read), .output_enable(1'b1),
        .reset(setting_reset), .read_select(3'b000), .read_address({setting_read_row, 4'b0000}),
        .read_data(before_write_out));
    ram_pins #(.WIDTH(9), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE"),
               .RESETMODE("ASYNC")) half_ram (
        .write_clock(setting_clock), .write_enable(setting_write), .write_select(3'b000),
        .write_address({setting_write_row, setting_write_half, 3'b000}), .write_data(setting_data),
        .read_clock(setting_clock), .read_enable(setting_read), .output_enable(1'b1),
        .reset(setting_reset), .read_select(3'b000), .read_address({setting_read_row, setting_read_half, 3'b000}),
        .read_data(half_out));
    ram_pins #(.WIDTH(18), .WRITEMODE_A("WRITETHROUGH")) through_ram (
        .write_clock(setting_clock), .write_enable(setting_write), .write_select(3'b000),
        .write_address({setting_write_row, 2'b00, setting_enables[1:0]}), .write_data(setting_data),
        .read_clock(setting_clock), .read_enable(setting_read), .output_enable(1'b1),
        .reset(1'b0), .read_select(3'b000), .read_address({setting_read_row, 4'b0000}),
        .read_data(through_out));
    ram_pins #(.WIDTH(36), .RESETMODE("ASYNC")) pair_ram (
        .write_clock(setting_clock), .write_enable(setting_write), .write_select(3'b000),
        .write_address({setting_write_row[8:0], 1'b0, setting_enables}), .write_data(setting_data),
        .read_clock(setting_clock), .read_enable(setting_read), .output_enable(1'b1),
        .reset(setting_reset), .read_select(3'b000), .read_address({setting_read_row[8:0], 5'b00000}),
        .read_data(pair_out));

    task automatic setting_edge;
        @(posedge setting_clock) #1000;
    endtask

    task automatic setting_inputs;
        @(negedge setting_clock) #1000;
    endtask

    initial begin
        bit ok;
        logic [17:0] first_before;
        logic [17:0] second_before;
        logic [17:0] first_through;
        logic [8:0]  first_half;
        logic [8:0]  second_half;

        // Two writes of row 2, each showing on port A the word it replaced, or in
        // WRITETHROUGH mode the word it wrote
        setting_inputs();
        setting_write = 1'b1;
        setting_write_row = 10'd2;
        setting_write_half = 1'b1;
        setting_data = 36'h5_1234_4321;
        setting_edge();
        first_before = before_write_out[17:0];
        first_half = half_out[8:0];
        first_through = through_out[17:0];
        setting_inputs();
        setting_data = 36'h6_5678_8765;
        setting_edge();
        second_before = before_write_out[17:0];
        second_half = half_out[8:0];
        ok = first_before === 18'd0 && second_before === 18'h0_4321 && first_half === 9'd0
             && second_half === 9'h121 && first_through === 18'h0_4321 && through_out[17:0] === 18'h0_8765;
        report("dp16kd_read_before_write", ok,
               $sformatf("port A %h then %h, 9-bit %h then %h, WRITETHROUGH %h then %h", first_before,
                         second_before, first_half, second_half, first_through, through_out[17:0]));

        // A write and a read of row 2 at one edge: the read gets the old word, the
        // next read the new one
        setting_inputs();
        setting_data = 36'h7_9ABC_CBA9;
        setting_read = 1'b1;
        setting_read_row = 10'd2;
        setting_read_half = 1'b1;
        setting_edge();
        ok = before_write_out[35:18] === 18'h0_8765 && half_out[26:18] === 9'h165
             && pair_out === 36'h6_5678_8765;
        setting_inputs();
        setting_write = 1'b0;
        setting_edge();
        ok = ok && before_write_out[35:18] === 18'h0_CBA9 && half_out[26:18] === 9'h1A9
             && pair_out === 36'h7_9ABC_CBA9;
        report("dp16kd_read_before_write_collision", ok,
               $sformatf("18-bit %h, 9-bit %h, 36-bit %h after the write", before_write_out[35:18],
                         half_out[26:18], pair_out));

        // Byte enables in READBEFOREWRITE mode: port A shows the whole old row
        setting_inputs();
        setting_write = 1'b1;
        setting_enables = 4'b0001;
        setting_data = 36'h0_0000_0000;
        setting_edge();
        ok = before_write_out[17:0] === 18'h0_CBA9;
        setting_inputs();
        setting_write = 1'b0;
        setting_enables = 4'b1111;
        setting_edge();
        ok = ok && before_write_out[35:18] === 18'h0_CA00 && pair_out === 36'h7_9ABC_CA00;
        report("dp16kd_read_before_write_enables", ok,
               $sformatf("row 2 %h, 36-bit %h after a write of byte 0", before_write_out[35:18], pair_out));

        // RESETMODE ASYNC clears port B's output as RST rises, between edges, and
        // holds it clear over an edge with CE high
        setting_inputs();
        setting_reset = 1'b1;
        #1;
        first_before = before_write_out[35:18];
        ok = before_write_out[35:18] === 18'd0 && half_out[26:18] === 9'd0 && pair_out === 36'd0;
        setting_edge();
        second_before = before_write_out[35:18];
        ok = ok && before_write_out[35:18] === 18'd0 && half_out[26:18] === 9'd0 && pair_out === 36'd0;
        setting_inputs();
        setting_reset = 1'b0;
        setting_edge();
        ok = ok && before_write_out[35:18] === 18'h0_CA00 && pair_out === 36'h7_9ABC_CA00;
        report("dp16kd_async_reset", ok,
               $sformatf("18-bit %h as RST rose, %h at the edge, %h after it fell", first_before,
                         second_before, before_write_out[35:18]));

        setting_done = 1'b1;
    end

    // Verdict
    initial begin
        wait (loop_done && direct_done && ram_done && mixed_done && setting_done);
        if (failures == 0) begin
            $display("TEST prim PASS");
            $finish;
        end else begin
            $display("TEST prim FAIL %0d of %0d checks failed", failures, checks);
            $fatal(1, "primitive model checks failed");
        end
    end

    initial begin
        #5_000_000_000;
        $display("TEST prim FAIL time-out");
        $fatal(1, "time-out");
    end

endmodule
