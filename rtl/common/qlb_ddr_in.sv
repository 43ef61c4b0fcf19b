// DDR input register, one pin, ECP5 IDDRX1F in synthesis
/* verilator lint_off UNUSEDPARAM */
module qlb_ddr_in #(
  parameter int DELAY_TAPS = 0
) (
  input  logic clk,
  input  logic pin,
  output logic q_rise,
  output logic q_fall
);
  // q_rise holds the pin at one rising edge and q_fall the pin at the falling
  // edge after it. Both change together, one rising edge after the fall.
`ifdef SYNTHESIS
  logic data;

  // DELAYG must sit directly on the pad, where nextpnr packs it into the
  // same I/O logic as the IDDRX1F.
  if (DELAY_TAPS > 0) begin : g_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) u_delay (.A(pin), .Z(data));
  end else begin : g_direct
    assign data = pin;
  end

  IDDRX1F u_iddr (.D(data), .SCLK(clk), .RST(1'b0), .Q0(q_rise), .Q1(q_fall));
`else
  // The delay is left out here, because the testbench has no pin delays.
  logic rise_sample;
  logic fall_sample;

  always_ff @(posedge clk) rise_sample <= pin;
  always_ff @(negedge clk) fall_sample <= pin;

  always_ff @(posedge clk) begin
    q_rise <= rise_sample;
    q_fall <= fall_sample;
  end
`endif
endmodule
/* verilator lint_on UNUSEDPARAM */
