// One registered copy of a reset, placed with its users
//
// Yosys merges flip-flops with the same input even under a keep attribute,
// which would fold every copy of a domain back into one net, so synthesis
// gets a TRELLIS_FF instance that it leaves alone. A copy with GLOBAL set
// drives a spare primary clock network through a DCCA, so that a unit of
// thousands of flip-flops takes its reset off the general routing.
module qlb_reset_copy #(
  parameter bit GLOBAL = 1'b0
) (
  input  logic clk,
  input  logic d,
  output logic q
);
`ifdef SYNTHESIS
  // A copy also feeds reset synchronizers, which take it asynchronously
  /* verilator lint_off SYNCASYNCNET */
  logic copy;
  /* verilator lint_on SYNCASYNCNET */

  // LSR, CE and M left open: nextpnr packs no tie-off net onto them
  /* verilator lint_off PINCONNECTEMPTY */
  TRELLIS_FF #(
    .GSR    ("DISABLED"),
    .CEMUX  ("1"),
    .CLKMUX ("CLK"),
    .LSRMUX ("LSR"),
    .SRMODE ("LSR_OVER_CE"),
    .REGSET ("SET")
  ) u_ff (
    .CLK (clk),
    .LSR (),
    .CE  (),
    .DI  (d),
    .M   (),
    .Q   (copy)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  if (GLOBAL) begin : g_global
    DCCA u_buffer (.CLKI(copy), .CE(1'b1), .CLKO(q));
  end else begin : g_local
    assign q = copy;
  end
`else
  always_ff @(posedge clk) q <= d;
`endif
endmodule
