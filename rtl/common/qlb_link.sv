// A credit link between two units: the sending half on the sender's reset,
// the receiving buffer of CREDITS entries on the receiver's.
module qlb_link #(
  parameter int W               = 1,
  parameter int CREDITS         = 1,
  parameter bit REGISTERED_HEAD = 1'b0
) (
  input  logic         clk,
  input  logic         rst_send,
  input  logic         rst_receive,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);
  logic         link_valid, link_credit;
  logic [W-1:0] link_data;

  qlb_link_out #(.W(W), .CREDITS(CREDITS)) u_out (
    .clk(clk), .rst(rst_send),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .link_valid(link_valid), .link_data(link_data), .link_credit(link_credit));

  qlb_link_in #(.W(W), .DEPTH(CREDITS), .REGISTERED_HEAD(REGISTERED_HEAD)) u_in (
    .clk(clk), .rst(rst_receive),
    .link_valid(link_valid), .link_data(link_data), .link_credit(link_credit),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data));
endmodule
