// Flat-port harness around the AES bank
module tb_aes
  import qlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         key_wr_valid,
  input  logic [2:0]   key_wr_codepoint,
  input  logic [127:0] key_wr_key,
  input  logic [3:0]   key_wr_sid_len,
  output logic         key_wr_done,
  output logic         key_wr_refused,
  input  logic [6:0]   key_enable,
  output logic [6:0]   key_ready,
  input  logic         req_valid,
  input  logic [2:0]   req_codepoint,
  input  logic [127:0] req_ct,
  output logic         resp_valid,
  output logic         resp_ok,
  output logic [127:0] resp_pt,
  output logic [3:0]   resp_sid_len,
  output logic [31:0]  latency
);
  key_write_t key_wr;
  aes_resp_t  resp;

  assign key_wr.codepoint = key_wr_codepoint;
  assign key_wr.key       = key_wr_key;
  assign key_wr.sid_len   = key_wr_sid_len;

  qlb_aes_bank dut (
    .clk            (clk),
    .rst            (rst),
    .key_wr_valid   (key_wr_valid),
    .key_wr         (key_wr),
    .key_wr_done    (key_wr_done),
    .key_wr_refused (key_wr_refused),
    .key_enable     (key_enable),
    .key_ready      (key_ready),
    .req_valid      (req_valid),
    .req_codepoint  (req_codepoint),
    .req_ct         (req_ct),
    .resp_valid     (resp_valid),
    .resp           (resp)
  );

  assign resp_ok      = resp.valid;
  assign resp_pt      = resp.pt;
  assign resp_sid_len = resp.sid_len;
`ifdef NETLIST
  // the netlist keeps no parameters
  assign latency      = 32'd13;
`else
  assign latency      = dut.LATENCY;
`endif
endmodule
