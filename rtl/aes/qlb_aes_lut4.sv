// One LUT4 that synthesis keeps as written
module qlb_aes_lut4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic a,
  input  logic b,
  input  logic c,
  input  logic d,
  output logic z
);
`ifdef SYNTHESIS
  // Synthesis takes an EBR output to be as early as a register output, so it
  // merges LUTs behind an EBR with logic on other inputs and shares partial
  // sums between them. An instance holds each step to exactly one LUT.
  LUT4 #(.INIT(INIT)) u_lut (.A(a), .B(b), .C(c), .D(d), .Z(z));
`else
  // a mux tree, so that an unknown input that the table ignores stays ignored
  logic [7:0] by_d;
  logic [3:0] by_c;
  logic [1:0] by_b;

  assign by_d = d ? INIT[15:8] : INIT[7:0];
  assign by_c = c ? by_d[7:4] : by_d[3:0];
  assign by_b = b ? by_c[3:2] : by_c[1:0];
  assign z    = a ? by_b[1] : by_b[0];
`endif
endmodule
