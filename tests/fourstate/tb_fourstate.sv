// Four-state run of the card from power-on, for Icarus Verilog
`timescale 1ps/1ps
module tb_fourstate;

  localparam int PPS_PERIOD_TS   = 15360;
  localparam int TRAINING_CYCLES = 1500;

  // pins
  logic        ref_clk_25;
  logic        pps_in;
  logic        lvds_in_clk;
  logic        lvds_in_frame;
  logic [7:0]  lvds_in_data;
  logic        lvds_out_clk;
  logic        lvds_out_frame;
  logic [7:0]  lvds_out_data;
  logic [7:0]  rgmii_txc;
  logic [7:0]  rgmii_tx_ctl;
  logic [31:0] rgmii_txd;
  logic [7:0]  rgmii_rxc;
  logic [7:0]  rgmii_rx_ctl;
  logic [31:0] rgmii_rxd;
  logic        mdc;
  wire         mdio;
  logic        phy_reset_n;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;

  // board pull-up of the management line
  pullup (mdio);

  fh_top #(
    .PPS_PERIOD_TS   (PPS_PERIOD_TS),
    .TRAINING_CYCLES (TRAINING_CYCLES)
  ) dut (
    .ref_clk_25     (ref_clk_25),
    .pps_in         (pps_in),
    .lvds_in_clk    (lvds_in_clk),
    .lvds_in_frame  (lvds_in_frame),
    .lvds_in_data   (lvds_in_data),
    .lvds_out_clk   (lvds_out_clk),
    .lvds_out_frame (lvds_out_frame),
    .lvds_out_data  (lvds_out_data),
    .rgmii_txc      (rgmii_txc),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_txd      (rgmii_txd),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_rxd      (rgmii_rxd),
    .mdc            (mdc),
    .mdio           (mdio),
    .phy_reset_n    (phy_reset_n),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso)
  );

  // run settings
  realtime check_window;
  realtime time_limit;
  string   fault;

  initial begin
    int check_us;
    int limit_us;

    check_us = 20;
    limit_us = 400;
    if ($value$plusargs("CHECK_US=%d", check_us)) ;
    if ($value$plusargs("LIMIT_US=%d", limit_us)) ;
    if (!$value$plusargs("FAULT=%s", fault)) fault = "";
    check_window = check_us * 1.0e6;
    time_limit   = limit_us * 1.0e6;
    $display("tb_fourstate: each domain checked for at least %0d us after its release", check_us);
    if (fault != "") $display("tb_fourstate: planted fault %s", fault);
  end

  // verdict
  bit finished;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("TEST fourstate FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic string ns(input realtime value);
    return $sformatf("%0.3f ns", value / 1000.0);
  endfunction

  // times of the PHY_CONTROL write
  realtime phy_write_start = -1.0;
  realtime phy_write_end   = -1.0;

  // samples taken, so that a check that never ran cannot pass
  int core_samples;
  int miso_samples;
  int up_samples;
  int in_samples;
  int tx_samples[8];
  int rx_samples[8];

  function automatic void check_level(input string name, input logic value, input string domain,
                                      input realtime released);
    if (value !== 1'b0 && value !== 1'b1)
      fail($sformatf("%s is %b at %s, %s after the %s reset was released", name, value, ns($realtime),
                     ns($realtime - released), domain));
  endfunction

  function automatic void check_reset(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1)
      fail($sformatf("reset %s is %b at %s", name, value, ns($realtime)));
  endfunction

  // board reference, exactly 25 MHz
  initial begin
    ref_clk_25 = 1'b0;
    forever #20000 ref_clk_25 = ~ref_clk_25;
  end

  // idle inputs
  initial begin
    pps_in   = 1'b0;
    spi_sck  = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // Receive PHYs with their clocks running and the lines idle, each RXC at its own
  // phase, so that the receive domains leave reset.
  assign rgmii_rx_ctl = '0;
  assign rgmii_rxd    = '0;

  for (genvar p = 0; p < 8; p++) begin : g_rxc
    initial begin
      rgmii_rxc[p] = 1'b0;
      #(500 + 1000 * p);
      forever #4000 rgmii_rxc[p] = ~rgmii_rxc[p];
    end
  end

  // Baseband LVDS source
  // One entry per bit time, {flag, data byte}. Bit k starts at k * 5000 / 3 ps, so
  // the forwarded clock is exactly 300 MHz and edge-aligned with the data.
  localparam logic [15:0] TRAINING_PATTERN = 16'h530F;

  logic [8:0] lane_queue[$];
  bit         frame_request;
  bit         frame_sent;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  // 64-byte eCPRI user-plane frame, eAxC 5. The classifier table is empty after
  // power-on, so the card counts it as unclassified.
  task automatic queue_frame();
    logic [7:0]  frame_bytes [0:63];
    logic [31:0] crc;

    for (int i = 0; i < 64; i++) frame_bytes[i] = 8'h00;
    frame_bytes[0]  = 8'h02;
    frame_bytes[5]  = 8'h01;
    frame_bytes[6]  = 8'h02;
    frame_bytes[11] = 8'h02;
    frame_bytes[12] = 8'hAE;
    frame_bytes[13] = 8'hFE;
    frame_bytes[14] = 8'h10;
    frame_bytes[17] = 8'h20;
    frame_bytes[19] = 8'h05;
    for (int i = 28; i < 60; i++) frame_bytes[i] = 8'(i);

    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 60; i++) crc = crc32_byte(crc, frame_bytes[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame_bytes[60 + i] = crc[8*i +: 8];

    for (int i = 0; i < 64; i++) lane_queue.push_back({1'b1, frame_bytes[i]});
    lane_queue.push_back(9'h000);
  endtask

  initial begin
    longint     bit_index;
    logic [8:0] lanes;

    bit_index = 0;
    lvds_in_clk = 1'b0;
    {lvds_in_frame, lvds_in_data} = '0;
    forever begin
      if (lane_queue.size() == 0) begin
        if (frame_request) begin
          queue_frame();
          frame_request = 1'b0;
          frame_sent = 1'b1;
        end else begin
          for (int t = 0; t < 16; t++)
            lane_queue.push_back({TRAINING_PATTERN[t], {8{TRAINING_PATTERN[t]}}});
        end
      end
      lanes = lane_queue.pop_front();
      lvds_in_clk = ~bit_index[0];
      {lvds_in_frame, lvds_in_data} = lanes;
      bit_index = bit_index + 1;
      #(bit_index * 5000 / 3 - (bit_index - 1) * 5000 / 3);
    end
  end

  // SPI host, mode 0 at 12.5 MHz
  realtime cs_fall_time;

  task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] header;

    header = {8'h03, address, 8'h00};
    spi_cs_n = 1'b0;
    cs_fall_time = $realtime;
    #100000;
    for (int i = 31; i >= 0; i--) begin
      spi_mosi = header[i];
      #40000 spi_sck = 1'b1;
      #40000 spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    for (int i = 31; i >= 0; i--) begin
      #40000 spi_sck = 1'b1;
      value[i] = spi_miso;
      #40000 spi_sck = 1'b0;
    end
    #40000 spi_cs_n = 1'b1;
    #200000;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] value);
    logic [55:0] bits;

    bits = {8'h02, address, value};
    spi_cs_n = 1'b0;
    cs_fall_time = $realtime;
    #100000;
    for (int i = 55; i >= 0; i--) begin
      spi_mosi = bits[i];
      #40000 spi_sck = 1'b1;
      #40000 spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    #40000 spi_cs_n = 1'b1;
    #200000;
  endtask

  // domain clocks and resets
  wire       core_clk    = dut.u_clock_reset.core_clk;
  wire       tx_clk      = dut.u_clock_reset.tx_clk;
  wire       up_clk      = dut.up_clk;
  wire       up_eclk     = dut.u_uplink.eclk;
  wire       in_clk      = dut.u_ingress.in_clk;
  wire       core_rst    = dut.core_rst;
  wire [7:0] tx_rst      = dut.tx_rst;
  wire       up_rst      = dut.up_rst;
  wire       in_rst      = dut.u_ingress.u_logic.in_rst;
  wire       in_divider  = dut.u_ingress.u_logic.divider_reset;
  wire       up_divider  = dut.u_uplink.divider_reset;
  wire [7:0] rx_clk;
  wire [7:0] rx_rst;
  wire [7:0] rx_base_rst;
  wire [7:0] rx_up_base_rst;

  for (genvar p = 0; p < 8; p++) begin : g_rx_taps
    assign rx_clk[p]         = dut.g_port[p].u_rx.rx_clk;
    assign rx_rst[p]         = dut.g_port[p].u_rx.rx_rst;
    assign rx_base_rst[p]    = dut.g_port[p].u_rx.base_rst;
    assign rx_up_base_rst[p] = dut.g_port[p].u_rx.up_base_rst;
  end

  // Releases
  // A domain is released at the first rising edge of its clock with its reset low.
  // The checks below sample after each edge, so they include the release edge.
  realtime core_released = -1.0;
  realtime up_released   = -1.0;
  realtime in_released   = -1.0;
  realtime tx_released[8];
  realtime rx_released[8];

  initial
    for (int p = 0; p < 8; p++) begin
      tx_released[p] = -1.0;
      rx_released[p] = -1.0;
    end

  always @(posedge core_clk) if (core_released < 0 && core_rst === 1'b0) core_released = $realtime;
  always @(posedge up_clk)   if (up_released < 0 && up_rst === 1'b0)     up_released = $realtime;
  always @(posedge in_clk)   if (in_released < 0 && in_rst === 1'b0)     in_released = $realtime;

  for (genvar p = 0; p < 8; p++) begin : g_release
    always @(posedge tx_clk)    if (tx_released[p] < 0 && tx_rst[p] === 1'b0) tx_released[p] = $realtime;
    always @(posedge rx_clk[p]) if (rx_released[p] < 0 && rx_rst[p] === 1'b0) rx_released[p] = $realtime;
  end

  // Domain resets
  // The reference runs from the start, so it covers the time before the PLLs lock
  // and any clock that is stopped. Each reset is also sampled 1 ns after every edge
  // of its own clock.
  function automatic void check_all_resets();
    if (!$isunknown({core_rst, up_rst, in_rst, in_divider, up_divider, tx_rst, rx_rst, rx_base_rst,
                     rx_up_base_rst}))
      return;
    check_reset("core_rst", core_rst);
    check_reset("up_rst", up_rst);
    check_reset("in_rst", in_rst);
    check_reset("u_ingress divider_reset", in_divider);
    check_reset("u_uplink divider_reset", up_divider);
    for (int p = 0; p < 8; p++) begin
      check_reset($sformatf("tx_rst[%0d]", p), tx_rst[p]);
      check_reset($sformatf("g_port[%0d].u_rx.rx_rst", p), rx_rst[p]);
      check_reset($sformatf("g_port[%0d].u_rx.base_rst", p), rx_base_rst[p]);
      check_reset($sformatf("g_port[%0d].u_rx.up_base_rst", p), rx_up_base_rst[p]);
    end
  endfunction

  always @(posedge ref_clk_25) check_all_resets();
  always @(posedge core_clk) #1000 check_reset("core_rst", core_rst);
  always @(posedge up_clk) begin
    #1000;
    check_reset("up_rst", up_rst);
    check_reset("u_uplink divider_reset", up_divider);
    if ($isunknown(rx_up_base_rst)) check_all_resets();
  end
  always @(posedge in_clk) begin
    #1000;
    check_reset("in_rst", in_rst);
    check_reset("u_ingress divider_reset", in_divider);
    in_samples = in_samples + 1;
  end
  always @(posedge tx_clk) begin
    #1000;
    if ($isunknown(tx_rst)) check_all_resets();
  end

  for (genvar p = 0; p < 8; p++) begin : g_rx_reset_check
    always @(posedge rx_clk[p]) begin
      #1000;
      if ($isunknown({rx_rst[p], rx_base_rst[p]})) check_all_resets();
      rx_samples[p] = rx_samples[p] + 1;
    end
  end

  // core_clk pins
  // MISO may float while chip select is high and for the first four core cycles
  // after it falls, which is the delay of the design's chip select synchronizer.
  // PHY_CONTROL resets to 1, so phy_reset_n must be low until the host clears it,
  // and high from 1 us after that write.
  always @(posedge core_clk) begin
    #2000;
    if (core_released >= 0) begin
      check_level("mdc", mdc, "core_clk", core_released);
      check_level("mdio", mdio, "core_clk", core_released);
      check_level("phy_reset_n", phy_reset_n, "core_clk", core_released);
      if (phy_write_start < 0 && phy_reset_n !== 1'b0)
        fail($sformatf("phy_reset_n is high at %s with PHY_CONTROL at its reset value", ns($realtime)));
      if (phy_write_end >= 0 && $realtime - phy_write_end > 1.0e6 && phy_reset_n !== 1'b1)
        fail($sformatf("phy_reset_n is low at %s with PHY_CONTROL cleared", ns($realtime)));
      if (spi_miso === 1'bx)
        fail($sformatf("spi_miso is x at %s, %s after the core_clk reset was released", ns($realtime),
                       ns($realtime - core_released)));
      if (spi_cs_n === 1'b0 && $realtime - cs_fall_time > 4 * 10667.0) begin
        check_level("spi_miso (chip select low)", spi_miso, "core_clk", core_released);
        miso_samples = miso_samples + 1;
      end
      core_samples = core_samples + 1;
    end
  end

  // tx_clk pins, sampled in both halves of the cycle
  // Nothing is queued, so TX_CTL stays low, and TXC follows tx_clk.
  for (genvar p = 0; p < 8; p++) begin : g_tx_check
    always @(tx_clk) begin
      #1000;
      if (tx_released[p] >= 0) begin
        // names are formatted only on a failure, which keeps the run fast
        if ($isunknown({rgmii_txc[p], rgmii_tx_ctl[p], rgmii_txd[4*p +: 4]})) begin
          check_level($sformatf("rgmii_txc[%0d]", p), rgmii_txc[p], $sformatf("tx_clk port %0d", p),
                      tx_released[p]);
          check_level($sformatf("rgmii_tx_ctl[%0d]", p), rgmii_tx_ctl[p], $sformatf("tx_clk port %0d", p),
                      tx_released[p]);
          for (int i = 4 * p; i < 4 * p + 4; i++)
            check_level($sformatf("rgmii_txd[%0d]", i), rgmii_txd[i], $sformatf("tx_clk port %0d", p),
                        tx_released[p]);
        end
        if (rgmii_tx_ctl[p] !== 1'b0)
          fail($sformatf("rgmii_tx_ctl[%0d] is high at %s with no frame queued", p, ns($realtime)));
        if (rgmii_txc[p] !== tx_clk)
          fail($sformatf("rgmii_txc[%0d] is %b at %s, half a cycle away from tx_clk", p, rgmii_txc[p],
                         ns($realtime)));
        tx_samples[p] = tx_samples[p] + 1;
      end
    end
  end

  // Uplink pins, sampled in the middle of every bit time
  // No receive frame is sent, so the merge sends training blocks only. Every data
  // lane then equals the frame lane, the frame lane repeats the pattern P, and the
  // forwarded clock changes at every bit time.
  // The newest bit is in bit 0, so a whole block reads as P reversed.
  localparam logic [15:0] PATTERN_HISTORY = 16'hF0CA;

  logic [15:0] uplink_history;
  int          uplink_bits;
  int          uplink_phase;
  logic        uplink_clock_last;

  initial uplink_phase = -1;

  always @(up_eclk) begin
    #800;
    if (up_released >= 0) begin
      check_level("lvds_out_clk", lvds_out_clk, "up_clk", up_released);
      check_level("lvds_out_frame", lvds_out_frame, "up_clk", up_released);
      if ($isunknown(lvds_out_data))
        for (int i = 0; i < 8; i++)
          check_level($sformatf("lvds_out_data[%0d]", i), lvds_out_data[i], "up_clk", up_released);

      if (lvds_out_data !== {8{lvds_out_frame}})
        fail($sformatf("lvds_out_data is %b with lvds_out_frame at %b at %s, which no training block gives",
                       lvds_out_data, lvds_out_frame, ns($realtime)));
      if (uplink_bits > 0 && lvds_out_clk === uplink_clock_last)
        fail($sformatf("lvds_out_clk did not change between bit times at %s", ns($realtime)));
      uplink_clock_last = lvds_out_clk;

      up_samples = up_samples + 1;
      uplink_history = {uplink_history[14:0], lvds_out_frame};
      uplink_bits = uplink_bits + 1;
      if (uplink_phase < 0) begin
        if (uplink_bits >= 16 && uplink_history == PATTERN_HISTORY) uplink_phase = 0;
        else if ($realtime - up_released > 1.0e6)
          fail($sformatf("no training block on the uplink frame lane 1 us after the up_clk reset was released (%s)",
                         ns($realtime)));
      end else begin
        uplink_phase = (uplink_phase + 1) % 16;
        if (uplink_phase == 0 && uplink_history != PATTERN_HISTORY)
          fail($sformatf("uplink frame lane broke the training pattern at %s, last 16 bit times %b, oldest first",
                         ns($realtime), uplink_history));
      end
    end
  end

  // MDIO frame
  // The bits are taken at the rising edge of MDC. Everything after the preamble is
  // compared, since the preamble looks like the idle line.
  localparam logic [4:0]  MDIO_PHY      = 5'd1;
  localparam logic [4:0]  MDIO_REGISTER = 5'd0;
  localparam logic [15:0] MDIO_DATA     = 16'h1140;
  localparam logic [31:0] MDIO_FRAME    = {2'b01, 2'b01, MDIO_PHY, MDIO_REGISTER, 2'b10, MDIO_DATA};

  logic [31:0] mdio_history;
  bit          mdio_frame_seen;

  always @(posedge mdc) begin
    mdio_history = {mdio_history[30:0], mdio};
    if (mdio_history === MDIO_FRAME) mdio_frame_seen = 1'b1;
  end

  // Planted faults
  // Each one must make the run fail. tx_enable leaves the TX_EN flop of port 3
  // unknown through reset, as if it had no reset. rx_reset makes the rx_clk reset of
  // port 5 unknown 1 us after its release. uplink_lane holds data lane 6 low.
  initial begin
    if (fault == "tx_enable") begin
      force dut.g_port[3].u_tx.u_mac.line_enable = 1'bx;
      wait (tx_rst[3] === 1'b0);
      release dut.g_port[3].u_tx.u_mac.line_enable;
    end else if (fault == "rx_reset") begin
      wait (rx_released[5] >= 0);
      #1000000;
      force dut.g_port[5].u_rx.rx_rst = 1'bx;
    end else if (fault == "uplink_lane") begin
      wait (up_released >= 0);
      #1000000;
      force lvds_out_data[6] = 1'b0;
    end else if (fault != "") begin
      fail($sformatf("unknown fault %s", fault));
    end
  end

  function automatic void check_samples(input string name, input int count, input realtime released,
                                        input realtime period, input int per_period);
    int expected;

    expected = int'(($realtime - released) / period) * per_period;
    if (count < expected * 9 / 10 || count == 0)
      fail($sformatf("%s were sampled %0d times since their release, expected about %0d", name, count,
                     expected));
  endfunction

  // Test sequence
  // The PHYs are taken out of reset and one MDIO write is started. Once the link is
  // up, one frame is sent. The ID register and the count of unclassified frames are
  // then read, which drives MISO.
  logic [31:0] read_value;

  initial begin
    realtime last_release;

    wait (core_released >= 0);
    $display("tb_fourstate: core_clk reset released at %s", ns(core_released));
    #1000000;
    phy_write_start = $realtime;
    spi_write(16'h0008, 32'd0);
    phy_write_end = $realtime;
    spi_write(16'h0009, {1'b1, 1'b0, MDIO_PHY, MDIO_REGISTER, 4'd0, MDIO_DATA});
    fork
      begin
        #40000000;
        if (!mdio_frame_seen)
          fail($sformatf("the MDIO write frame did not appear on mdc and mdio within 40 us, by %s",
                         ns($realtime)));
      end
    join_none

    wait (dut.link_up === 1'b1);
    $display("tb_fourstate: ingress link up at %s", ns($realtime));
    frame_request = 1'b1;
    wait (frame_sent);
    #5000000;

    spi_read(16'h0000, read_value);
    if (read_value !== 32'h4648_0600)
      fail($sformatf("ID reads %h, expected 46480600", read_value));
    spi_read(16'h0013, read_value);
    if (read_value !== 32'd1)
      fail($sformatf("unclassified frame counter reads %h, expected 00000001", read_value));

    wait (mdio_frame_seen);
    $display("tb_fourstate: MDIO write frame seen by %s", ns($realtime));
    wait (up_released >= 0 && in_released >= 0);
    for (int p = 0; p < 8; p++) wait (tx_released[p] >= 0 && rx_released[p] >= 0);
    last_release = core_released;
    if (up_released > last_release) last_release = up_released;
    if (in_released > last_release) last_release = in_released;
    for (int p = 0; p < 8; p++) begin
      if (tx_released[p] > last_release) last_release = tx_released[p];
      if (rx_released[p] > last_release) last_release = rx_released[p];
    end
    $display("tb_fourstate: released core_clk %s, up_clk %s, in_clk %s, tx_clk port 0 %s, rx_clk port 0 %s",
             ns(core_released), ns(up_released), ns(in_released), ns(tx_released[0]), ns(rx_released[0]));
    if ($realtime < last_release + check_window) #(last_release + check_window - $realtime);

    // Each domain must have been sampled on most of its edges since its release.
    check_samples("core_clk pins", core_samples, core_released, 10667.0, 1);
    check_samples("uplink pins", up_samples, up_released, 1666.7 * 2.0, 2);
    check_samples("in_clk reset", in_samples, in_released, 6666.7, 1);
    for (int p = 0; p < 8; p++) begin
      check_samples($sformatf("tx_clk port %0d pins", p), tx_samples[p], tx_released[p], 8000.0, 2);
      check_samples($sformatf("rx_clk port %0d reset", p), rx_samples[p], rx_released[p], 8000.0, 1);
    end
    if (miso_samples < 64)
      fail($sformatf("spi_miso was sampled only %0d times with chip select low", miso_samples));

    if (!finished) begin
      finished = 1'b1;
      $display("tb_fourstate: checked until %s, %0d core_clk samples, %0d uplink bit times, %0d tx_clk port 0 half cycles, %0d MISO samples",
               ns($realtime), core_samples, up_samples, tx_samples[0], miso_samples);
      $display("TEST fourstate PASS");
      $finish;
    end
  end

  // time limit
  initial begin
    #1;
    #(time_limit);
    if (core_released < 0)       fail("the core_clk reset was never released");
    else if (dut.link_up !== 1)  fail("the ingress link never came up");
    else if (up_released < 0)    fail("the up_clk reset was never released");
    else if (in_released < 0)    fail("the in_clk reset was never released");
    else if (!mdio_frame_seen)   fail("the MDIO write frame never appeared on mdc and mdio");
    else                         fail($sformatf("time limit of %s reached", ns(time_limit)));
  end

endmodule
