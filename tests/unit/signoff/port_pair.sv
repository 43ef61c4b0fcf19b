// One RX and one TX port with the top level's clocks, resets and hold, looped back
module port_pair (
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  input  logic       clk_core_pin,
  input  logic       clk_125_pin,
  input  logic       rst_n,
  input  logic       hold_pin,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       status
);
  logic clk_core;
  logic clk_125;
  logic rst_core;
  logic rst_125;

  assign clk_core = clk_core_pin;
  assign clk_125  = clk_125_pin;

  qlb_reset_sync u_sync_core (.clk(clk_core), .rst_in(!rst_n), .rst_out(rst_core));
  qlb_reset_sync u_sync_125  (.clk(clk_125),  .rst_in(!rst_n), .rst_out(rst_125));

  // RX hold as the top level makes it, a clk_core register
  logic rx_hold;

  always_ff @(posedge clk_core) rx_hold <= hold_pin;

  logic        rx_valid, rx_ready, flush, present, in_reset, clock_loss, overflow, tx_afull;
  logic [35:0] rx_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                tx_event_valid;
  qlb_pkg::tx_event_t  tx_event;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < 1; p++) begin : g_port
    qlb_rx_port u_rx (
      .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
      .clk(clk_core), .rst(rst_core), .rx_hold,
      .out_valid(rx_valid), .out_ready(rx_ready), .out_data(rx_data),
      .flush, .rx_present(present), .rx_in_reset(in_reset), .clock_loss, .overflow
    );

    qlb_tx_port u_tx (
      .clk(clk_core), .rst(rst_core),
      .in_valid(rx_valid), .in_ready(rx_ready), .in_data(rx_data), .in_afull(tx_afull),
      .clk_125, .clk_125_90(clk_125), .rst_125,
      .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .tx_event_valid, .tx_event
    );
  end

  always_ff @(posedge clk_core) begin
    status <= ^{flush, present, in_reset, clock_loss, overflow, tx_afull};
  end
endmodule
