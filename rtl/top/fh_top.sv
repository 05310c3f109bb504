// Top level of the fronthaul shaper card
module fh_top
  import fh_pkg::*;
#(
  parameter int PPS_PERIOD_TS   = 30_720_000,
  parameter int TRAINING_CYCLES = 30_000
) (
  input  logic        ref_clk_25,
  input  logic        pps_in,

  input  logic        lvds_in_clk,
  input  logic        lvds_in_frame,
  input  logic [7:0]  lvds_in_data,

  output logic        lvds_out_clk,
  output logic        lvds_out_frame,
  output logic [7:0]  lvds_out_data,

  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,

  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso
);

  // configuration bus and host controls
  logic        cfg_write;
  logic        cfg_read;
  logic [15:0] cfg_address;
  logic [31:0] cfg_data;
  logic [31:0] unit_read_data;
  logic [31:0] stats_read_data;
  logic        admit_enable;
  logic [1:0]  numerology;
  logic [2:0]  key_shift;
  logic        in_soft_reset;
  logic        up_soft_reset;
  logic [7:0]  tx_soft_reset;
  logic [7:0]  rx_soft_reset;
  logic [7:0]  ecc_inject_single;
  logic [7:0]  ecc_inject_double;
  logic        spi_miso_out;
  logic        spi_miso_enable;
  logic        mdio_out;
  logic        mdio_enable;

  // clocks and resets
  logic        core_clk;
  logic        tx_clk;
  logic        up_eclk;
  logic        up_clk;
  logic        up_clock_ready;

  // core_rst is released in step with core_clk, so a unit may use it either as
  // an asynchronous or as a synchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  logic        core_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic        memory_clear;
  logic [11:0] memory_clear_address;
  logic [7:0]  tx_rst;
  logic        up_rst;
  logic        pll_a_locked;
  logic        pll_b_locked;

  clock_reset u_clock_reset (
    .ref_clk_25           (ref_clk_25),
    .tx_soft_reset        (tx_soft_reset),
    .up_soft_reset        (up_soft_reset),
    .up_clk               (up_clk),
    .up_clock_ready       (up_clock_ready),
    .core_clk             (core_clk),
    .tx_clk               (tx_clk),
    .up_eclk              (up_eclk),
    .core_rst             (core_rst),
    .memory_clear         (memory_clear),
    .memory_clear_address (memory_clear_address),
    .tx_rst               (tx_rst),
    .up_rst               (up_rst),
    .pll_a_locked         (pll_a_locked),
    .pll_b_locked         (pll_b_locked)
  );

  // ingress link
  logic        ingress_valid;
  logic [63:0] ingress_data;
  logic        ingress_sop;
  logic        ingress_eop;
  logic [2:0]  ingress_bytes;
  logic        ingress_crc_ok;
  logic        ingress_abort;
  logic        ingress_cut;
  logic        link_up;
  logic [3:0]  count_runt;
  logic [3:0]  count_giant;
  logic [3:0]  count_overflow;
  logic [3:0]  count_bad_block;
  logic [3:0]  count_link_loss;

  /* verilator lint_off PINCONNECTEMPTY */
  ingress_link u_ingress (
    .pin_clk         (lvds_in_clk),
    .pin_frame       (lvds_in_frame),
    .pin_data        (lvds_in_data),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .in_soft_reset   (in_soft_reset),
    .rx_valid        (ingress_valid),
    .rx_data         (ingress_data),
    .rx_sop          (ingress_sop),
    .rx_eop          (ingress_eop),
    .rx_bytes        (ingress_bytes),
    .rx_crc_ok       (ingress_crc_ok),
    .rx_abort        (ingress_abort),
    .rx_cut          (ingress_cut),
    .link_up         (link_up),
    .count_runt      (count_runt),
    .count_giant     (count_giant),
    .count_overflow  (count_overflow),
    .count_bad_block (count_bad_block),
    .count_link_loss (count_link_loss),
    .in_clk_out      (),
    .trace_lane_tap  (),
    .trace_trained   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // timebase
  logic        boundary;
  logic [18:0] symbol;
  logic [1:0]  numerology_active;
  logic [15:0] boundary_time;
  logic        hold;
  logic        admit;
  logic        entry_clear;
  logic        pps_locked;
  logic [3:0]  count_pps_glitch;
  logic [3:0]  count_holdover;
  logic [31:0] timebase_read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  timebase #(
    .PPS_PERIOD_TS (PPS_PERIOD_TS)
  ) u_timebase (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .pps_in            (pps_in),
    .cfg_write         (cfg_write),
    .cfg_read          (cfg_read),
    .cfg_address       (cfg_address),
    .cfg_data          (cfg_data),
    .read_data         (timebase_read_data),
    .numerology        (numerology),
    .admit_enable      (admit_enable),
    .link_up           (link_up),
    .boundary          (boundary),
    .symbol            (symbol),
    .numerology_active (numerology_active),
    .boundary_time     (boundary_time),
    .hold              (hold),
    .admit             (admit),
    .entry_clear       (entry_clear),
    .pps_locked        (pps_locked),
    .cycle_count       (),
    .count_pps_glitch  (count_pps_glitch),
    .count_holdover    (count_holdover),
    .trace_pps         (),
    .trace_pps_valid   (),
    .trace_step        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // rollover engine
  logic [7:0]      port_cfg_write;
  logic [8*16-1:0] port_cfg_address;
  logic [8*32-1:0] port_cfg_data;
  logic [7:0]      port_boundary;
  logic [7:0]      entry_write;
  logic [8*5-1:0]  entry_flow;
  logic [8*8-1:0]  entry_tag;
  logic [8*16-1:0] entry_open;
  logic [8*16-1:0] entry_close;
  logic [7:0]      jump_clear;
  logic [31:0]     rollover_read_data;
  logic            config_error;

  rollover_engine u_rollover (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .memory_clear         (memory_clear),
    .memory_clear_address (memory_clear_address),
    .cfg_write            (cfg_write),
    .cfg_read             (cfg_read),
    .cfg_address          (cfg_address),
    .cfg_data             (cfg_data),
    .read_data            (rollover_read_data),
    .port_cfg_write       (port_cfg_write),
    .port_cfg_address     (port_cfg_address),
    .port_cfg_data        (port_cfg_data),
    .port_boundary        (port_boundary),
    .symbol               (symbol),
    .boundary_time        (boundary_time),
    .hold                 (hold),
    .numerology           (numerology_active),
    .entry_write          (entry_write),
    .entry_flow           (entry_flow),
    .entry_tag            (entry_tag),
    .entry_open           (entry_open),
    .entry_close          (entry_close),
    .jump_clear           (jump_clear),
    .config_error         (config_error)
  );

  // parser
  logic        parsed_valid;
  logic [63:0] parsed_data;
  logic        parsed_sop;
  logic        parsed_eop;
  logic [2:0]  parsed_bytes;
  logic        parsed_good;
  logic        parsed_abort;
  logic [2:0]  parsed_port;
  logic [4:0]  parsed_flow;
  logic [7:0]  parsed_tag;
  logic        parser_ev_valid;
  logic [2:0]  parser_ev_kind;
  logic [7:0]  parser_ev_flow;
  logic [9:0]  parser_ev_amount;
  logic        parser_ev_ready;
  logic [3:0]  count_unclassified;
  logic [3:0]  count_reset_drop;
  logic [31:0] parser_read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  parser u_parser (
    .core_clk              (core_clk),
    .core_rst              (core_rst),
    .memory_clear          (memory_clear),
    .memory_clear_address  (memory_clear_address),
    .rx_valid              (ingress_valid),
    .rx_data               (ingress_data),
    .rx_sop                (ingress_sop),
    .rx_eop                (ingress_eop),
    .rx_bytes              (ingress_bytes),
    .rx_crc_ok             (ingress_crc_ok),
    .rx_abort              (ingress_abort),
    .rx_cut                (ingress_cut),
    .key_shift             (key_shift),
    .numerology            (numerology_active),
    .symbol                (symbol),
    .admit                 (admit),
    .cfg_write             (cfg_write),
    .cfg_read              (cfg_read),
    .cfg_address           (cfg_address),
    .cfg_data              (cfg_data),
    .read_data             (parser_read_data),
    .out_valid             (parsed_valid),
    .out_data              (parsed_data),
    .out_sop               (parsed_sop),
    .out_eop               (parsed_eop),
    .out_bytes             (parsed_bytes),
    .out_good              (parsed_good),
    .out_abort             (parsed_abort),
    .out_port              (parsed_port),
    .out_flow              (parsed_flow),
    .out_tag               (parsed_tag),
    .ev_valid              (parser_ev_valid),
    .ev_kind               (parser_ev_kind),
    .ev_flow               (parser_ev_flow),
    .ev_amount             (parser_ev_amount),
    .ev_ready              (parser_ev_ready),
    .count_unclassified    (count_unclassified),
    .count_reset_drop      (count_reset_drop),
    .trace_decision        (),
    .trace_decision_flow   (),
    .trace_decision_result (),
    .trace_decision_symbol ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SECDED encoder
  logic        encoded_valid;
  logic [71:0] encoded_data;
  logic        encoded_sop;
  logic        encoded_eop;
  logic [2:0]  encoded_bytes;
  logic        encoded_good;
  logic        encoded_abort;
  logic [2:0]  encoded_port;
  logic [4:0]  encoded_flow;
  logic [7:0]  encoded_tag;

  secded_encoder u_encoder (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .in_valid  (parsed_valid),
    .in_data   (parsed_data),
    .in_sop    (parsed_sop),
    .in_eop    (parsed_eop),
    .in_bytes  (parsed_bytes),
    .in_good   (parsed_good),
    .in_abort  (parsed_abort),
    .in_port   (parsed_port),
    .in_flow   (parsed_flow),
    .in_tag    (parsed_tag),
    .out_valid (encoded_valid),
    .out_data  (encoded_data),
    .out_sop   (encoded_sop),
    .out_eop   (encoded_eop),
    .out_bytes (encoded_bytes),
    .out_good  (encoded_good),
    .out_abort (encoded_abort),
    .out_port  (encoded_port),
    .out_flow  (encoded_flow),
    .out_tag   (encoded_tag)
  );

  // distribution tree
  logic [7:0]      port_wr_valid;
  logic [8*72-1:0] port_wr_data;
  logic [7:0]      port_wr_sop;
  logic [7:0]      port_wr_eop;
  logic [8*3-1:0]  port_wr_bytes;
  logic [7:0]      port_wr_good;
  logic [7:0]      port_wr_abort;
  logic [8*5-1:0]  port_wr_flow;
  logic [8*8-1:0]  port_wr_tag;

  distribution_tree u_tree (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .in_valid  (encoded_valid),
    .in_data   (encoded_data),
    .in_sop    (encoded_sop),
    .in_eop    (encoded_eop),
    .in_bytes  (encoded_bytes),
    .in_good   (encoded_good),
    .in_abort  (encoded_abort),
    .in_port   (encoded_port),
    .in_flow   (encoded_flow),
    .in_tag    (encoded_tag),
    .wr_valid  (port_wr_valid),
    .wr_data   (port_wr_data),
    .wr_sop    (port_wr_sop),
    .wr_eop    (port_wr_eop),
    .wr_bytes  (port_wr_bytes),
    .wr_good   (port_wr_good),
    .wr_abort  (port_wr_abort),
    .wr_flow   (port_wr_flow),
    .wr_tag    (port_wr_tag)
  );

  // ports
  logic [7:0]      queue_ev_valid;
  logic [8*3-1:0]  queue_ev_kind;
  logic [8*8-1:0]  queue_ev_flow;
  logic [8*10-1:0] queue_ev_amount;
  logic [7:0]      queue_ev_ready;
  logic [7:0]      shaper_ev_valid;
  logic [8*3-1:0]  shaper_ev_kind;
  logic [8*8-1:0]  shaper_ev_flow;
  logic [8*10-1:0] shaper_ev_amount;
  logic [7:0]      shaper_ev_ready;
  logic [8*4-1:0]  count_corrected;
  logic [8*4-1:0]  count_uncorrectable;
  logic [8*32-1:0] queue_read_data;
  logic [8*32-1:0] shaper_read_data;
  logic [7:0]      rx_frame_ready;
  logic [7:0]      rx_word_valid;
  logic [8*32-1:0] rx_word_data;
  logic [7:0]      rx_word_last;
  logic [8*2-1:0]  rx_word_bytes;
  logic [7:0]      merge_read;
  logic [8*32-1:0] rx_count_gray;
  logic [7:0]      rx_clock_present;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic        cmd_valid;
    logic        cmd_send;
    logic        cmd_group;
    logic [4:0]  cmd_flow;
    logic        cmd_ready;
    logic        cmd_held;
    logic        grant_near;
    logic [4:0]  grant_near_flow;
    logic        head_valid;
    logic [4:0]  head_flow;
    logic        head_present;
    logic [10:0] head_length;
    logic [7:0]  head_tag;
    logic [10:0] head_shortest;
    logic [9:0]  head_count;
    logic        tx_valid;
    logic [63:0] tx_data;
    logic        tx_sop;
    logic        tx_eop;
    logic [2:0]  tx_bytes;
    logic        tx_error;
    logic        tx_ready;
    logic        tx_port_reset;
    logic [3:0]  queue_uncorrectable;
    logic [3:0]  tx_cut;

    // Holdover reaches each port's queue manager through a register of its own,
    // because the timebase sits across the die from the far ports. The flush is
    // not timed to the cycle, so the extra cycle changes nothing visible.
    (* keep *) logic queue_hold;

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) queue_hold <= 1'b1;
      else          queue_hold <= hold;
    end

    // Each port takes the configuration bus and the boundary strobe through
    // registers of its own, so that no one flop drives the decode of all eight
    // ports or all eight window walks across the die. The port's units see every
    // strobe one cycle after the host and timebase raise it.
    (* keep *) logic        port_write;
    (* keep *) logic        port_read;
    (* keep *) logic [15:0] port_address;
    (* keep *) logic [31:0] port_data;
    (* keep *) logic        port_boundary_copy;
    (* keep *) logic        port_shaper_write;

    // The shaper's CREDIT and CLASS writes reach its grant in the same cycle, so
    // they come decoded from here rather than through the decode of the port's
    // copy. The two fields differ only in address bit 2.
    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        port_write         <= 1'b0;
        port_read          <= 1'b0;
        port_boundary_copy <= 1'b0;
        port_shaper_write  <= 1'b0;
      end else begin
        port_write         <= cfg_write;
        port_read          <= cfg_read;
        port_boundary_copy <= boundary;
        port_shaper_write  <= cfg_write && cfg_address[15:11] == ADDR_FLOW_CONFIG[15:11]
                              && cfg_address[10:8] == 3'(p) && cfg_address[1:0] == FIELD_CREDIT[1:0];
      end
    end

    // port_data is held at zero in reset, so the power-on memory clear writes
    // zeros into the port's window memories without a mux on their data.
    always_ff @(posedge core_clk) begin
      port_address <= cfg_address;
      if (core_rst) port_data <= '0;
      else          port_data <= cfg_data;
    end

    assign port_cfg_write[p]            = port_write;
    assign port_cfg_address[16*p +: 16] = port_address;
    assign port_cfg_data[32*p +: 32]    = port_data;
    assign port_boundary[p]             = port_boundary_copy;

    queue_manager #(
      .PORT (p)
    ) u_queue (
      .core_clk            (core_clk),
      .core_rst            (core_rst),
      .wr_valid            (port_wr_valid[p]),
      .wr_data             (port_wr_data[72*p +: 72]),
      .wr_sop              (port_wr_sop[p]),
      .wr_eop              (port_wr_eop[p]),
      .wr_bytes            (port_wr_bytes[3*p +: 3]),
      .wr_good             (port_wr_good[p]),
      .wr_abort            (port_wr_abort[p]),
      .wr_flow             (port_wr_flow[5*p +: 5]),
      .wr_tag              (port_wr_tag[8*p +: 8]),
      .cmd_valid           (cmd_valid),
      .cmd_send            (cmd_send),
      .cmd_group           (cmd_group),
      .cmd_flow            (cmd_flow),
      .cmd_ready           (cmd_ready),
      .cmd_held            (cmd_held),
      .grant_near          (grant_near),
      .grant_near_flow     (grant_near_flow),
      .head_valid          (head_valid),
      .head_flow           (head_flow),
      .head_present        (head_present),
      .head_length         (head_length),
      .head_tag            (head_tag),
      .head_shortest       (head_shortest),
      .head_count          (head_count),
      .tx_valid            (tx_valid),
      .tx_data             (tx_data),
      .tx_sop              (tx_sop),
      .tx_eop              (tx_eop),
      .tx_bytes            (tx_bytes),
      .tx_error            (tx_error),
      .tx_ready            (tx_ready),
      .tx_port_reset       (tx_port_reset),
      .hold                (queue_hold),
      .ecc_inject_single   (ecc_inject_single[p]),
      .ecc_inject_double   (ecc_inject_double[p]),
      .cfg_write           (port_write),
      .cfg_read            (port_read),
      .cfg_address         (port_address),
      .cfg_data            (port_data),
      .read_data           (queue_read_data[32*p +: 32]),
      .ev_valid            (queue_ev_valid[p]),
      .ev_ready            (queue_ev_ready[p]),
      .ev_kind             (queue_ev_kind[3*p +: 3]),
      .ev_flow             (queue_ev_flow[8*p +: 8]),
      .ev_amount           (queue_ev_amount[10*p +: 10]),
      .count_corrected     (count_corrected[4*p +: 4]),
      .count_uncorrectable (queue_uncorrectable)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    port_shaper #(
      .PORT (p)
    ) u_shaper (
      .core_clk               (core_clk),
      .core_rst               (core_rst),
      .cfg_read               (port_read),
      .cfg_address            (port_address),
      .cfg_data               (port_data),
      .cfg_shaper_write       (port_shaper_write),
      .read_data              (shaper_read_data[32*p +: 32]),
      .boundary               (port_boundary_copy),
      .hold                   (hold),
      .entry_write            (entry_write[p]),
      .entry_flow             (entry_flow[5*p +: 5]),
      .entry_tag              (entry_tag[8*p +: 8]),
      .entry_open             (entry_open[16*p +: 16]),
      .entry_close            (entry_close[16*p +: 16]),
      .entry_clear            (entry_clear),
      .jump_clear             (jump_clear[p]),
      .cmd_valid              (cmd_valid),
      .cmd_send               (cmd_send),
      .cmd_group              (cmd_group),
      .cmd_flow               (cmd_flow),
      .cmd_ready              (cmd_ready),
      .cmd_held               (cmd_held),
      .grant_near             (grant_near),
      .grant_near_flow        (grant_near_flow),
      .head_valid             (head_valid),
      .head_flow              (head_flow),
      .head_present           (head_present),
      .head_length            (head_length),
      .head_tag               (head_tag),
      .head_shortest          (head_shortest),
      .head_count             (head_count),
      .tx_port_reset          (tx_port_reset),
      .ev_valid               (shaper_ev_valid[p]),
      .ev_kind                (shaper_ev_kind[3*p +: 3]),
      .ev_flow                (shaper_ev_flow[8*p +: 8]),
      .ev_amount              (shaper_ev_amount[10*p +: 10]),
      .ev_ready               (shaper_ev_ready[p]),
      .trace_grant            (),
      .trace_grant_flow       (),
      .trace_grant_mask_cycle (),
      .trace_grant_start      (),
      .trace_grant_length     (),
      .trace_late             (),
      .trace_late_flow        (),
      .trace_late_mask_cycle  (),
      .trace_late_count       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    tx_port u_tx (
      .core_clk      (core_clk),
      .core_rst      (core_rst),
      .tx_clk        (tx_clk),
      .tx_rst        (tx_rst[p]),
      .tx_valid      (tx_valid),
      .tx_data       (tx_data),
      .tx_sop        (tx_sop),
      .tx_eop        (tx_eop),
      .tx_bytes      (tx_bytes),
      .tx_error      (tx_error),
      .tx_ready      (tx_ready),
      .tx_port_reset (tx_port_reset),
      .count_cut     (tx_cut),
      .rgmii_txc     (rgmii_txc[p]),
      .rgmii_tx_ctl  (rgmii_tx_ctl[p]),
      .rgmii_txd     (rgmii_txd[4*p +: 4])
    );

    // Frames cut by a tx_clk reset count as uncorrectable aborts.
    assign count_uncorrectable[4*p +: 4] = queue_uncorrectable + tx_cut;

    // Port 2's RXC reaches the clock network through fabric, 0.32 ns later than
    // the other ports, so its data get 13 more taps.
    rx_port #(
      .DELAY_TAPS ((p == 2) ? 72 : 59)
    ) u_rx (
      .core_clk         (core_clk),
      .core_rst         (core_rst),
      .rx_soft_reset    (rx_soft_reset[p]),
      .rgmii_rxc        (rgmii_rxc[p]),
      .rgmii_rx_ctl     (rgmii_rx_ctl[p]),
      .rgmii_rxd        (rgmii_rxd[4*p +: 4]),
      .up_clk           (up_clk),
      .up_rst           (up_rst),
      .up_frame_ready   (rx_frame_ready[p]),
      .up_word_valid    (rx_word_valid[p]),
      .up_data          (rx_word_data[32*p +: 32]),
      .up_last          (rx_word_last[p]),
      .up_bytes         (rx_word_bytes[2*p +: 2]),
      .up_read          (merge_read[p]),
      .count_gray       (rx_count_gray[32*p +: 32]),
      .rx_clock_present (rx_clock_present[p])
    );
  end

  // uplink merge and transmitter
  logic [31:0] lane_data;
  logic [3:0]  lane_flag;

  uplink_merge #(
    .TRAINING_CYCLES (TRAINING_CYCLES)
  ) u_merge (
    .up_clk         (up_clk),
    .up_rst         (up_rst),
    .up_frame_ready (rx_frame_ready),
    .up_word_valid  (rx_word_valid),
    .up_data        (rx_word_data),
    .up_last        (rx_word_last),
    .up_bytes       (rx_word_bytes),
    .up_read        (merge_read),
    .lane_data      (lane_data),
    .lane_flag      (lane_flag)
  );

  uplink_tx u_uplink (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .up_eclk        (up_eclk),
    .up_rst         (up_rst),
    .lane_data      (lane_data),
    .lane_flag      (lane_flag),
    .up_clk         (up_clk),
    .up_clock_ready (up_clock_ready),
    .lvds_out_clk   (lvds_out_clk),
    .lvds_out_frame (lvds_out_frame),
    .lvds_out_data  (lvds_out_data)
  );

  // receive and uplink counters
  logic [31:0] rx_counters_read_data;

  // The counters sit across the die from the host interface, so they take the
  // read through a register of their own and answer in the same cycle as the
  // ports, which take it through their copies of the configuration bus.
  (* keep *) logic        rx_counters_read;
  (* keep *) logic [15:0] rx_counters_address;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) rx_counters_read <= 1'b0;
    else          rx_counters_read <= cfg_read;
  end

  always_ff @(posedge core_clk) begin
    rx_counters_address <= cfg_address;
  end

  uplink_counters u_uplink_counters (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .count_gray       (rx_count_gray),
    .rx_clock_present (rx_clock_present),
    .cfg_write        (1'b0),
    .cfg_read         (rx_counters_read),
    .cfg_address      (rx_counters_address),
    .cfg_data         ('0),
    .read_data        (rx_counters_read_data)
  );

  // host registers
  assign spi_miso = spi_miso_enable ? spi_miso_out : 1'bz;
  assign mdio     = mdio_enable ? mdio_out : 1'bz;

  always_comb begin
    unit_read_data = parser_read_data | timebase_read_data | rollover_read_data | stats_read_data
                   | rx_counters_read_data;
    for (int p = 0; p < NUM_PORTS; p++)
      unit_read_data |= queue_read_data[32*p +: 32] | shaper_read_data[32*p +: 32];
  end

  host_spi u_host (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .spi_sck             (spi_sck),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso_out        (spi_miso_out),
    .spi_miso_enable     (spi_miso_enable),
    .cfg_write           (cfg_write),
    .cfg_read            (cfg_read),
    .cfg_address         (cfg_address),
    .cfg_data            (cfg_data),
    .unit_read_data      (unit_read_data),
    .admit_enable        (admit_enable),
    .numerology          (numerology),
    .key_shift           (key_shift),
    .in_soft_reset       (in_soft_reset),
    .up_soft_reset       (up_soft_reset),
    .tx_soft_reset       (tx_soft_reset),
    .rx_soft_reset       (rx_soft_reset),
    .ecc_inject_single   (ecc_inject_single),
    .ecc_inject_double   (ecc_inject_double),
    .phy_reset_n         (phy_reset_n),
    .mdc                 (mdc),
    .mdio_out            (mdio_out),
    .mdio_enable         (mdio_enable),
    .mdio_in             (mdio),
    .link_up             (link_up),
    .pps_locked          (pps_locked),
    .synchronized        (link_up && pps_locked),
    .hold                (hold),
    .pll_a_locked        (pll_a_locked),
    .pll_b_locked        (pll_b_locked),
    .config_error        (config_error),
    .rx_clock_present    (rx_clock_present),
    .symbol              (symbol),
    .count_runt          (count_runt),
    .count_giant         (count_giant),
    .count_overflow      (count_overflow),
    .count_unclassified  (count_unclassified),
    .count_bad_block     (count_bad_block),
    .count_link_loss     (count_link_loss),
    .count_pps_glitch    (count_pps_glitch),
    .count_holdover      (count_holdover),
    .count_reset_drop    (count_reset_drop),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable)
  );

  // flow counters
  statistics u_stats (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .cfg_write        (cfg_write),
    .cfg_read         (cfg_read),
    .cfg_address      (cfg_address),
    .cfg_data         (cfg_data),
    .read_data        (stats_read_data),
    .ev_valid         (parser_ev_valid),
    .ev_kind          (parser_ev_kind),
    .ev_flow          (parser_ev_flow),
    .ev_amount        (parser_ev_amount),
    .ev_ready         (parser_ev_ready),
    .queue_ev_valid   (queue_ev_valid),
    .queue_ev_kind    (queue_ev_kind),
    .queue_ev_flow    (queue_ev_flow),
    .queue_ev_amount  (queue_ev_amount),
    .queue_ev_ready   (queue_ev_ready),
    .shaper_ev_valid  (shaper_ev_valid),
    .shaper_ev_kind   (shaper_ev_kind),
    .shaper_ev_flow   (shaper_ev_flow),
    .shaper_ev_amount (shaper_ev_amount),
    .shaper_ev_ready  (shaper_ev_ready)
  );

endmodule
