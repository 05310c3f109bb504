// Five-level register tree that carries encoded words to the eight port buffers
module distribution_tree (
  input  logic           core_clk,
  input  logic           core_rst,

  input  logic           in_valid,
  input  logic [71:0]    in_data,
  input  logic           in_sop,
  input  logic           in_eop,
  input  logic [2:0]     in_bytes,
  input  logic           in_good,
  input  logic           in_abort,
  input  logic [2:0]     in_port,
  input  logic [4:0]     in_flow,
  input  logic [7:0]     in_tag,

  output logic [7:0]     wr_valid,
  output logic [8*72-1:0] wr_data,
  output logic [7:0]     wr_sop,
  output logic [7:0]     wr_eop,
  output logic [8*3-1:0] wr_bytes,
  output logic [7:0]     wr_good,
  output logic [7:0]     wr_abort,
  output logic [8*5-1:0] wr_flow,
  output logic [8*8-1:0] wr_tag
);

  // Region 0 holds ports 0 to 3 across the top, region 1 ports 4 and 5 in
  // the lower left, region 2 ports 6 and 7 on the right.
  function automatic logic [1:0] region_of(input logic [2:0] port);
    if (port < 3'd4)
      return 2'd0;
    else if (port < 3'd6)
      return 2'd1;
    else
      return 2'd2;
  endfunction

  // Every register below is a replica of the one before it and must stay a
  // separate flop near its buffers. The keep attribute alone does not stop
  // yosys from merging equal flops, so each replica also loads only for
  // words bound to its own region or port.

  // root
  (* keep *) logic        root_valid;
  (* keep *) logic [71:0] root_data;
  (* keep *) logic        root_sop;
  (* keep *) logic        root_eop;
  (* keep *) logic [2:0]  root_bytes;
  (* keep *) logic        root_good;
  (* keep *) logic        root_abort;
  (* keep *) logic [2:0]  root_port;
  (* keep *) logic [4:0]  root_flow;
  (* keep *) logic [7:0]  root_tag;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      root_valid <= 1'b0;
    else
      root_valid <= in_valid;
  end

  always_ff @(posedge core_clk) begin
    root_data  <= in_data;
    root_sop   <= in_sop;
    root_eop   <= in_eop;
    root_bytes <= in_bytes;
    root_good  <= in_good;
    root_abort <= in_abort;
    root_port  <= in_port;
    root_flow  <= in_flow;
    root_tag   <= in_tag;
  end

  // regions
  for (genvar r = 0; r < 3; r++) begin : g_region
    (* keep *) logic        valid;
    (* keep *) logic [71:0] data;
    (* keep *) logic        sop;
    (* keep *) logic        eop;
    (* keep *) logic [2:0]  bytes;
    (* keep *) logic        good;
    (* keep *) logic        abort;
    (* keep *) logic [2:0]  port;
    (* keep *) logic [4:0]  flow;
    (* keep *) logic [7:0]  tag;

    logic load;
    assign load = root_valid && (region_of(root_port) == 2'(r));

    always_ff @(posedge core_clk) begin
      if (core_rst)
        valid <= 1'b0;
      else
        valid <= load;
    end

    always_ff @(posedge core_clk) begin
      if (load) begin
        data  <= root_data;
        sop   <= root_sop;
        eop   <= root_eop;
        bytes <= root_bytes;
        good  <= root_good;
        abort <= root_abort;
        port  <= root_port;
        flow  <= root_flow;
        tag   <= root_tag;
      end
    end
  end

  // ports
  for (genvar p = 0; p < 8; p++) begin : g_port
    localparam int REGION = (p < 4) ? 0 : (p < 6) ? 1 : 2;

    (* keep *) logic        valid;
    (* keep *) logic [71:0] data;
    (* keep *) logic        sop;
    (* keep *) logic        eop;
    (* keep *) logic [2:0]  bytes;
    (* keep *) logic        good;
    (* keep *) logic        abort;
    (* keep *) logic [4:0]  flow;
    (* keep *) logic [7:0]  tag;

    logic load;
    assign load = g_region[REGION].valid && (g_region[REGION].port == 3'(p));

    always_ff @(posedge core_clk) begin
      if (core_rst)
        valid <= 1'b0;
      else
        valid <= load;
    end

    always_ff @(posedge core_clk) begin
      if (load) begin
        data  <= g_region[REGION].data;
        sop   <= g_region[REGION].sop;
        eop   <= g_region[REGION].eop;
        bytes <= g_region[REGION].bytes;
        good  <= g_region[REGION].good;
        abort <= g_region[REGION].abort;
        flow  <= g_region[REGION].flow;
        tag   <= g_region[REGION].tag;
      end
    end

    // The port register sits with its region, and the buffer can be half the die
    // away. The relay copy lets the placer split that wire into two register to
    // register hops, so that no logic shares a cycle with the long route.
    (* keep *) logic        relay_valid;
    (* keep *) logic [71:0] relay_data;
    (* keep *) logic        relay_sop;
    (* keep *) logic        relay_eop;
    (* keep *) logic [2:0]  relay_bytes;
    (* keep *) logic        relay_good;
    (* keep *) logic        relay_abort;
    (* keep *) logic [4:0]  relay_flow;
    (* keep *) logic [7:0]  relay_tag;

    always_ff @(posedge core_clk) begin
      if (core_rst)
        relay_valid <= 1'b0;
      else
        relay_valid <= valid;
    end

    always_ff @(posedge core_clk) begin
      if (valid) begin
        relay_data  <= data;
        relay_sop   <= sop;
        relay_eop   <= eop;
        relay_bytes <= bytes;
        relay_good  <= good;
        relay_abort <= abort;
        relay_flow  <= flow;
        relay_tag   <= tag;
      end
    end

    // A last copy at the buffer itself, because the queue manager's store path
    // behind it is several LUT levels deep.
    (* keep *) logic        near_valid;
    (* keep *) logic [71:0] near_data;
    (* keep *) logic        near_sop;
    (* keep *) logic        near_eop;
    (* keep *) logic [2:0]  near_bytes;
    (* keep *) logic        near_good;
    (* keep *) logic        near_abort;
    (* keep *) logic [4:0]  near_flow;
    (* keep *) logic [7:0]  near_tag;

    always_ff @(posedge core_clk) begin
      if (core_rst)
        near_valid <= 1'b0;
      else
        near_valid <= relay_valid;
    end

    always_ff @(posedge core_clk) begin
      if (relay_valid) begin
        near_data  <= relay_data;
        near_sop   <= relay_sop;
        near_eop   <= relay_eop;
        near_bytes <= relay_bytes;
        near_good  <= relay_good;
        near_abort <= relay_abort;
        near_flow  <= relay_flow;
        near_tag   <= relay_tag;
      end
    end

    assign wr_valid[p]          = near_valid;
    assign wr_data[72*p +: 72]  = near_data;
    assign wr_sop[p]            = near_sop;
    assign wr_eop[p]            = near_eop;
    assign wr_bytes[3*p +: 3]   = near_bytes;
    assign wr_good[p]           = near_good;
    assign wr_abort[p]          = near_abort;
    assign wr_flow[5*p +: 5]    = near_flow;
    assign wr_tag[8*p +: 8]     = near_tag;
  end

endmodule
