// One parser behind the receiving half of its RX link, as in the core, for out-of-context timing
module qlb_parser_rx #(
  parameter bit REGISTERED_HEAD = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  qlb_pkg::cfg_t               cfg,

  input  logic                        link_valid,
  input  logic [36:0]                 link_data,
  output logic                        link_credit,

  output logic                        cw_valid,
  input  logic                        cw_ready,
  output qlb_pkg::cell_write_t        cw,
  input  logic [qlb_pkg::CELL_W-1:0]  cw_cell,

  output logic                        desc_valid,
  input  logic                        desc_ready,
  output qlb_pkg::desc_t              desc,

  output logic                        frame_end_valid,
  output qlb_pkg::frame_end_t         frame_end,

  output logic                        report_in_valid,
  input  logic                        report_in_ready,
  output logic [7:0]                  report_in_slot,

  output logic                        neighbour_req_valid,
  input  logic                        neighbour_req_ready,
  output logic                        neighbour_req_v6,
  output logic                        neighbour_req_late,

  input  logic [3:0]                  copy_addr,
  output logic [63:0]                 copy_block,

  output logic                        parse_event_valid,
  output qlb_pkg::parse_event_t       parse_event
);
  logic        in_valid, in_ready, in_flush;
  logic [35:0] in_data;
  logic        flush_word;

  qlb_cell_link_in #(.CELL_W(36), .END_W(1), .DEPTH(3), .REGISTERED_HEAD(REGISTERED_HEAD)) u_in (
    .clk, .rst, .link_valid, .link_data, .link_credit,
    .cell_valid(in_valid), .cell_ready(in_ready), .cell_data(in_data),
    .end_valid(in_flush), .end_ready(1'b1), .end_data(flush_word));

  qlb_parser #(.PORT(0)) u_parser (
    .clk, .rst, .cfg, .in_valid, .in_ready, .in_data, .in_flush,
    .cw_valid, .cw_ready, .cw, .cw_cell, .desc_valid, .desc_ready, .desc,
    .frame_end_valid, .frame_end, .report_in_valid, .report_in_ready, .report_in_slot,
    .neighbour_req_valid, .neighbour_req_ready, .neighbour_req_v6, .neighbour_req_late,
    .copy_addr, .copy_block, .parse_event_valid, .parse_event);
endmodule
