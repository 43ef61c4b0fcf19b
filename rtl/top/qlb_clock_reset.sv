// Clocks and resets of the card. One EHXPLLL on the 25 MHz oscillator makes
// clk_125 (CLKOP, also the feedback), clk_core (CLKOS) and clk_125_90 (CLKOS2),
// and clk_mgmt is the oscillator itself, through a clock buffer. The core and
// 125 MHz resets share one request (board reset, PLL unlock or either
// RESET_CTRL hold bit), because every
// crossing between the two domains is a FIFO whose sides must reset together.
// The management reset follows the board reset pin alone.
module qlb_clock_reset (
  input  logic       osc_25,
  input  logic       rst_n,
  input  logic [1:0] reset_hold,

  output logic       clk_core,
  output logic       clk_125,
  output logic       clk_125_90,
  output logic       clk_mgmt,

  output logic       rst_core,
  output logic       rst_125,
  output logic       rst_mgmt,
  output logic       pll_locked
);
  logic lock;
  logic pll_clkos2;
  logic unused_clkos3;
  logic unused_intlock;
  logic unused_refclk;
  logic unused_clkintfb;

  // PLL
  // VCO 625 MHz from 25 MHz x 5 through the CLKOP feedback. A CPHASE step is one
  // VCO period (1.6 ns) and an FPHASE step an eighth of it, so the 2 ns shift
  // of CLKOS2 is one CPHASE step and two FPHASE steps past its zero point at
  // CPHASE = DIV - 1.
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (4),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (8),
    .CLKOS_CPHASE     (7),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (5),
    .CLKOS2_CPHASE    (5),
    .CLKOS2_FPHASE    (2),
    .CLKOS3_ENABLE    ("DISABLED"),
    .CLKOS3_DIV       (8),
    .CLKOS3_CPHASE    (0),
    .CLKOS3_FPHASE    (0)
  ) u_pll (
    .CLKI         (osc_25),
    .CLKFB        (clk_125),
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
    .CLKOP        (clk_125),
    .CLKOS        (clk_core),
    .CLKOS2       (pll_clkos2),
    .CLKOS3       (unused_clkos3),
    .LOCK         (lock),
    .INTLOCK      (unused_intlock),
    .REFCLK       (unused_refclk),
    .CLKINTFB     (unused_clkintfb)
  );

  // Global buffers
  // nextpnr gives only globals 0 to 7 to a clock that also reaches an EBR, and
  // routes the clocks that it promotes itself before the buffers placed here.
  // The PHY, core and 125 MHz clocks all clock EBRs, so clk_mgmt and clk_125_90
  // (flip-flops, LUT RAM and IOLOGIC only) get buffers of their own, which
  // leaves the eight fabric globals to the other eight clocks.
  // An out-of-context run has no global network, so it leaves them out.
`ifdef SYNTHESIS
`ifndef OUT_OF_CONTEXT
  DCCA u_mgmt_buffer  (.CLKI(osc_25),     .CE(1'b1), .CLKO(clk_mgmt));
  DCCA u_shift_buffer (.CLKI(pll_clkos2), .CE(1'b1), .CLKO(clk_125_90));
`else
  assign clk_mgmt   = osc_25;
  assign clk_125_90 = pll_clkos2;
`endif
`else
  assign clk_mgmt   = osc_25;
  assign clk_125_90 = pll_clkos2;
`endif

  // Reset requests
  logic pll_request;
  logic mgmt_request;

  assign mgmt_request = !rst_n;
  assign pll_request  = !rst_n || !lock || reset_hold[0] || reset_hold[1];

  qlb_reset_sync u_sync_core (.clk(clk_core), .rst_in(pll_request),  .rst_out(rst_core));
  qlb_reset_sync u_sync_125  (.clk(clk_125),  .rst_in(pll_request),  .rst_out(rst_125));
  qlb_reset_sync u_sync_mgmt (.clk(clk_mgmt), .rst_in(mgmt_request), .rst_out(rst_mgmt));

  // Lock status for the management registers
  qlb_sync u_sync_lock (.clk(clk_mgmt), .rst(rst_mgmt), .d(lock), .q(pll_locked));
endmodule
