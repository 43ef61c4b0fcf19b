// Port list of the ECP5 LUT4 that qlb_aes_lut4 instantiates, read for synthesis and lint only
`ifdef SYNTHESIS
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
(* blackbox *)
module LUT4 #(parameter logic [15:0] INIT = 16'h0000) (
  input logic A, input logic B, input logic C, input logic D, output logic Z
);
endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
`endif
