// Small two-clock design for the sign-off checks
module signoff_top (
  input  logic       rgmii_rxc,
  input  logic       clk_core_pin,
  input  logic       rst_n,
  input  logic [1:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic       rgmii_txd,
  output logic [1:0] sram_a,
  inout  wire        sram_dq,
  output logic       irq_n
);
  logic clk_rx;
  logic clk_core;
  logic rst_rx;
  logic rst_core;

  assign clk_rx   = rgmii_rxc;
  assign clk_core = clk_core_pin;

  qlb_reset_sync u_rst_rx   (.clk(clk_rx),   .rst_in(!rst_n), .rst_out(rst_rx));
  qlb_reset_sync u_rst_core (.clk(clk_core), .rst_in(!rst_n), .rst_out(rst_core));

  // receive side
`ifdef SIGNOFF_NO_RX_DELAY
  localparam int RX_DELAY_TAPS = 0;
`else
  localparam int RX_DELAY_TAPS = 50;
`endif
  logic [1:0] rxd_rise, rxd_fall;
  logic       ctl_rise, ctl_fall;

  for (genvar i = 0; i < 2; i++) begin : g_rxd
    qlb_ddr_in #(.DELAY_TAPS(RX_DELAY_TAPS)) u_rxd (
      .clk(clk_rx), .pin(rgmii_rxd[i]), .q_rise(rxd_rise[i]), .q_fall(rxd_fall[i])
    );
  end
  qlb_ddr_in #(.DELAY_TAPS(RX_DELAY_TAPS)) u_rx_ctl (
    .clk(clk_rx), .pin(rgmii_rx_ctl), .q_rise(ctl_rise), .q_fall(ctl_fall)
  );

  logic [5:0] rx_word;
  logic       rx_valid;
  logic       rx_ready;
  logic       stall_rx;
  logic       overflow;
  logic       almost_full;

  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      rx_word  <= '0;
      rx_valid <= 1'b0;
    end else begin
      rx_word  <= {rx_word[1:0], rxd_fall, rxd_rise};
      rx_valid <= ctl_rise && !stall_rx && !almost_full;
    end
  end

  assign overflow = rx_valid && !rx_ready;

  // crossings
  logic       core_valid;
  logic [5:0] core_word;
  logic       overflow_core;
  logic       stall_core;

  qlb_async_fifo #(.W(6), .AW(4)) u_fifo (
    .wclk(clk_rx), .wrst(rst_rx), .w_valid(rx_valid), .w_ready(rx_ready),
    .w_data(rx_word ^ {5'd0, ctl_fall}), .w_afull(almost_full),
    .rclk(clk_core), .rrst(rst_core), .r_valid(core_valid), .r_ready(1'b1), .r_data(core_word)
  );

  qlb_pulse_sync u_overflow (
    .src_clk(clk_rx), .src_rst(rst_rx), .src_pulse(overflow),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(overflow_core)
  );

  // The faulty variant gates the stall with a receive-side bit ahead of its
  // synchronizer, so the first stage sees arrivals from both clocks.
  logic stall_source;
`ifdef SIGNOFF_GATED_SYNC
  assign stall_source = stall_core && !rx_valid;
`else
  assign stall_source = stall_core;
`endif

  qlb_sync u_stall_sync (.clk(clk_rx), .rst(rst_rx), .d(stall_source), .q(stall_rx));

  // A receive-side register read straight into the core domain, the fault
  // that the crossing check must catch.
  logic leak_core;
`ifdef SIGNOFF_UNSYNC
  always_ff @(posedge clk_core) leak_core <= rx_word[5];
`else
  assign leak_core = 1'b0;
`endif

  // I/O cell registers
  (* syn_useioff = 1 *) logic a_low_q;
  (* syn_useioff = 1 *) logic dq_out_q;
  (* syn_useioff = 1 *) logic dq_in_q;
  logic dq_float_q;
  logic dq_pad;

  // The faulty variant leaves the second address register without the
  // attribute, so nextpnr keeps it in a slice.
`ifdef SIGNOFF_FABRIC_REG
  logic a_high_q;
`else
  (* syn_useioff = 1 *) logic a_high_q;
`endif

  always_ff @(posedge clk_core) begin
    if (core_valid) begin
      a_low_q  <= core_word[0];
      a_high_q <= core_word[1];
      dq_out_q <= ^core_word;
    end
    dq_in_q <= dq_pad;
  end

`ifdef SYNTHESIS
  // M stays unconnected, because a tied M makes nextpnr 0.11 crash while it
  // packs the enable register into the I/O cell.
  /* verilator lint_off PINMISSING */
  (* syn_useioff = 1, keep = 1 *)
  TRELLIS_FF #(.GSR("ENABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("SET"))
    u_float (.CLK(clk_core), .LSR(1'b0), .CE(1'b1), .DI(!core_word[2]), .Q(dq_float_q));
  /* verilator lint_on PINMISSING */
  TRELLIS_IO #(.DIR("BIDIR")) u_dq (.B(sram_dq), .I(dq_out_q), .T(dq_float_q), .O(dq_pad));
`else
  always_ff @(posedge clk_core) dq_float_q <= !core_word[2];
  assign sram_dq = dq_float_q ? 1'bz : dq_out_q;
  assign dq_pad  = sram_dq;
`endif

  assign sram_a = {a_high_q, a_low_q};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stall_core <= 1'b0;
      irq_n      <= 1'b1;
    end else begin
      stall_core <= dq_in_q;
      irq_n      <= !(overflow_core || leak_core);
    end
  end

  qlb_ddr_out u_txd (.clk(clk_core), .d_rise(core_word[3]), .d_fall(core_word[4]), .pin(rgmii_txd));
endmodule
