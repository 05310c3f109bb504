// Receive and uplink counters: 64 counters of 32 bits at 0x0040 + 8k + p.
//
// Every source is a free-running 4-bit Gray count. A memory entry keeps a counter's
// total with the source counts it has already taken, and a sweep visits one entry a
// cycle and adds what the counts gained since. A host read uses the same two stages
// in place of the sweep and returns total plus gain without writing back, so it is
// never older than the synchronizers.
module uplink_counters
  import fh_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst,

  input  logic [NUM_PORTS*32-1:0] count_gray,
  input  logic [NUM_PORTS-1:0]    rx_clock_present,

  input  logic                    cfg_write,
  input  logic                    cfg_read,
  input  logic [15:0]             cfg_address,
  input  logic [31:0]             cfg_data,
  output logic [31:0]             read_data
);

  localparam logic [15:0] ADDR_RX_COUNT = 16'h0040;
  localparam int          COUNTERS      = 8 * NUM_PORTS;

  // synchronizers
  logic [NUM_PORTS*32-1:0] gray_sync;

  for (genvar bit_index = 0; bit_index < NUM_PORTS * 32; bit_index++) begin : g_sync
    sync_bit u_sync (.clk(core_clk), .rst(core_rst), .d(count_gray[bit_index]), .q(gray_sync[bit_index]));
  end

  // receive clock losses, kept as Gray counts like the other sources
  logic [NUM_PORTS-1:0]   present_last;
  logic [NUM_PORTS*4-1:0] loss_count;
  logic [NUM_PORTS*4-1:0] loss_gray;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      present_last <= '0;
      loss_count   <= '0;
      loss_gray    <= '0;
    end else begin
      present_last <= rx_clock_present;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (present_last[p] && !rx_clock_present[p]) loss_count[4*p +: 4] <= loss_count[4*p +: 4] + 4'd1;
        loss_gray[4*p +: 4] <= loss_count[4*p +: 4] ^ (loss_count[4*p +: 4] >> 1);
      end
    end
  end

  // sources of counter 8k + p
  // Kind 6 adds event 7 (frame cut on the uplink) to event 6 as a second source.
  logic [3:0] source_first [COUNTERS];
  logic [3:0] source_second [NUM_PORTS];

  for (genvar k = 0; k < 8; k++) begin : g_kind
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      if (k == 7) begin : g_loss
        assign source_first[8*k + p] = loss_gray[4*p +: 4];
      end else begin : g_event
        assign source_first[8*k + p] = gray_sync[32*p + 4*k +: 4];
      end
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_second
    assign source_second[p] = gray_sync[32*p + 28 +: 4];
  end

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] value;
    for (int i = 0; i < 4; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // Update rate
  // An entry is visited every 64 cycles, one more for each host read in between,
  // and SPI reads are over 200 cycles apart, so at most 65 cycles lie between the
  // two counts compared (also for a host read). The fastest source is a port's
  // forwarded count, a 64-byte frame every 17 up_clk cycles (10.7 core cycles),
  // which gives 7 in 65 cycles. A runt every 16 core cycles gives 5. Both stay
  // below the 16 at which a 4-bit count would wrap unseen.

  // entries {total, first count taken, second count taken}
  logic [39:0] entries [COUNTERS];

  // host read decode
  logic       host_read;
  logic [5:0] host_index;

  assign host_read  = cfg_read && cfg_address[15:6] == ADDR_RX_COUNT[15:6];
  assign host_index = cfg_address[5:0];

  // access stage
  // The memory is not cleared, so on the first pass an entry that the sweep has not
  // yet visited reads as zero. A read may come in any cycle after reset.
  logic        primed;
  logic [5:0]  sweep;
  logic [5:0]  access_index;
  logic        access_visited;

  logic        fold_write;
  logic        fold_read;
  logic [5:0]  fold_index;
  logic [39:0] fold_entry;
  logic [3:0]  fold_first;
  logic [3:0]  fold_second;

  assign access_index   = host_read ? host_index : sweep;
  assign access_visited = primed || access_index < sweep;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      primed      <= 1'b0;
      sweep       <= '0;
      fold_write  <= 1'b0;
      fold_read   <= 1'b0;
      fold_index  <= '0;
      fold_entry  <= '0;
      fold_first  <= '0;
      fold_second <= '0;
    end else begin
      fold_write  <= !host_read;
      fold_read   <= host_read;
      fold_index  <= access_index;
      fold_entry  <= access_visited ? entries[access_index] : 40'd0;
      fold_first  <= source_first[access_index];
      fold_second <= access_index[5:3] == 3'd6 ? source_second[access_index[2:0]] : 4'd0;

      if (!host_read) begin
        sweep <= sweep + 1'b1;
        if (&sweep) primed <= 1'b1;
      end
    end
  end

  // fold stage
  // An entry read in the cycle of its own write-back gives the pair before it, which
  // is still consistent, so no forwarding is needed.
  logic [3:0]  first_now;
  logic [3:0]  second_now;
  logic [3:0]  first_gain;
  logic [3:0]  second_gain;
  logic [4:0]  gain;
  logic [31:0] fold_sum;

  assign first_now   = gray_to_binary(fold_first);
  assign second_now  = gray_to_binary(fold_second);
  assign first_gain  = first_now - fold_entry[7:4];
  assign second_gain = second_now - fold_entry[3:0];
  assign gain        = 5'(first_gain) + 5'(second_gain);
  assign fold_sum    = fold_entry[39:8] + 32'(gain);

  always_ff @(posedge core_clk) begin
    if (fold_write) entries[fold_index] <= {fold_sum, first_now, second_now};
  end

  // read answer, two cycles after the strobe
  logic read_pending;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      read_pending <= 1'b0;
      read_data    <= '0;
    end else begin
      read_pending <= cfg_read;
      if (read_pending) read_data <= fold_read ? fold_sum : 32'd0;
    end
  end

  // The counters are read-only.
  logic unused_bits;
  assign unused_bits = ^{cfg_write, cfg_data};

endmodule
