// Sending half of a quarter-cell link that also carries the end of the
// sender's frame, so the end reaches steering behind the frame's last write.
// The sender offers the end only after its last write was taken, and never
// in the cycle of a write; the end waits in a register for a credit and holds
// back the next frame's writes.
module qlb_cell_link_out #(
  parameter int CELL_W  = 1,
  parameter int END_W   = 1,
  parameter int CREDITS = 1,
  localparam int W      = 1 + (CELL_W > END_W ? CELL_W : END_W)
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              cell_valid,
  output logic              cell_ready,
  input  logic [CELL_W-1:0] cell_data,

  input  logic              end_valid,
  output logic              end_ready,
  input  logic [END_W-1:0]  end_data,

  output logic              link_valid,
  output logic [W-1:0]      link_data,
  input  logic              link_credit
);
  logic             end_held;
  logic [END_W-1:0] end_word;
  logic             send_valid, send_ready;
  logic [W-1:0]     send_data;

  assign end_ready  = !end_held;
  assign cell_ready = send_ready && !end_held;
  assign send_valid = end_held || cell_valid;
  assign send_data  = end_held ? W'({1'b1, (W-1)'(end_word)}) : W'({1'b0, (W-1)'(cell_data)});

  always_ff @(posedge clk) begin
    if (rst) end_held <= 1'b0;
    else if (end_valid && !end_held) end_held <= 1'b1;
    else if (send_ready) end_held <= 1'b0;
  end

  always_ff @(posedge clk) if (end_valid && !end_held) end_word <= end_data;

  qlb_link_out #(.W(W), .CREDITS(CREDITS)) u_link (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (send_valid),
    .in_ready    (send_ready),
    .in_data     (send_data),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_credit (link_credit)
  );

`ifndef SYNTHESIS
  // synthesis translate_off
  always_ff @(posedge clk)
    if (!rst && end_valid && end_held) $error("%m: frame end offered while one is waiting");
  // synthesis translate_on
`endif
endmodule
