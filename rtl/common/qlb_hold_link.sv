// A request that the sender holds until the receiver has taken it, carried
// over registers on both sides. The parsers keep a frame's header copy for
// the host until their report or neighbour request is answered, so the answer
// must come when the host takes the request, not when a link buffer frees.
// A request is seen two cycles after it is offered and answered two cycles
// after it is taken.
module qlb_hold_link #(
  parameter int W = 1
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
  // sender side
  logic         request_send, answer_send;
  logic [W-1:0] data_send;

  assign in_ready = answer_send;

  always_ff @(posedge clk) begin
    if (rst_send) request_send <= 1'b0;
    else request_send <= in_valid && !answer_send;
    data_send <= in_data;
  end

  // receiver side; a taken request stays masked until its sender withdraws it
  logic request_receive, taken, answer_receive;

  assign out_valid = request_receive && !taken;

  always_ff @(posedge clk) begin
    if (rst_receive) begin
      request_receive <= 1'b0;
      taken           <= 1'b0;
      answer_receive  <= 1'b0;
    end else begin
      request_receive <= request_send;
      taken           <= (out_valid && out_ready) || (taken && request_receive);
      answer_receive  <= out_valid && out_ready;
    end
    out_data <= data_send;
  end

  always_ff @(posedge clk) begin
    if (rst_send) answer_send <= 1'b0;
    else answer_send <= answer_receive;
  end
endmodule
