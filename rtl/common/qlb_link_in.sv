// Receiving half of a credit link. Every transfer is written into a buffer of
// DEPTH entries, and a credit goes back, registered, when an entry is read.
// DEPTH must equal the sender's CREDITS. With one entry the sender's data
// register holds the transfer until its credit returns, so it is read in place.
module qlb_link_in #(
  parameter int W     = 1,
  parameter int DEPTH = 1
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         link_valid,
  input  logic [W-1:0] link_data,
  output logic         link_credit,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);
  localparam int AW = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic [AW-1:0] wr_ptr, rd_ptr;
  logic [AW:0]   count;
  logic          pop;

  assign out_valid = count != '0;
  assign pop       = out_valid && out_ready;

  if (DEPTH == 1) begin : g_in_place
    assign out_data = link_data;
  end else begin : g_buffer
    logic [W-1:0] entry [DEPTH];

    assign out_data = entry[rd_ptr];

    always_ff @(posedge clk) if (link_valid) entry[wr_ptr] <= link_data;
  end

  function automatic logic [AW-1:0] next(input logic [AW-1:0] ptr);
    return ptr == AW'(DEPTH - 1) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr      <= '0;
      rd_ptr      <= '0;
      count       <= '0;
      link_credit <= 1'b0;
    end else begin
      if (link_valid) wr_ptr <= next(wr_ptr);
      if (pop)        rd_ptr <= next(rd_ptr);
      count       <= count + (AW+1)'(link_valid) - (AW+1)'(pop);
      link_credit <= pop;
    end
  end

`ifndef SYNTHESIS
  // synthesis translate_off
  always_ff @(posedge clk)
    if (!rst && link_valid && count == (AW+1)'(DEPTH) && !pop)
      $error("%m: transfer into a full buffer of %0d", DEPTH);
  // synthesis translate_on
`endif
endmodule
