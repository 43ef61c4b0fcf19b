// I/O ring of qlb_top with the real I/O cells, to place and route the pin plan
module pin_ring #(
  parameter int RX_DELAY_TAPS = 50
) (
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
  logic clk_core, clk_125, clk_125_90, clk_mgmt;
  logic rst_core, rst_125, rst_mgmt, pll_locked;

  qlb_clock_reset u_clock_reset (
    .osc_25, .rst_n, .reset_hold(2'b00),
    .clk_core, .clk_125, .clk_125_90, .clk_mgmt,
    .rst_core, .rst_125, .rst_mgmt, .pll_locked
  );

  // RGMII receive, both edges on the port's own clock, data delayed by 1.25 ns
  for (genvar p = 0; p < 6; p++) begin : g_rx
    logic [4:0] rise, fall;
    logic       seen;
    for (genvar i = 0; i < 5; i++) begin : g_bit
      logic delayed;
      if (RX_DELAY_TAPS > 0) begin : g_delay
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) u_delay (
          .A (i < 4 ? rgmii_rxd[4*p+i] : rgmii_rx_ctl[p]),
          .Z (delayed)
        );
      end else begin : g_direct
        assign delayed = i < 4 ? rgmii_rxd[4*p+i] : rgmii_rx_ctl[p];
      end
      IDDRX1F u_iddr (
        .D    (delayed),
        .SCLK (rgmii_rxc[p]),
        .RST  (1'b0),
        .Q0   (rise[i]),
        .Q1   (fall[i])
      );
    end
    always_ff @(posedge rgmii_rxc[p]) seen <= ^{rise, fall};
    assign phy_rst_n[p] = seen;
  end

  // RGMII transmit, data on clk_125 and the clock on clk_125_90
  for (genvar p = 0; p < 6; p++) begin : g_tx
    logic [4:0] count;
    logic       reset_local;
    always_ff @(posedge clk_125) reset_local <= rst_125;
    always_ff @(posedge clk_125) count <= reset_local ? 5'd0 : count + 5'd1;
    for (genvar i = 0; i < 5; i++) begin : g_bit
      logic q;
      ODDRX1F u_oddr (.D0(count[i]), .D1(~count[i]), .SCLK(clk_125), .RST(1'b0), .Q(q));
      if (i < 4) begin : g_data
        assign rgmii_txd[4*p+i] = q;
      end else begin : g_ctl
        assign rgmii_tx_ctl[p] = q;
      end
    end
    ODDRX1F u_txc (.D0(1'b1), .D1(1'b0), .SCLK(clk_125_90), .RST(1'b0), .Q(rgmii_txc[p]));
  end

  // SRAM, every register in its I/O cell and the clock forwarded inverted
  ODDRX1F u_sram_clk (.D0(1'b0), .D1(1'b1), .SCLK(clk_125), .RST(1'b0), .Q(sram_clk));

  logic [20:0] control_d, control_q;
  logic [35:0] dq_out, dq_drive, dq_hold, dq_pad, dq_in;

  logic sram_reset;
  always_ff @(posedge clk_125) sram_reset <= rst_125;

  always_ff @(posedge clk_125) begin
    control_d <= sram_reset ? 21'd0 : {control_d[19:0], ~control_d[20] ^ dq_in[0]};
    dq_out    <= dq_in ^ {dq_in[0], dq_in[35:1]};
  end

  for (genvar i = 0; i < 21; i++) begin : g_control
    (* syn_useioff, ioff_dir = "output" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
                 .REGSET("RESET"), .SRMODE("ASYNC"))
      u_ff (.CLK(clk_125), .DI(control_d[i]), .Q(control_q[i]));
  end

  assign sram_a    = control_q[17:0];
  assign sram_ce_n = control_q[18];
  assign sram_we_n = control_q[19];
  assign sram_oe_n = control_q[20];

  for (genvar i = 0; i < 36; i++) begin : g_dq
    (* syn_useioff, ioff_dir = "output" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
                 .REGSET("RESET"), .SRMODE("ASYNC"))
      u_out (.CLK(clk_125), .DI(dq_out[i]), .Q(dq_drive[i]));
    (* syn_useioff, ioff_dir = "tristate" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
                 .REGSET("SET"), .SRMODE("ASYNC"))
      u_hold (.CLK(clk_125), .DI(control_d[i % 21]), .Q(dq_hold[i]));
    (* syn_useioff, ioff_dir = "input" *)
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
                 .REGSET("RESET"), .SRMODE("ASYNC"))
      u_in (.CLK(clk_125), .DI(dq_pad[i]), .Q(dq_in[i]));
    BB u_bb (.I(dq_drive[i]), .T(dq_hold[i]), .O(dq_pad[i]), .B(sram_dq[i]));
  end

  // Management pins
  logic [3:0] qspi_q;
  always_ff @(posedge clk_mgmt) qspi_q <= {qspi_sck, qspi_cs_n, qspi_q[3:2]} ^ {4{rst_mgmt}};
  for (genvar i = 0; i < 4; i++) begin : g_qspi
    assign qspi_io[i] = qspi_cs_n ? 1'bz : qspi_q[i];
  end
  for (genvar s = 0; s < 2; s++) begin : g_mdio
    assign mdio[s] = qspi_q[s] ? 1'bz : 1'b0;
    assign mdc[s]  = qspi_q[s+2];
  end
  assign irq_n = ~pll_locked;

  logic unused;
  assign unused = ^{clk_core, rst_core};
endmodule
