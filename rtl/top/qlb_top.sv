// Top level of the langouste-qlb image for the LFE5U-85F in CABGA381
module qlb_top
  import qlb_pkg::*;
(
  input  logic        osc_25,
  input  logic        rst_n,

  input  logic [5:0]  rgmii_rxc,
  input  logic [23:0] rgmii_rxd,
  input  logic [5:0]  rgmii_rx_ctl,
  output logic [5:0]  rgmii_txc,
  output logic [23:0] rgmii_txd,
  output logic [5:0]  rgmii_tx_ctl,
  output logic [5:0]  phy_rst_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        irq_n,

  output logic [17:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n
);
  // clocks and resets
  logic        clk_core, clk_125, clk_125_90, clk_mgmt;
  logic        rst_core, rst_125, rst_mgmt, pll_locked;
  logic [15:0] reset_ctrl;

  qlb_clock_reset u_clocks (
    .osc_25     (osc_25),
    .rst_n      (rst_n),
    .reset_hold (reset_ctrl[1:0]),
    .clk_core   (clk_core),
    .clk_125    (clk_125),
    .clk_125_90 (clk_125_90),
    .clk_mgmt   (clk_mgmt),
    .rst_core   (rst_core),
    .rst_125    (rst_125),
    .rst_mgmt   (rst_mgmt),
    .pll_locked (pll_locked)
  );

  // Reset regions
  // Each reset leaves its synchronizer through one register for each region
  // of the floorplan and then one in each unit, so no reset net crosses the
  // die within one cycle and every user leaves reset in the same cycle.
  logic rst_core_left, rst_core_right, rst_core_centre, rst_core_top;
  logic rst_125_left, rst_125_right, rst_125_top;

  qlb_reset_copy u_rst_core_left   (.clk(clk_core), .d(rst_core), .q(rst_core_left));
  qlb_reset_copy u_rst_core_right  (.clk(clk_core), .d(rst_core), .q(rst_core_right));
  qlb_reset_copy u_rst_core_centre (.clk(clk_core), .d(rst_core), .q(rst_core_centre));
  qlb_reset_copy u_rst_core_top    (.clk(clk_core), .d(rst_core), .q(rst_core_top));
  qlb_reset_copy u_rst_125_left    (.clk(clk_125),  .d(rst_125),  .q(rst_125_left));
  qlb_reset_copy u_rst_125_right   (.clk(clk_125),  .d(rst_125),  .q(rst_125_right));
  qlb_reset_copy u_rst_125_top     (.clk(clk_125),  .d(rst_125),  .q(rst_125_top));

  // RX domains are held while the core is in reset, which clk_125 resets share,
  // or from RESET_CTRL
  logic [NUM_PORTS-1:0] rx_hold;

  qlb_sync #(.W(NUM_PORTS), .INIT('1)) u_rx_hold_sync (
    .clk (clk_core),
    .rst (rst_core_centre),
    .d   (reset_ctrl[8 +: NUM_PORTS]),
    .q   (rx_hold)
  );

  // ports
  logic [NUM_PORTS-1:0] rx_valid, rx_ready, rx_flush, rx_present, rx_in_reset;
  logic [NUM_PORTS-1:0] rx_clock_loss, rx_overflow;
  logic [35:0]          rx_data [NUM_PORTS];
  logic [NUM_PORTS-1:0] tx_valid, tx_afull, tx_in_ready;
  logic [35:0]          tx_data [NUM_PORTS];
  logic [NUM_PORTS-1:0] tx_event_valid;
  tx_event_t            tx_event [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic rst_rx, rst_tx, rst_tx_125;

    qlb_reset_copy u_rst_rx     (.clk(clk_core), .d(p < 3 ? rst_core_left : rst_core_right), .q(rst_rx));
    qlb_reset_copy u_rst_tx     (.clk(clk_core), .d(p < 3 ? rst_core_left : rst_core_right), .q(rst_tx));
    qlb_reset_copy u_rst_tx_125 (.clk(clk_125),  .d(p < 3 ? rst_125_left : rst_125_right),   .q(rst_tx_125));

    qlb_rx_port u_rx (
      .rgmii_rxc    (rgmii_rxc[p]),
      .rgmii_rxd    (rgmii_rxd[4*p +: 4]),
      .rgmii_rx_ctl (rgmii_rx_ctl[p]),
      .clk          (clk_core),
      .rst          (rst_rx),
      .rx_hold      (rx_hold[p]),
      .out_valid    (rx_valid[p]),
      .out_ready    (rx_ready[p]),
      .out_data     (rx_data[p]),
      .flush        (rx_flush[p]),
      .rx_present   (rx_present[p]),
      .rx_in_reset  (rx_in_reset[p]),
      .clock_loss   (rx_clock_loss[p]),
      .overflow     (rx_overflow[p])
    );

    qlb_tx_port u_tx (
      .clk            (clk_core),
      .rst            (rst_tx),
      .in_valid       (tx_valid[p]),
      .in_afull       (tx_afull[p]),
      .in_ready       (tx_in_ready[p]),
      .in_data        (tx_data[p]),
      .tx_event_valid (tx_event_valid[p]),
      .tx_event       (tx_event[p]),
      .clk_125        (clk_125),
      .clk_125_90     (clk_125_90),
      .rst_125        (rst_tx_125),
      .rgmii_txc      (rgmii_txc[p]),
      .rgmii_txd      (rgmii_txd[4*p +: 4]),
      .rgmii_tx_ctl   (rgmii_tx_ctl[p])
    );
  end

  // PHY resets follow the core reset
  always_ff @(posedge clk_core) phy_rst_n <= {{3{!rst_core_right}}, {3{!rst_core_left}}};

  // register port and MDIO buffers
  logic [3:0] qspi_io_out;
  logic       qspi_io_oe;
  logic [1:0] mdio_out, mdio_oe;

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;

  for (genvar s = 0; s < 2; s++) begin : g_mdio
    assign mdio[s] = mdio_oe[s] ? mdio_out[s] : 1'bz;
  end

  // core
  qlb_core u_core (
    .clk_core       (clk_core),
    .rst_core_left  (rst_core_left),
    .rst_core_right (rst_core_right),
    .rst_core_centre(rst_core_centre),
    .rst_core_top   (rst_core_top),
    .clk_125        (clk_125),
    .rst_125_top    (rst_125_top),
    .clk_mgmt       (clk_mgmt),
    .rst_mgmt       (rst_mgmt),
    .pll_locked     (pll_locked),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_flush       (rx_flush),
    .rx_present     (rx_present),
    .rx_in_reset    (rx_in_reset),
    .rx_clock_loss  (rx_clock_loss),
    .rx_overflow    (rx_overflow),
    .tx_valid       (tx_valid),
    .tx_afull       (tx_afull),
    .tx_data        (tx_data),
    .tx_event_valid (tx_event_valid),
    .tx_event       (tx_event),
    .qspi_sck       (qspi_sck),
    .qspi_cs_n      (qspi_cs_n),
    .qspi_io_in     (qspi_io),
    .qspi_io_out    (qspi_io_out),
    .qspi_io_oe     (qspi_io_oe),
    .irq_n          (irq_n),
    .reset_ctrl     (reset_ctrl),
    .mdc            (mdc),
    .mdio_out       (mdio_out),
    .mdio_oe        (mdio_oe),
    .mdio_in        (mdio),
    .sram_a         (sram_a),
    .sram_dq        (sram_dq),
    .sram_clk       (sram_clk),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_oe_n      (sram_oe_n)
  );

  logic unused;
  assign unused = ^{reset_ctrl[15:14], reset_ctrl[7:2], tx_in_ready};
endmodule
