// PLLs, power-on reset and the resets of the core, transmit and uplink domains.
// Power-on reset holds until both PLLs report lock, then for 4,096 more core
// cycles, in which the count is also handed out as an address so that every unit
// can write zeros through the memories that hold configuration. The tx_clk and
// up_clk resets are asserted and released through a two-flop synchronizer in
// their own clock, and power-on reset asserts them at once.
module clock_reset (
  input  logic        ref_clk_25,

  input  logic [7:0]  tx_soft_reset,
  input  logic        up_soft_reset,
  input  logic        up_clk,
  input  logic        up_clock_ready,

  output logic        core_clk,
  output logic        tx_clk,
  output logic        up_eclk,

  output logic        core_rst,
  output logic        memory_clear,
  output logic [11:0] memory_clear_address,
  output logic [7:0]  tx_rst,
  output logic        up_rst,
  output logic        pll_a_locked,
  output logic        pll_b_locked
);

  localparam int POR_CYCLES = 4096;

  // PLL A: VCO 750 MHz, tx_clk 125 MHz, core_clk 93.75 MHz
  logic pll_a_feedback;
  logic pll_a_lock;

  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (6),
    .CLKOP_CPHASE (5),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (8),
    .CLKOS_CPHASE (7),
    .CLKOS_FPHASE (0)
  ) u_pll_a (
    .CLKI         (ref_clk_25),
    .CLKFB        (pll_a_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_clk),
    .CLKOS        (core_clk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_a_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (pll_a_feedback)
  );

  // PLL B: VCO 600 MHz, up_eclk 300 MHz
  logic pll_b_feedback;
  logic pll_b_lock;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (12),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0)
  ) u_pll_b (
    .CLKI         (ref_clk_25),
    .CLKFB        (pll_b_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (up_eclk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_b_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (pll_b_feedback)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // power-on count
  logic        unlocked;
  logic        locks_seen;
  logic [12:0] por_count;
  logic        por_done;
  logic        core_run;

  assign unlocked = !(pll_a_lock && pll_b_lock);

  sync_bit u_lock_sync (.clk(core_clk), .rst(unlocked), .d(1'b1), .q(locks_seen));

  always_ff @(posedge core_clk or posedge unlocked) begin
    if (unlocked) begin
      por_count <= '0;
      por_done  <= 1'b0;
    end else if (locks_seen && !por_done) begin
      por_count <= por_count + 1'b1;
      por_done  <= por_count == 13'(POR_CYCLES - 1);
    end
  end

  sync_bit u_core_release (.clk(core_clk), .rst(!por_done), .d(1'b1), .q(core_run));

  assign core_rst = !core_run;

  // memory clear
  // Each value of the count is held for exactly one cycle, and the last one two
  // cycles before core_rst falls, so a unit may register both signals once and
  // still finish its writes inside the reset.
  assign memory_clear         = locks_seen && !por_done;
  assign memory_clear_address = por_count[11:0];

  // lock status
  sync_bit u_lock_a (.clk(core_clk), .rst(core_rst), .d(pll_a_lock), .q(pll_a_locked));
  sync_bit u_lock_b (.clk(core_clk), .rst(core_rst), .d(pll_b_lock), .q(pll_b_locked));

  // Reset requests come from core_clk flops, so a combinational glitch can never
  // reach the asynchronous reset of another domain.
  logic [7:0] tx_request;
  logic       up_request;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      tx_request <= '1;
      up_request <= 1'b1;
    end else begin
      tx_request <= tx_soft_reset;
      up_request <= up_soft_reset || !up_clock_ready;
    end
  end

  // transmit domains
  for (genvar p = 0; p < 8; p++) begin : g_tx
    domain_reset u_reset (.clk(tx_clk), .base_rst(core_rst), .request(tx_request[p]), .rst(tx_rst[p]));
  end

  // uplink domain
  domain_reset u_up_reset (.clk(up_clk), .base_rst(core_rst), .request(up_request), .rst(up_rst));

endmodule
