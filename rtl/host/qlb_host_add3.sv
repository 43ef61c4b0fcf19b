// Sum a + (b ^ c) in one carry chain, with the XOR inside the adder LUTs
`ifdef SYNTHESIS
// port list of the ECP5 carry cell, read for synthesis and lint only
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter string INJECT1_0 = "YES",
  parameter string INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, input logic B0, input logic C0, input logic D0,
  input  logic A1, input logic B1, input logic C1, input logic D1,
  output logic S0, output logic S1, output logic COUT
);
endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
`endif

module qlb_host_add3 #(
  parameter int W = 64
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic [W-1:0] c,
  output logic [W-1:0] sum
);
`ifdef SYNTHESIS
  // With D tied high, each half propagates a ^ b ^ c and generates a, which is the carry
  // whenever a equals b ^ c. Yosys ties C low in its own adders, so it would keep the XOR
  // in a LUT of its own in front of the chain.
  logic [W/2:0] carry;

  assign carry[0] = 1'b0;

  for (genvar i = 0; i < W / 2; i++) begin : g_cell
    CCU2C #(.INIT0(16'h96AA), .INIT1(16'h96AA), .INJECT1_0("NO"), .INJECT1_1("NO")) u_cell (
      .CIN(carry[i]),
      .A0(a[2*i]),     .B0(b[2*i]),     .C0(c[2*i]),     .D0(1'b1),
      .A1(a[2*i + 1]), .B1(b[2*i + 1]), .C1(c[2*i + 1]), .D1(1'b1),
      .S0(sum[2*i]),   .S1(sum[2*i + 1]), .COUT(carry[i + 1])
    );
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = carry[W/2];
  /* verilator lint_on UNUSEDSIGNAL */
`else
  assign sum = a + (b ^ c);
`endif
endmodule
