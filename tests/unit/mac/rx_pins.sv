// One RX port on the pins of RGMII port 0, to place and route its I/O cells
module rx_pins (
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  input  logic       clk_core_pin,
  input  logic       rst_n,
  output logic       status
);
  logic        rst_core;
  logic        out_valid, flush, present, in_reset, clock_loss, overflow;
  logic [35:0] out_data;

  qlb_reset_sync u_sync (.clk(clk_core_pin), .rst_in(!rst_n), .rst_out(rst_core));

  qlb_rx_port u_rx (
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
    .clk(clk_core_pin), .rst(rst_core), .rx_hold(1'b0),
    .out_valid, .out_ready(1'b1), .out_data, .flush,
    .rx_present(present), .rx_in_reset(in_reset), .clock_loss, .overflow
  );

  always_ff @(posedge clk_core_pin) status <= ^{out_valid, out_data, flush, present, in_reset, clock_loss, overflow};
endmodule
