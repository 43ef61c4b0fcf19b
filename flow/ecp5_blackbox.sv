// Port and parameter declarations of the ECP5 primitives the RTL instantiates,
// read as empty blackboxes by synthesis and lint only
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off DECLFILENAME */
(* blackbox *)
module EHXPLLL #(
  parameter string PLLRST_ENA = "",
  parameter string INTFB_WAKE = "",
  parameter string STDBY_ENABLE = "",
  parameter string DPHASE_SOURCE = "",
  parameter string OUTDIVIDER_MUXA = "",
  parameter string OUTDIVIDER_MUXB = "",
  parameter string OUTDIVIDER_MUXC = "",
  parameter string OUTDIVIDER_MUXD = "",
  parameter int CLKI_DIV = 0,
  parameter int CLKFB_DIV = 0,
  parameter string FEEDBK_PATH = "",
  parameter string CLKOP_ENABLE = "",
  parameter int CLKOP_DIV = 0,
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter string CLKOS_ENABLE = "",
  parameter int CLKOS_DIV = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter string CLKOS2_ENABLE = "",
  parameter int CLKOS2_DIV = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter string CLKOS3_ENABLE = "",
  parameter int CLKOS3_DIV = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOS3_FPHASE = 0
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module DCCA (input CLKI, input CE, output CLKO);
endmodule

(* blackbox *)
module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (input A, output Z);
endmodule

(* blackbox *)
module IDDRX1F (input D, input SCLK, input RST, output Q0, output Q1);
endmodule

(* blackbox *)
module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
endmodule
