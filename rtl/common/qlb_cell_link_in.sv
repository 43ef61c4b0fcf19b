// Receiving half of a quarter-cell link with frame ends. Quarter cells leave
// with the receiver's ready; an end leaves with end_ready, in link order.
module qlb_cell_link_in #(
  parameter int CELL_W          = 1,
  parameter int END_W           = 1,
  parameter int DEPTH           = 1,
  parameter bit REGISTERED_HEAD = 1'b0,
  localparam int W              = 1 + (CELL_W > END_W ? CELL_W : END_W)
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              link_valid,
  input  logic [W-1:0]      link_data,
  output logic              link_credit,

  output logic              cell_valid,
  input  logic              cell_ready,
  output logic [CELL_W-1:0] cell_data,

  output logic              end_valid,
  input  logic              end_ready,
  output logic [END_W-1:0]  end_data
);
  localparam bit FLAGS  = REGISTERED_HEAD && DEPTH > 1;
  localparam int LINK_W = FLAGS ? W + 1 : W;

  /* verilator lint_off UNUSEDSIGNAL */
  logic              out_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              out_ready;
  logic [LINK_W-1:0] in_word, out_data;

  qlb_link_in #(.W(LINK_W), .DEPTH(DEPTH), .REGISTERED_HEAD(REGISTERED_HEAD)) u_link (
    .clk         (clk),
    .rst         (rst),
    .link_valid  (link_valid),
    .link_data   (in_word),
    .link_credit (link_credit),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

  // With a registered head, a cell flag is stored beside the end flag, and
  // the head reads zero while it is empty, so both valids leave flip-flops.
  if (FLAGS) begin : g_flags
    assign in_word    = {!link_data[W-1], link_data};
    assign cell_valid = out_data[W];
    assign end_valid  = out_data[W-1];
  end else begin : g_gated
    assign in_word    = link_data;
    assign cell_valid = out_valid && !out_data[W-1];
    assign end_valid  = out_valid && out_data[W-1];
  end

  assign cell_data = out_data[CELL_W-1:0];
  assign end_data  = out_data[END_W-1:0];
  assign out_ready = out_data[W-1] ? end_ready : cell_ready;
endmodule
