// Top-level testbench of the shaper card
`timescale 1ps/1ps
module tb_top;
  import fh_pkg::*;
  import ref_model_pkg::*;
  import tb_env_pkg::*;
  import tb_frames::*;

  localparam int PPS_PERIOD_TS = 15360;
  localparam int TRAINING_CYCLES = 1500;

  // parser decision codes on trace_decision_result
  localparam int PARSER_ADMITTED      = 0;
  localparam int PARSER_LATE          = 1;
  localparam int PARSER_EARLY         = 2;
  localparam int PARSER_FLUSH         = 3;
  localparam int PARSER_UNCLASSIFIED  = 4;

  // status bits
  localparam int STATUS_LINK_UP      = 0;
  localparam int STATUS_PPS_LOCKED   = 1;
  localparam int STATUS_SYNCHRONIZED = 2;
  localparam int STATUS_HOLDOVER     = 3;

  import "DPI-C" function void exit_with_coverage(int code);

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

  pullup (mdio);

`ifndef NETLIST
  fh_top #(
    .PPS_PERIOD_TS  (PPS_PERIOD_TS),
    .TRAINING_CYCLES(TRAINING_CYCLES)
  ) dut (
    .ref_clk_25    (ref_clk_25),
    .pps_in        (pps_in),
    .lvds_in_clk   (lvds_in_clk),
    .lvds_in_frame (lvds_in_frame),
    .lvds_in_data  (lvds_in_data),
    .lvds_out_clk  (lvds_out_clk),
    .lvds_out_frame(lvds_out_frame),
    .lvds_out_data (lvds_out_data),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_reset_n   (phy_reset_n),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso)
  );

  function automatic string netlist_failure();
    return "";
  endfunction

`else
  // The synthesized netlist drives the pins. It has lost the design's hierarchy,
  // so a copy of the RTL on the same inputs stands in as dut for the traces, and
  // every output pin of the netlist must equal the copy's.
  fh_top_netlist netlist (
    .ref_clk_25    (ref_clk_25),
    .pps_in        (pps_in),
    .lvds_in_clk   (lvds_in_clk),
    .lvds_in_frame (lvds_in_frame),
    .lvds_in_data  (lvds_in_data),
    .lvds_out_clk  (lvds_out_clk),
    .lvds_out_frame(lvds_out_frame),
    .lvds_out_data (lvds_out_data),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_reset_n   (phy_reset_n),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso)
  );

  logic        rtl_lvds_out_clk;
  logic        rtl_lvds_out_frame;
  logic [7:0]  rtl_lvds_out_data;
  logic [7:0]  rtl_rgmii_txc;
  logic [7:0]  rtl_rgmii_tx_ctl;
  logic [31:0] rtl_rgmii_txd;
  logic        rtl_mdc;
  wire         rtl_mdio;
  logic        rtl_phy_reset_n;
  wire         rtl_spi_miso;

  pullup (rtl_mdio);

  fh_top #(
    .PPS_PERIOD_TS  (PPS_PERIOD_TS),
    .TRAINING_CYCLES(TRAINING_CYCLES)
  ) dut (
    .ref_clk_25    (ref_clk_25),
    .pps_in        (pps_in),
    .lvds_in_clk   (lvds_in_clk),
    .lvds_in_frame (lvds_in_frame),
    .lvds_in_data  (lvds_in_data),
    .lvds_out_clk  (rtl_lvds_out_clk),
    .lvds_out_frame(rtl_lvds_out_frame),
    .lvds_out_data (rtl_lvds_out_data),
    .rgmii_txc     (rtl_rgmii_txc),
    .rgmii_tx_ctl  (rtl_rgmii_tx_ctl),
    .rgmii_txd     (rtl_rgmii_txd),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .mdc           (rtl_mdc),
    .mdio          (rtl_mdio),
    .phy_reset_n   (rtl_phy_reset_n),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (rtl_spi_miso)
  );

  // pin comparison
  wire [61:0] netlist_pins = {lvds_out_clk, lvds_out_frame, lvds_out_data, rgmii_txc, rgmii_tx_ctl,
                              rgmii_txd, mdc, mdio, phy_reset_n, spi_cs_n ? 1'b0 : spi_miso};
  wire [61:0] rtl_pins = {rtl_lvds_out_clk, rtl_lvds_out_frame, rtl_lvds_out_data, rtl_rgmii_txc,
                          rtl_rgmii_tx_ctl, rtl_rgmii_txd, rtl_mdc, rtl_mdio, rtl_phy_reset_n,
                          spi_cs_n ? 1'b0 : rtl_spi_miso};
  int    pin_mismatches;
  bit    pins_compared;
  string first_mismatch;

  function automatic string pin_name(int bit_index);
    if (bit_index == 61) return "lvds_out_clk";
    if (bit_index == 60) return "lvds_out_frame";
    if (bit_index >= 52) return $sformatf("lvds_out_data[%0d]", bit_index - 52);
    if (bit_index >= 44) return $sformatf("rgmii_txc[%0d]", bit_index - 44);
    if (bit_index >= 36) return $sformatf("rgmii_tx_ctl[%0d]", bit_index - 36);
    if (bit_index >= 4) return $sformatf("rgmii_txd[%0d]", bit_index - 4);
    if (bit_index == 3) return "mdc";
    if (bit_index == 2) return "mdio";
    if (bit_index == 1) return "phy_reset_n";
    return "spi_miso";
  endfunction

  function automatic string pin_difference(logic [61:0] netlist_value, logic [61:0] rtl_value);
    string text = "";
    for (int bit_index = 61; bit_index >= 0; bit_index--)
      if (netlist_value[bit_index] !== rtl_value[bit_index])
        text = {text, text == "" ? "" : ", ", $sformatf("%s netlist %b RTL %b", pin_name(bit_index),
                                                        netlist_value[bit_index], rtl_value[bit_index])};
    return text;
  endfunction

  // A pin difference leads the verdict, ahead of the model's errors, because it
  // names the netlist's own fault where the model only sees its effect on frames.
  function automatic string netlist_failure();
    if (!pins_compared) return "netlist: no output pin changed";
    if (pin_mismatches == 0) return "";
    return $sformatf("netlist: output pins differ from the RTL's %0d times, first %s", pin_mismatches,
                     first_mismatch);
  endfunction

  // Compare 1 ps after each change, so that the two sides may settle in
  // different delta cycles of one time step. The comparison starts at core cycle
  // zero, because before power-on reset has run the netlist's flops hold their
  // reset values, as on the device, while the RTL's hold zero.
  always @(netlist_pins or rtl_pins) if (cycle_zero_known) begin
    #1;
    pins_compared = 1;
    if (netlist_pins !== rtl_pins) begin
      pin_mismatches = pin_mismatches + 1;
      if (pin_mismatches == 1)
        first_mismatch = $sformatf("at %0t ps: %s", $time, pin_difference(netlist_pins, rtl_pins));
      if (pin_mismatches <= 10)
        $display("PIN MISMATCH at %0t ps: %s", $time, pin_difference(netlist_pins, rtl_pins));
    end
  end
`endif

  // board reference, exactly 25 MHz
  initial begin
    ref_clk_25 = 0;
    forever #20000 ref_clk_25 = ~ref_clk_25;
  end

  // pin models
  lvds_source u_lvds_source (
    .clk_out  (lvds_in_clk),
    .frame_out(lvds_in_frame),
    .data_out (lvds_in_data)
  );

  lvds_sink #(
    .TRAINING_CYCLES(TRAINING_CYCLES)
  ) u_lvds_sink (
    .clk_in  (lvds_out_clk),
    .frame_in(lvds_out_frame),
    .data_in (lvds_out_data)
  );

  spi_host u_spi (
    .sck (spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  pps_source #(
    .PERIOD_TS(PPS_PERIOD_TS)
  ) u_pps (
    .pps(pps_in)
  );

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_phy
    rgmii_phy #(
      .PORT(p)
    ) u_phy (
      .txc   (rgmii_txc[p]),
      .tx_ctl(rgmii_tx_ctl[p]),
      .txd   (rgmii_txd[4*p +: 4]),
      .rxc   (rgmii_rxc[p]),
      .rx_ctl(rgmii_rx_ctl[p]),
      .rxd   (rgmii_rxd[4*p +: 4])
    );
  end

  // core clock and cycle zero
  wire core_clk = dut.u_clock_reset.core_clk;

  initial begin
    longint count;
    realtime edge_time;
    wait (dut.u_timebase.cycle_count > 32'd16);
    @(posedge core_clk);
    edge_time = $realtime;
    #1;
    count = longint'(dut.u_timebase.cycle_count);
    cycle_zero_time = edge_time - real'(count) * CORE_PERIOD_PS;
    cycle_zero_known = 1;
    note($sformatf("core cycle 0 at %0.1f ps", cycle_zero_time));
  end

  function automatic longint now_cycle();
    return longint'(dut.u_timebase.cycle_count);
  endfunction

  // Widen a 16-bit trace time that lies at most 32,767 cycles before the
  // current cycle.
  function automatic longint widen_past(longint cycle, logic [15:0] short_time);
    return cycle - longint'(16'(cycle[15:0] - short_time));
  endfunction

  function automatic longint widen_after(longint reference, logic [15:0] short_time);
    return reference + longint'(16'(short_time - reference[15:0]));
  endfunction

  function automatic int model_decision(int result);
    case (result)
      PARSER_ADMITTED:     return DECISION_ADMITTED;
      PARSER_LATE:         return DECISION_LATE;
      PARSER_EARLY:        return DECISION_EARLY;
      PARSER_FLUSH:        return DECISION_FLUSH;
      PARSER_UNCLASSIFIED: return DECISION_UNCLASSIFIED;
      default:             return -1;
    endcase
  endfunction

  // traces
  typedef struct {
    longint cycle;
    int     symbol;
  } boundary_event_t;

  typedef struct {
    longint cycle;
    int     flow;
    int     result;
    int     symbol;
  } decision_event_t;

  typedef struct {
    int     port;
    int     flow;
    longint cycle;
    longint mask_cycle;
    longint start;
    int     length;
  } grant_event_t;

  // A scan drop carries its mask-stage cycle m and is traced in m + 2, and a
  // head-path drop carries the cycle before its trace, which is how scan is
  // told. count is trace_late_count, above one for a group drop.
  typedef struct {
    longint cycle;
    int     flow;
    bit     scan;
    int     count;
  } drop_record_t;

  boundary_event_t boundary_log[$];
  decision_event_t decision_log[$];
  grant_event_t    grant_log[$];
  drop_record_t    drop_log[NUM_PORTS][$];
  longint          link_change_log[$];
  bit              link_up_seen;
  event            boundary_event;

  always @(posedge core_clk) begin
    if (cycle_zero_known) begin
      longint cycle;
      cycle = now_cycle();
      model.timebase_limit = cycle;

      if (dut.u_timebase.trace_pps) begin
        model.pps_seen(cycle);
      end

      if (dut.u_timebase.boundary) begin
        boundary_event_t entry;
        entry.cycle = cycle;
        entry.symbol = int'(dut.u_timebase.symbol);
        boundary_log.push_back(entry);
        model.boundary_seen(cycle, entry.symbol);
        ->boundary_event;
      end

      if (dut.u_parser.trace_decision) begin
        decision_event_t entry;
        entry.cycle = cycle;
        entry.flow = int'(dut.u_parser.trace_decision_flow);
        entry.result = int'(dut.u_parser.trace_decision_result);
        entry.symbol = int'(dut.u_parser.trace_decision_symbol);
        decision_log.push_back(entry);
        if (model_decision(entry.result) < 0)
          fail($sformatf("parser trace: unknown decision code %0d", entry.result));
        model.decision_seen(cycle, entry.flow, model_decision(entry.result));
      end

      if (dut.u_ingress.link_up !== link_up_seen) begin
        link_up_seen = dut.u_ingress.link_up;
        link_change_log.push_back(cycle);
        model.link_seen(link_up_seen, cycle);
        if (link_up_seen) begin
          string taps = "";
          for (int lane = 0; lane < 9; lane++)
            taps = {taps, $sformatf(" %0d", dut.u_ingress.trace_lane_tap[lane])};
          note($sformatf("link up at cycle %0d, lane taps%s", cycle, taps));
        end else begin
          note($sformatf("link down at cycle %0d", cycle));
        end
      end
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_trace
    always @(posedge core_clk) begin
      if (cycle_zero_known) begin
        longint cycle;
        cycle = now_cycle();

        // head reports, command port and event queue for the check of required grants
        if (dut.g_port[p].u_shaper.head_valid)
          model.head_seen(p, int'(dut.g_port[p].u_shaper.head_flow), dut.g_port[p].u_shaper.head_present,
                          int'(dut.g_port[p].u_shaper.head_length), int'(dut.g_port[p].u_shaper.head_tag), cycle);
        model.shaper_cycle(p, cycle, dut.g_port[p].u_shaper.cmd_valid || dut.g_port[p].u_shaper.cmd_held,
                           dut.g_port[p].u_shaper.ev_valid, dut.g_port[p].u_shaper.trace_grant);

        if (dut.g_port[p].u_shaper.trace_grant) begin
          grant_event_t entry;
          entry.port = p;
          entry.flow = int'(dut.g_port[p].u_shaper.trace_grant_flow);
          entry.cycle = cycle;
          entry.mask_cycle = widen_past(cycle, dut.g_port[p].u_shaper.trace_grant_mask_cycle);
          entry.start = widen_after(entry.mask_cycle, dut.g_port[p].u_shaper.trace_grant_start);
          entry.length = int'(dut.g_port[p].u_shaper.trace_grant_length);
          grant_log.push_back(entry);
          model.grant_seen(p, entry.flow, entry.mask_cycle, entry.start, cycle);
        end

        if (dut.g_port[p].u_shaper.trace_late) begin
          grant_event_t entry;
          entry.port = p;
          entry.flow = int'(dut.g_port[p].u_shaper.trace_late_flow);
          entry.cycle = cycle;
          entry.mask_cycle = widen_past(cycle, dut.g_port[p].u_shaper.trace_late_mask_cycle);
          model.late_seen(p, entry.flow, entry.mask_cycle, cycle,
                          int'(dut.g_port[p].u_shaper.trace_late_count));
          drop_log[p].push_back('{cycle: cycle, flow: entry.flow, scan: entry.mask_cycle != cycle - 1,
                                  count: int'(dut.g_port[p].u_shaper.trace_late_count)});
        end
      end
    end

    // Commit slot in the queue manager: a frame end must never find the
    // previous commit still waiting for the engine.
    always @(posedge core_clk) begin
      if (!dut.g_port[p].u_queue.core_rst && dut.g_port[p].u_queue.commit_post
          && dut.g_port[p].u_queue.commit_pending && !dut.g_port[p].u_queue.commit_done)
        fail($sformatf("port %0d: commit of flow %0d overwritten by the next frame end", p,
                       dut.g_port[p].u_queue.commit_flow));
    end

    // Link port collision in the queue manager: a read whose link is used
    // must not sample the address whose write lands in the same cycle.
    always @(posedge core_clk) begin
      if (!dut.g_port[p].u_queue.core_rst && dut.g_port[p].u_queue.link_write
          && dut.g_port[p].u_queue.link_write_address == dut.g_port[p].u_queue.link_read_address
          && (dut.g_port[p].u_queue.walk_accept || dut.g_port[p].u_queue.refresh_issued
              || dut.g_port[p].u_queue.link_issued))
        fail($sformatf("port %0d: link %0d read in the cycle its write lands", p,
                       dut.g_port[p].u_queue.link_read_address));
    end

    // Link write port in the queue manager: one claim a cycle, since a second
    // would be lost.
    always @(posedge core_clk) begin
      if (!dut.g_port[p].u_queue.core_rst
          && int'(dut.g_port[p].u_queue.store_link) + int'(dut.g_port[p].u_queue.first_entry)
             + int'(dut.g_port[p].u_queue.second_entry) + int'(dut.g_port[p].u_queue.link_patch_take)
             + int'(dut.g_port[p].u_queue.append && dut.g_port[p].u_queue.chain_valid) > 1)
        fail($sformatf("port %0d: link write port claimed twice", p));
    end

    // Group table collision in the queue manager: a record that the apply
    // stage uses must not be read in the cycle its write lands.
    bit group_met = 0;

    always @(posedge core_clk) begin
      if (!dut.g_port[p].u_queue.core_rst && group_met && dut.g_port[p].u_queue.apply_valid
          && ((dut.g_port[p].u_queue.apply_op == dut.g_port[p].u_queue.OP_COMMAND
               && dut.g_port[p].u_queue.apply_has)
              || (dut.g_port[p].u_queue.apply_op == dut.g_port[p].u_queue.OP_COMMIT
                  && dut.g_port[p].u_queue.apply_has && !dut.g_port[p].u_queue.apply_hold
                  && dut.g_port[p].u_queue.apply_share_ok && dut.g_port[p].u_queue.apply_groups >= 10'd2)
              || (dut.g_port[p].u_queue.apply_op == dut.g_port[p].u_queue.OP_REFRESH
                  && !dut.g_port[p].u_queue.refresh_carry)))
        fail($sformatf("port %0d: group record %0d used after a read in the cycle its write landed", p,
                       dut.g_port[p].u_queue.write_record_address));
      group_met <= !dut.g_port[p].u_queue.core_rst && dut.g_port[p].u_queue.stage_record_write
                   && dut.g_port[p].u_queue.write_record_address == dut.g_port[p].u_queue.group_read_address;
    end
  end

  // frames that a port's late drops of one flow removed within a span of cycles
  function automatic int drop_log_frames(int port, int flow, longint from_cycle, longint to_cycle);
    int frames = 0;
    foreach (drop_log[port][i])
      if (drop_log[port][i].flow == flow && drop_log[port][i].cycle >= from_cycle
          && drop_log[port][i].cycle <= to_cycle)
        frames += drop_log[port][i].count;
    return frames;
  endfunction

  // test state
  string test_name;
  bit    touched_flow[NUM_FLOWS];
  int    expected_total[NUM_FLOWS];
  bit    expect_model_error;
  int    numerology = 3;
  int    key_shift = 0;
  bit    admission_enabled;

  // SPI transactions go through one server process, so the host model's
  // bit loops are built once and not copied into every test.
  spi_request spi_requests[$];

  initial forever begin
    spi_request request;
    while (spi_requests.size() == 0) #(20000);
    request = spi_requests.pop_front();
    case (request.operation)
      SPI_WRITE:     u_spi.write_burst(request.address, request.data);
      SPI_WRITE_CUT: u_spi.write_burst_cut(request.address, request.data, request.cut_bits);
      default:       u_spi.read_burst(request.address, request.count, request.data);
    endcase
    request.done = 1;
  end

  task automatic spi_transaction(spi_request request);
    spi_requests.push_back(request);
    while (!request.done) #(20000);
  endtask

  task automatic spi_write_burst(int address, logic [31:0] data[$]);
    spi_request request = new();
    request.operation = SPI_WRITE;
    request.address = 16'(address);
    request.data = data;
    spi_transaction(request);
  endtask

  task automatic spi_write_cut(int address, logic [31:0] data[$], int bits);
    spi_request request = new();
    request.operation = SPI_WRITE_CUT;
    request.address = 16'(address);
    request.data = data;
    request.cut_bits = bits;
    spi_transaction(request);
  endtask

  task automatic spi_read_burst(int address, int count, output logic [31:0] data[$]);
    spi_request request = new();
    request.operation = SPI_READ;
    request.address = 16'(address);
    request.count = count;
    spi_transaction(request);
    data = request.data;
  endtask

  // register access
  task automatic write_register(int address, logic [31:0] value);
    logic [31:0] data[$];
    data.push_back(value);
    spi_write_burst(address, data);
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    logic [31:0] data[$];
    spi_read_burst(address, 1, data);
    value = data[0];
  endtask

  task automatic expect_register(int address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, value, expected, mask));
  endtask

  task automatic set_control(bit enable, int mu, int shift = 0);
    numerology = mu;
    key_shift = shift;
    admission_enabled = enable;
    write_register(ADDR_CONTROL, 32'(enable) | 32'(mu << 1) | 32'(shift << 4));
  endtask

  function automatic int global_flow(int port, int flow);
    return port * FLOWS_PER_PORT + flow;
  endfunction

  // One flow in one transaction, then its classifier entry.
  task automatic configure_flow(int port, int flow, int advance, int horizon,
                                int open_offset, int close_offset, int rate, int burst,
                                int share, int eaxc, int plane);
    int g = global_flow(port, flow);
    logic [31:0] words[$];
    words.push_back(32'(advance & 15) | 32'((horizon & 63) << 8));
    words.push_back(32'(open_offset & 16'hFFFF) | (32'(close_offset & 16'hFFFF) << 16));
    words.push_back(32'(rate & 16'hFFFF) | (32'(burst & 16'hFFFF) << 16));
    words.push_back(32'(share & 16'hFFFF));
    spi_write_burst(ADDR_FLOW_CONFIG + 8 * g, words);
    write_register(ADDR_CLASSIFIER + flow_key(plane, eaxc, key_shift),
                   32'h100 | 32'(port << 5) | 32'(flow));
    touched_flow[g] = 1;
  endtask

  // timebase
  function automatic int current_symbol();
    return int'(dut.u_timebase.symbol);
  endfunction

  task automatic wait_boundaries(int count);
    repeat (count) @(boundary_event);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_us(real microseconds);
    #(microseconds * 1.0e6);
  endtask

  // Poll STATUS until the card is synchronized and out of holdover.
  task automatic wait_synchronized();
    logic [31:0] status;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[STATUS_SYNCHRONIZED] && !status[STATUS_HOLDOVER]) break;
      wait_us(10.0);
    end
    note($sformatf("synchronized, STATUS 0x%08h, symbol %0d", status, current_symbol()));
  endtask

  // frames
  function automatic byte_queue_t ecpri_frame(int eaxc, int plane, int symbol, int length,
                                              int seed = 0, bit vlan = 0);
    frame_spec spec = new();
    spec.vlan = vlan;
    spec.eaxc = eaxc;
    spec.plane = plane;
    spec.symbol = wrap_symbol(symbol, numerology);
    spec.numerology = numerology;
    spec.length = length;
    spec.seed = seed;
    spec.sequence_id = seed;
    return build_frame(spec);
  endfunction

  task automatic send_frame(byte_queue_t bytes);
    u_lvds_source.send_frame(bytes);
  endtask

  task automatic send_frame_at(byte_queue_t bytes, realtime start_time);
    lvds_burst burst = new();
    burst.add_pulse(bytes);
    burst.start_time = start_time;
    u_lvds_source.send(burst);
  endtask

  task automatic wait_source_idle();
    u_lvds_source.wait_idle();
  endtask

  // Wait until the ports have been quiet for a while.
  task automatic wait_drained(real quiet_us = 20.0);
    int total;
    int previous = -1;
    forever begin
      total = 0;
      for (int p = 0; p < NUM_PORTS; p++) total += egress_count(p);
      if (total == previous) break;
      previous = total;
      wait_us(quiet_us);
    end
  endtask

  function automatic bit same_bytes(byte_queue_t a, byte_queue_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // index of a frame in a port's egress log, -1 when absent
  function automatic int find_egress(int port, byte_queue_t bytes);
    int index = 0;
    foreach (egress_all[i]) begin
      if (egress_all[i].port != port) continue;
      if (same_bytes(egress_all[i].bytes, bytes)) return index;
      index++;
    end
    return -1;
  endfunction

  task automatic expect_sent(int port, byte_queue_t bytes, string what);
    int index = find_egress(port, bytes);
    if (index < 0) fail($sformatf("%s: not sent on port %0d", what, port));
    else if (egress_at(port, index).tx_error)
      fail($sformatf("%s: sent on port %0d with TX_ER", what, port));
  endtask

  task automatic expect_not_sent(int port, byte_queue_t bytes, string what);
    if (find_egress(port, bytes) >= 0) fail($sformatf("%s: sent on port %0d", what, port));
  endtask

  // counters
  task automatic read_flow_counter(int g, int kind, output logic [31:0] value);
    read_register(ADDR_FLOW_COUNT + 256 * kind + g, value);
  endtask

  task automatic expect_flow_counter(int g, int kind, int expected);
    logic [31:0] value;
    read_flow_counter(g, kind, value);
    if (value != 32'(expected))
      fail($sformatf("flow %0d counter kind %0d is %0d, expected %0d", g, kind, value, expected));
  endtask

  task automatic expect_global_counter(int address, int expected);
    logic [31:0] value;
    read_register(address, value);
    if (value != 32'(expected))
      fail($sformatf("global counter 0x%04h is %0d, expected %0d", address, value, expected));
  endtask

  // Read every global counter and each counter of the flows the test touched,
  // in bursts over runs of neighbouring flows.
  logic [31:0] counter_value[int];

  task automatic read_all_counters();
    logic [31:0] values[$];

    spi_read_burst(ADDR_GLOBAL_COUNT, 8, values);
    foreach (values[i]) model.read_counter(ADDR_GLOBAL_COUNT + i, values[i]);
    spi_read_burst(ADDR_GLOBAL_COUNT + 16, 16, values);
    foreach (values[i]) model.read_counter(ADDR_GLOBAL_COUNT + 16 + i, values[i]);

    for (int kind = 0; kind < 8; kind++) begin
      int g = 0;
      while (g < NUM_FLOWS) begin
        if (!touched_flow[g]) begin
          g++;
          continue;
        end
        begin
          int first = g;
          int address;
          while (g < NUM_FLOWS && touched_flow[g]) g++;
          address = ADDR_FLOW_COUNT + 256 * kind + first;
          spi_read_burst(address, g - first, values);
          foreach (values[i]) begin
            model.read_counter(address + i, values[i]);
            counter_value[address + i] = values[i];
          end
        end
      end
    end

    read_receive_counters();
  endtask

  // tests
  `include "tests/common_setup.sv"
  `include "tests/reset_helpers.sv"
  `include "tests/smoke.sv"
  `include "tests/all_ports.sv"
  `include "tests/numerology0.sv"
  `include "tests/drops.sv"
  `include "tests/r1_boundaries.sv"
  `include "tests/r2_long_frames.sv"
  `include "tests/r3_xyz.sv"
  `include "tests/r4_commit_pop.sv"
  `include "tests/r5_planes.sv"
  `include "tests/r9_fragments.sv"
  `include "tests/r10_window_open.sv"
  `include "tests/r11_buffer_full.sv"
  `include "tests/resets.sv"
  `include "tests/resets_tx_after_ecc.sv"
  `include "tests/link_loss_relock.sv"
  `include "tests/pps_loss_relock.sv"
  `include "tests/drift.sv"
  `include "tests/ecc.sv"
  `include "tests/registers.sv"
  `include "tests/scoreboard_selfcheck.sv"
  `include "tests/s2_stored_length.sv"
  `include "tests/s3_frame_lane_skew.sv"
  `include "tests/latency.sv"
  `include "tests/t1_late_heads.sv"
  `include "tests/t2_late_latency.sv"
  `include "tests/t3_credit_write.sv"
  `include "tests/t4_reset_grant.sv"
  `include "tests/t5_window_flow31.sv"
  `include "tests/t6_late_run.sv"
  `include "tests/late_group_monitor.sv"
  `include "tests/late_group_common.sv"
  `include "tests/late_group_shortest.sv"
  `include "tests/late_group_other_flows.sv"
  `include "tests/late_group_window_write.sv"
  `include "tests/late_group_refresh.sv"
  `include "tests/late_group_wrap.sv"
  `include "tests/late_group_relock.sv"
  `include "tests/late_group_tags.sv"
  `include "tests/late_group_drop_order.sv"
  `include "tests/late_group_advance_write.sv"
  `include "tests/late_group_chain.sv"
  `include "tests/late_group_all_flows.sv"
  `include "tests/late_group_stale_shortest.sv"
  `include "tests/late_group_out_of_order.sv"
  `include "tests/late_group_falling_lengths.sv"
  `include "tests/late_group_advance_kept.sv"
  `include "tests/credit_debit.sv"
  `include "tests/priority_class.sv"
  `include "tests/priority_class_write.sv"
  `include "tests/priority_wait.sv"
  `include "tests/priority_lost_decisions.sv"
  `include "tests/priority_hold_reset.sv"
  `include "tests/priority_late_drop.sv"
  `include "tests/priority_drop_streak.sv"
  `include "tests/rx_common.sv"
  `include "tests/rx_uplink_basic.sv"
  `include "tests/rx_errors.sv"
  `include "tests/rx_clock_stop.sv"
  `include "tests/r6_three_ports.sv"
  `include "tests/r6_eight_ports.sv"
  `include "tests/rx_uplink_resets.sv"
  `include "tests/drift_rx.sv"
  `include "tests/reset_core.sv"
  `include "tests/first_access.sv"
  `include "tests/rx_preambles.sv"
  `include "tests/rx_second_reset.sv"
  `include "tests/rx_up_reset_kinds.sv"
  `include "tests/config_range.sv"
  `include "tests/rates_common.sv"
  `include "tests/rates_ingress.sv"
  `include "tests/rates_tx.sv"
  `include "tests/rates_uplink.sv"
  `include "tests/backlog_line_rate.sv"
  `include "tests/reset_counts.sv"
  `include "tests/resets_in_visible.sv"
  `include "tests/resets_tx_last_byte.sv"
  `include "tests/resets_tx_visible.sv"
  `include "tests/resets_rx_visible.sv"
  `include "tests/tag_jumps.sv"
  `include "tests/numerology_change.sv"

  // One initial block per test, so that each test's code is its own
  // coroutine and the generated C++ compiles in parallel.
  bit test_done;

  function automatic bit selected(string name);
    string value;
    return $value$plusargs("TEST=%s", value) && value == name;
  endfunction

  function automatic bit test_listed(string name);
    string names[$] = '{"smoke",
                        "all_ports",
                        "numerology0",
                        "drops",
                        "r1_boundaries",
                        "r2_long_frames",
                        "r3_xyz",
                        "r4_commit_pop",
                        "r5_planes",
                        "r9_fragments",
                        "r10_window_open",
                        "r11_buffer_full",
                        "resets_in_clk",
                        "resets_tx",
                        "resets_rx",
                        "resets_up",
                        "resets_tx_after_ecc",
                        "link_loss_relock",
                        "pps_loss_relock",
                        "drift",
                        "ecc",
                        "registers",
                        "scoreboard_selfcheck",
                        "s2_stored_length",
                        "s3_frame_lane_skew",
                        "latency",
                        "t1_late_heads",
                        "t2_late_latency",
                        "t3_credit_write",
                        "t4_reset_grant",
                        "t5_window_flow31",
                        "t6_late_run",
                        "late_group_shortest",
                        "late_group_own_target",
                        "late_group_four_flows",
                        "late_group_six_flows",
                        "late_group_window_write",
                        "late_group_refresh",
                        "late_group_wrap",
                        "late_group_relock",
                        "late_group_tags",
                        "late_group_drop_order",
                        "late_group_advance_write",
                        "late_group_all_flows",
                        "late_group_stale_shortest",
                        "late_group_out_of_order",
                        "late_group_falling_lengths",
                        "late_group_advance_kept",
                        "credit_debit",
                        "priority_class",
                        "priority_class_write",
                        "priority_wait",
                        "priority_lost_decisions",
                        "priority_hold_reset",
                        "priority_late_drop",
                        "priority_drop_streak",
                        "rx_uplink_basic",
                        "rx_errors",
                        "rx_clock_stop",
                        "r6_three_ports",
                        "r6_eight_ports",
                        "rx_uplink_resets",
                        "drift_rx",
                        "reset_core",
                        "first_access_core",
                        "first_access_rx",
                        "first_access_tx",
                        "first_access_up",
                        "first_access_in",
                        "rx_preambles",
                        "rx_second_reset",
                        "rx_up_reset_kinds",
                        "config_range_mu3",
                        "config_range_mu2",
                        "rates_ingress",
                        "rates_tx",
                        "rates_uplink",
                        "rates_uplink_short",
                        "backlog_line_rate",
                        "resets_in_visible",
                        "resets_tx_last_byte",
                        "resets_tx_visible",
                        "resets_rx_visible",
                        "tag_jumps",
                        "numerology_change"};
    foreach (names[i]) if (names[i] == name) return 1;
    return 0;
  endfunction

  initial if (selected("smoke")) begin test_smoke(); test_done = 1; end
  initial if (selected("all_ports")) begin test_all_ports(); test_done = 1; end
  initial if (selected("numerology0")) begin test_numerology0(); test_done = 1; end
  initial if (selected("drops")) begin test_drops(); test_done = 1; end
  initial if (selected("r1_boundaries")) begin test_r1_boundaries(); test_done = 1; end
  initial if (selected("r2_long_frames")) begin test_r2_long_frames(); test_done = 1; end
  initial if (selected("r3_xyz")) begin test_r3_xyz(); test_done = 1; end
  initial if (selected("r4_commit_pop")) begin test_r4_commit_pop(); test_done = 1; end
  initial if (selected("r5_planes")) begin test_r5_planes(); test_done = 1; end
  initial if (selected("r9_fragments")) begin test_r9_fragments(); test_done = 1; end
  initial if (selected("r10_window_open")) begin test_r10_window_open(); test_done = 1; end
  initial if (selected("r11_buffer_full")) begin test_r11_buffer_full(); test_done = 1; end
  initial if (selected("resets_in_clk")) begin test_resets_in_clk(); test_done = 1; end
  initial if (selected("resets_tx")) begin test_resets_tx(); test_done = 1; end
  initial if (selected("resets_rx")) begin test_resets_rx(); test_done = 1; end
  initial if (selected("resets_up")) begin test_resets_up(); test_done = 1; end
  initial if (selected("resets_tx_after_ecc")) begin test_resets_tx_after_ecc(); test_done = 1; end
  initial if (selected("link_loss_relock")) begin test_link_loss_relock(); test_done = 1; end
  initial if (selected("pps_loss_relock")) begin test_pps_loss_relock(); test_done = 1; end
  initial if (selected("drift")) begin test_drift(); test_done = 1; end
  initial if (selected("ecc")) begin test_ecc(); test_done = 1; end
  initial if (selected("registers")) begin test_registers(); test_done = 1; end
  initial if (selected("scoreboard_selfcheck")) begin test_scoreboard_selfcheck(); test_done = 1; end
  initial if (selected("s2_stored_length")) begin test_s2_stored_length(); test_done = 1; end
  initial if (selected("s3_frame_lane_skew")) begin test_s3_frame_lane_skew(); test_done = 1; end
  initial if (selected("latency")) begin test_latency(); test_done = 1; end
  initial if (selected("t1_late_heads")) begin test_t1_late_heads(); test_done = 1; end
  initial if (selected("t2_late_latency")) begin test_t2_late_latency(); test_done = 1; end
  initial if (selected("t3_credit_write")) begin test_t3_credit_write(); test_done = 1; end
  initial if (selected("t4_reset_grant")) begin test_t4_reset_grant(); test_done = 1; end
  initial if (selected("t5_window_flow31")) begin test_t5_window_flow31(); test_done = 1; end
  initial if (selected("t6_late_run")) begin test_t6_late_run(); test_done = 1; end
  initial if (selected("late_group_shortest")) begin test_late_group_shortest(); test_done = 1; end
  initial if (selected("late_group_own_target")) begin test_late_group_own_target(); test_done = 1; end
  initial if (selected("late_group_four_flows")) begin test_late_group_four_flows(); test_done = 1; end
  initial if (selected("late_group_six_flows")) begin test_late_group_six_flows(); test_done = 1; end
  initial if (selected("late_group_window_write")) begin test_late_group_window_write(); test_done = 1; end
  initial if (selected("late_group_refresh")) begin test_late_group_refresh(); test_done = 1; end
  initial if (selected("late_group_wrap")) begin test_late_group_wrap(); test_done = 1; end
  initial if (selected("late_group_relock")) begin test_late_group_relock(); test_done = 1; end
  initial if (selected("late_group_tags")) begin test_late_group_tags(); test_done = 1; end
  initial if (selected("late_group_drop_order")) begin test_late_group_drop_order(); test_done = 1; end
  initial if (selected("late_group_advance_write")) begin test_late_group_advance_write(); test_done = 1; end
  initial if (selected("late_group_all_flows")) begin test_late_group_all_flows(); test_done = 1; end
  initial if (selected("late_group_stale_shortest")) begin test_late_group_stale_shortest(); test_done = 1; end
  initial if (selected("late_group_out_of_order")) begin test_late_group_out_of_order(); test_done = 1; end
  initial if (selected("late_group_falling_lengths")) begin test_late_group_falling_lengths(); test_done = 1; end
  initial if (selected("late_group_advance_kept")) begin test_late_group_advance_kept(); test_done = 1; end
  initial if (selected("credit_debit")) begin test_credit_debit(); test_done = 1; end
  initial if (selected("priority_class")) begin test_priority_class(); test_done = 1; end
  initial if (selected("priority_class_write")) begin test_priority_class_write(); test_done = 1; end
  initial if (selected("priority_wait")) begin test_priority_wait(); test_done = 1; end
  initial if (selected("priority_lost_decisions")) begin test_priority_lost_decisions(); test_done = 1; end
  initial if (selected("priority_hold_reset")) begin test_priority_hold_reset(); test_done = 1; end
  initial if (selected("priority_late_drop")) begin test_priority_late_drop(); test_done = 1; end
  initial if (selected("priority_drop_streak")) begin test_priority_drop_streak(); test_done = 1; end
  initial if (selected("rx_uplink_basic")) begin test_rx_uplink_basic(); test_done = 1; end
  initial if (selected("rx_errors")) begin test_rx_errors(); test_done = 1; end
  initial if (selected("rx_clock_stop")) begin test_rx_clock_stop(); test_done = 1; end
  initial if (selected("r6_three_ports")) begin test_r6_three_ports(); test_done = 1; end
  initial if (selected("r6_eight_ports")) begin test_r6_eight_ports(); test_done = 1; end
  initial if (selected("rx_uplink_resets")) begin test_rx_uplink_resets(); test_done = 1; end
  initial if (selected("drift_rx")) begin test_drift_rx(); test_done = 1; end
  initial if (selected("reset_core")) begin test_reset_core(); test_done = 1; end
  initial if (selected("first_access_core")) begin test_first_access_core(); test_done = 1; end
  initial if (selected("first_access_rx")) begin test_first_access_rx(); test_done = 1; end
  initial if (selected("first_access_tx")) begin test_first_access_tx(); test_done = 1; end
  initial if (selected("first_access_up")) begin test_first_access_up(); test_done = 1; end
  initial if (selected("first_access_in")) begin test_first_access_in(); test_done = 1; end
  initial if (selected("rx_preambles")) begin test_rx_preambles(); test_done = 1; end
  initial if (selected("rx_second_reset")) begin test_rx_second_reset(); test_done = 1; end
  initial if (selected("rx_up_reset_kinds")) begin test_rx_up_reset_kinds(); test_done = 1; end
  initial if (selected("config_range_mu3")) begin test_config_range(3); test_done = 1; end
  initial if (selected("config_range_mu2")) begin test_config_range(2); test_done = 1; end
  initial if (selected("rates_ingress")) begin test_rates_ingress(); test_done = 1; end

  initial if (selected("rates_tx")) begin test_rates_tx(); test_done = 1; end
  initial if (selected("rates_uplink")) begin test_rates_uplink(); test_done = 1; end
  initial if (selected("rates_uplink_short")) begin test_rates_uplink_short(); test_done = 1; end
  initial if (selected("backlog_line_rate")) begin test_backlog_line_rate(); test_done = 1; end
  initial if (selected("resets_in_visible")) begin test_resets_in_visible(); test_done = 1; end
  initial if (selected("resets_tx_last_byte")) begin test_resets_tx_last_byte(); test_done = 1; end
  initial if (selected("resets_tx_visible")) begin test_resets_tx_visible(); test_done = 1; end
  initial if (selected("resets_rx_visible")) begin test_resets_rx_visible(); test_done = 1; end
  initial if (selected("tag_jumps")) begin test_tag_jumps(); test_done = 1; end
  initial if (selected("numerology_change")) begin test_numerology_change(); test_done = 1; end

  // Every classified frame of a flow is counted exactly once, as sent or as
  // one of the seven drop kinds.
  task automatic check_frame_totals();
    for (int g = 0; g < NUM_FLOWS; g++) begin
      longint total = 0;
      if (expected_total[g] < 0 || !touched_flow[g]) continue;
      for (int kind = 0; kind < 8; kind++)
        total += longint'(counter_value[ADDR_FLOW_COUNT + 256 * kind + g]);
      if (total != longint'(expected_total[g]))
        fail($sformatf("flow %0d: counters add up to %0d frames, %0d were sent", g, total,
                       expected_total[g]));
    end
  endtask

  // verdict
  bit test_failed;

  task automatic finish(bit passed, string reason);
    if (passed) $display("TEST %s PASS", test_name);
    else $display("TEST %s FAIL %s", test_name, reason);
    $fflush();
    test_failed = !passed;
    $finish;
  endtask

  final begin
    if (test_failed) exit_with_coverage(1);
  end

  initial begin
    real timeout_us;

    timeout_us = 8000.0;
    if ($value$plusargs("TIMEOUT_US=%f", timeout_us)) ;
    fork
      begin
        #(timeout_us * 1.0e6);
        if (netlist_failure() != "")
          finish(0, $sformatf("timeout after %0.0f us of simulated time, %s", timeout_us, netlist_failure()));
        else
          finish(0, $sformatf("timeout after %0.0f us of simulated time", timeout_us));
      end
    join_none
  end

  initial begin
    model = new(PPS_PERIOD_TS);
    foreach (expected_total[g]) expected_total[g] = -1;
    if (!$value$plusargs("TEST=%s", test_name)) begin
      test_name = "none";
      finish(0, "no +TEST=<name> given");
    end else if (!test_listed(test_name)) begin
      finish(0, $sformatf("unknown test %s", test_name));
    end else begin
      note($sformatf("test %s", test_name));
      wait (test_done);
    end

    read_all_counters();
    model.check_counters();
    check_frame_totals();
    rates_report();
`ifdef NETLIST
    if (netlist_failure() == "") note("netlist: every output pin change matched the RTL");
`endif

    if (expect_model_error) begin
      if (model.errors == 0) finish(0, "the scoreboard reported no error on a bad expectation");
      else if (check_errors != 0) finish(0, first_error);
      else finish(1, "");
    end else if (netlist_failure() != "") begin
      finish(0, netlist_failure());
    end else if (model.errors != 0) begin
      finish(0, $sformatf("model: %s (%0d errors)",
                          model.error_texts.size() > 0 ? model.error_texts[0] : "no text", model.errors));
    end else if (check_errors != 0) begin
      finish(0, first_error);
    end else begin
      finish(1, "");
    end
  end

endmodule
