// The lookup behind the receiving links of its requesters, as in the core, for out-of-context timing
module qlb_lookup_links
  import qlb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_send,

  // parsers
  input  logic [NUM_PORTS-1:0] parser_desc_valid,
  output logic [NUM_PORTS-1:0] parser_desc_ready,
  input  desc_t                parser_desc [NUM_PORTS],

  // report unit
  input  logic                 host_op_valid,
  output logic                 host_op_ready,
  input  report_op_t           host_op,

  // record manager
  input  logic                 record_followup_valid,
  output logic                 record_followup_ready,
  input  followup_t            record_followup,
  input  logic                 followup_return,
  input  logic                 record_scan_valid,
  output logic                 record_scan_ready,
  input  loc_t                 record_scan_loc,

  // CID table
  input  logic                 table_up,
  input  logic                 table_credit,
  output logic                 table_req_valid,
  output table_req_t           table_req,
  input  logic                 table_resp_valid,
  input  table_resp_t          table_resp,

  // decryptors
  output logic                 aes_req_valid,
  output logic [2:0]           aes_req_codepoint,
  output logic [127:0]         aes_req_ct,
  input  logic                 aes_resp_valid,
  input  aes_resp_t            aes_resp,

  // joined results
  output logic                 joined_valid,
  input  logic                 joined_ready,
  output joined_t              joined,

  output logic                 obs_grant_valid,
  output grant_t               obs_grant
);
  logic [NUM_PORTS-1:0] desc_valid, desc_ready, desc_needs_aes;
  desc_t                desc [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_desc_link
    qlb_link #(.W($bits(desc_t) + 1), .CREDITS(1), .REGISTERED_HEAD(1'b1)) u_link (
      .clk(clk), .rst_send(rst_send), .rst_receive(rst),
      .in_valid(parser_desc_valid[p]), .in_ready(parser_desc_ready[p]),
      .in_data({needs_decryption(parser_desc[p]), parser_desc[p]}),
      .out_valid(desc_valid[p]), .out_ready(desc_ready[p]), .out_data({desc_needs_aes[p], desc[p]}));
  end

  logic       report_op_valid, report_op_ready, report_op_followup;
  report_op_t report_op;

  qlb_link #(.W($bits(report_op_t) + 1), .CREDITS(1), .REGISTERED_HEAD(1'b1)) u_report_op_link (
    .clk(clk), .rst_send(rst_send), .rst_receive(rst),
    .in_valid(host_op_valid), .in_ready(host_op_ready), .in_data({emits_followup(host_op.kind), host_op}),
    .out_valid(report_op_valid), .out_ready(report_op_ready), .out_data({report_op_followup, report_op}));

  logic      followup_valid, followup_ready;
  followup_t followup;
  logic      scan_valid, scan_ready;
  loc_t      scan_loc;

  qlb_link #(.W($bits(followup_t)), .CREDITS(1), .REGISTERED_HEAD(1'b1)) u_followup_link (
    .clk(clk), .rst_send(rst_send), .rst_receive(rst),
    .in_valid(record_followup_valid), .in_ready(record_followup_ready), .in_data(record_followup),
    .out_valid(followup_valid), .out_ready(followup_ready), .out_data(followup));

  qlb_link #(.W($bits(loc_t)), .CREDITS(1), .REGISTERED_HEAD(1'b1)) u_scan_link (
    .clk(clk), .rst_send(rst_send), .rst_receive(rst),
    .in_valid(record_scan_valid), .in_ready(record_scan_ready), .in_data(record_scan_loc),
    .out_valid(scan_valid), .out_ready(scan_ready), .out_data(scan_loc));

  qlb_lookup u_lookup (
    .clk, .rst, .desc_valid, .desc_ready, .desc, .desc_needs_aes,
    .report_op_valid, .report_op_ready, .report_op, .report_op_followup,
    .followup_valid, .followup_ready, .followup, .followup_return,
    .scan_valid, .scan_ready, .scan_loc, .table_up, .table_credit,
    .table_req_valid, .table_req, .table_resp_valid, .table_resp, .aes_req_valid,
    .aes_req_codepoint, .aes_req_ct, .aes_resp_valid, .aes_resp, .joined_valid, .joined_ready,
    .joined, .obs_grant_valid, .obs_grant);
endmodule
