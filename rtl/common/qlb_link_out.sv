// Sending half of a credit link between two units. The sender may transfer
// while it holds a credit; the transfer leaves on registers, and the receiver
// returns one registered credit for every entry it frees.
module qlb_link_out #(
  parameter int W       = 1,
  parameter int CREDITS = 1
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,

  output logic         link_valid,
  output logic [W-1:0] link_data,
  input  logic         link_credit
);
  localparam int CW = $clog2(CREDITS + 1);

  logic [CW-1:0] credits;
  logic          take;

  assign in_ready = credits != '0 && !rst;
  assign take     = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits    <= CW'(CREDITS);
      link_valid <= 1'b0;
    end else begin
      credits    <= credits - CW'(take) + CW'(link_credit);
      link_valid <= take;
    end
  end

  // With more than one credit the data register loads every cycle, because
  // the receiver copies it only with link_valid, and a load enable would be one
  // net of W loads. With one credit it loads only on a transfer and is the
  // receiver's buffer as well: no transfer can follow before the receiver has
  // freed its entry and the credit has come back.
  if (CREDITS == 1) begin : g_held
    always_ff @(posedge clk) if (take) link_data <= in_data;
  end else begin : g_copied
    always_ff @(posedge clk) link_data <= in_data;
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  always_ff @(posedge clk)
    if (!rst && link_credit && credits == CW'(CREDITS) && !take)
      $error("%m: credit returned beyond %0d", CREDITS);
  // synthesis translate_on
`endif
endmodule
