// One registered copy of a reset, placed with its users
//
// Yosys merges flip-flops with the same input even under a keep attribute,
// which would fold every copy of a domain back into one net, so synthesis
// gets a TRELLIS_FF instance that it leaves alone.
module qlb_reset_copy (
  input  logic clk,
  input  logic d,
  output logic q
);
`ifdef SYNTHESIS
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
    .Q   (q)
  );
  /* verilator lint_on PINCONNECTEMPTY */
`else
  always_ff @(posedge clk) q <= d;
`endif
endmodule
